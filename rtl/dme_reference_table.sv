module dme_reference_table (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        div4_last,
  input  logic [6:0]  round_cycle,
  input  logic        ref_write_valid,
  input  logic [4:0]  ref_write_cell,
  input  logic [2:0]  ref_write_word,
  input  logic [31:0] ref_write_data,
  output logic        ref_write_busy,
  output logic [31:0] column_a,
  output logic [31:0] column_b
);

  // Every cell rotates its 128 taps by one position each cycle, so position 0 holds tap round_cycle + 1 of
  // every cell and no read select is needed. A word is written into positions 0 to 15 in the one cycle of the
  // round in which they are about to hold its taps. A job reads tap k at round cycle k - 1, so it sees each
  // write either wholly before or wholly after it reads that word's taps. The taps are not reset, and a reset
  // moves round_cycle against the rotation, so the references must be written again after a reset.
  //
  // The stored bits are the taps inverted in odd round cycles. Each step then takes the inverted output of the
  // next flop, which the kit's flops give without an inverter, and the write, always in an even cycle, stores
  // the data inverted.
  logic [31:0][127:0] stored_a;
  logic [31:0][127:0] stored_b;

  // write command capture
  logic        pulse_seen;
  logic        pending;
  logic [4:0]  pending_cell;
  logic [2:0]  pending_word;
  logic [31:0] pending_data;
  logic        write_now;
  logic [31:0] write_cell;
  logic        write_arm;
  logic        capture;

  // Take the clk_div4 pulse in its first clk_ref cycle, so busy is already high at the parser's next edge.
  assign capture = ref_write_valid && !pulse_seen;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      pulse_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      pulse_seen <= ref_write_valid && !div4_last;
      if (capture) begin
        pending <= 1'b1;
      end else if (write_now) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ref) begin
    if (capture) begin
      pending_cell <= ref_write_cell;
      pending_word <= ref_write_word;
      pending_data <= ref_write_data;
    end
  end

  assign ref_write_busy = pending;

  // write slot
  // Word w lands at the end of round cycle 16w - 2, so the cycle before it is 16w - 3.
  assign write_arm = pending && (round_cycle == {pending_word - 3'd1, 4'b1101});

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      write_now <= 1'b0;
      write_cell <= '0;
    end else begin
      write_now <= write_arm;
      for (int e = 0; e < 32; e++) begin
        write_cell[e] <= write_arm && (pending_cell == 5'(e));
      end
    end
  end

  // rotation and write
  always_ff @(posedge clk_ref) begin
    for (int e = 0; e < 32; e++) begin
      stored_a[e] <= ~{stored_a[e][0], stored_a[e][127:1]};
      stored_b[e] <= ~{stored_b[e][0], stored_b[e][127:1]};
      if (write_cell[e]) begin
        for (int t = 0; t < 16; t++) begin
          stored_a[e][t] <= !pending_data[2 * t];
          stored_b[e][t] <= !pending_data[2 * t + 1];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      column_a[e] = stored_a[e][0] ^ round_cycle[0];
      column_b[e] = stored_b[e][0] ^ round_cycle[0];
    end
  end

  // check
  always_ff @(posedge clk_ref) begin
    if (!rst_ref && capture) begin
      assert (!pending)
        else $error("reference write issued while the previous one is pending");
    end
  end

endmodule

module dme_reference_table (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        scan_en,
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

  // The taps stay where they are written, one clock gate for each word of 16 taps, and a registered column
  // select reads tap round_cycle + 1 of every cell. The taps are not reset.

  // write command capture
  logic        pulse_seen;
  logic        pending;
  logic [4:0]  pending_cell;
  logic [2:0]  pending_word;
  logic [31:0] pending_data;
  logic        write_now;
  logic [31:0] write_cell;
  logic [7:0]  write_word;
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
  // Word w lands at the end of round cycle 16w - 3, one edge before the column register takes its first
  // tap, so a job reads the whole old or the whole new word. The gate enable is registered in 16w - 4.
  assign write_arm = pending && (round_cycle == {pending_word - 3'd1, 4'b1100});

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      write_now <= 1'b0;
      write_cell <= '0;
      write_word <= '0;
    end else begin
      write_now <= write_arm;
      for (int e = 0; e < 32; e++) begin
        write_cell[e] <= write_arm && (pending_cell == 5'(e));
      end
      for (int w = 0; w < 8; w++) begin
        write_word[w] <= write_arm && (pending_word == 3'(w));
      end
    end
  end

  // stored words
  // In shift, scan_en holds every word gate open, so the tap flops shift with their chains.
  logic [31:0][127:0] taps_a;
  logic [31:0][127:0] taps_b;

  for (genvar i = 0; i < 256; i++) begin : gen_word
    logic        word_clock;
    logic [31:0] word;

    dme_clock_gate u_word_gate (
      .clk         (clk_ref),
      .enable      (write_cell[i / 8] && write_word[i % 8]),
      .test_enable (scan_en),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= pending_data;
    end

    for (genvar t = 0; t < 16; t++) begin : gen_tap
      assign taps_a[i / 8][16 * (i % 8) + t] = word[2 * t];
      assign taps_b[i / 8][16 * (i % 8) + t] = word[2 * t + 1];
    end
  end

  // select index
  // The index runs two ahead of round_cycle, so the column register holds tap round_cycle + 1.
  logic [6:0] select_index;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      select_index <= 7'd2;
    end else begin
      select_index <= select_index + 7'd1;
    end
  end

  // Select on the slow index bits first and on bit 0 last, so that the wide first levels of the tree
  // switch only when the upper bits change.
  function automatic logic select_tap(logic [127:0] taps, logic [6:0] index);
    logic [127:0] level;
    level = taps;
    for (int b = 6; b >= 0; b--) begin
      for (int k = 0; k < (1 << b); k++) begin
        level[k] = index[b] ? level[k + (1 << b)] : level[k];
      end
    end
    return level[0];
  endfunction

  // column register
  always_ff @(posedge clk_ref) begin
    for (int e = 0; e < 32; e++) begin
      column_a[e] <= select_tap(taps_a[e], select_index);
      column_b[e] <= select_tap(taps_b[e], select_index);
    end
  end

  // checks
  always_ff @(posedge clk_ref) begin
    if (!rst_ref && capture) begin
      assert (!pending)
        else $error("reference write issued while the previous one is pending");
    end
  end

  // The column register takes the taps of word w at the ends of round cycles 16w - 2 to 16w + 13.
  always_ff @(posedge clk_ref) begin
    if (!rst_ref && write_now) begin
      assert (7'(round_cycle + 7'd2 - {pending_word, 4'b0000}) > 7'd14)
        else $error("reference word %0d lands inside its read window", pending_word);
    end
  end

endmodule

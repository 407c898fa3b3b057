module dme_msg_in (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        div2_last,
  input  logic        div4_last,
  input  logic        msg_in_valid,
  input  logic [31:0] msg_in_data,
  output logic        msg_in_ready,
  input  logic        pop,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [15:0] align_mask
);

  localparam int DEPTH = 8;

  logic        port_valid;
  logic [31:0] port_data;
  logic        div4_first;
  logic        pop_seen;
  logic [DEPTH-1:0] fill;
  logic        accept;
  logic        header;
  logic        align_word;
  logic [7:0]  payload_remaining;
  logic [7:0]  payload_next;
  logic        remaining_zero;
  logic        remaining_one;
  logic        port_write;
  logic        align_taken;

  // header tracker
  // The count of payload words still due is kept for the word in the port register, so that the port's
  // own decode reads registers and the opcode alone. A write header is followed by its count of payload
  // words, and every other header stands alone, as the parser reads them. An align never reaches the
  // port register, and leaves the count at 0 as any lone header does. The count's compares are kept as
  // flags of their own, a cycle ahead.
  assign port_write = (port_data[31:24] == dme_pkg::OPCODE_WRITE) & (port_data[23:16] != 8'd0);

  always_comb begin
    payload_next = payload_remaining;
    if (port_valid & remaining_zero) begin
      payload_next = port_write ? port_data[23:16] : 8'd0;
    end else if (port_valid) begin
      payload_next = payload_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      payload_remaining <= '0;
      remaining_zero <= 1'b1;
      remaining_one <= 1'b0;
    end else begin
      payload_remaining <= payload_next;
      remaining_zero <= payload_next == 8'd0;
      remaining_one <= payload_next == 8'd1;
    end
  end

  assign accept = msg_in_valid & msg_in_ready;
  assign header = port_valid ? (remaining_zero ? ~port_write : remaining_one) : remaining_zero;
  assign align_word = accept & header & (msg_in_data[31:24] == dme_pkg::OPCODE_ALIGN);

  // An align is marked at the port and its mask taken from the port register a cycle later, which keeps
  // the mask's fan-out off the port's budget.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      align_taken <= 1'b0;
    end else begin
      align_taken <= align_word;
    end
  end

  // align request
  // The mask is held until the next clk_div2 edge takes it, and masks of two aligns before that edge
  // are merged, so every align reaches the energy unit exactly once.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      align_mask <= '0;
    end else begin
      align_mask <= (div2_last ? 16'd0 : align_mask) | (align_taken ? port_data[15:0] : 16'd0);
    end
  end

  // port registers
  // An align header is taken at the port and never enters the queue.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept & ~align_word;
    end
  end

  // port_data is only used while port_valid is high
  always_ff @(posedge clk_ref) begin
    port_data <= msg_in_data;
  end

  // pop from the parser
  // Sample pop in the first clk_ref cycle of its clk_div4 cycle, so that the
  // head has moved on two clk_ref cycles before the parser's next edge.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      div4_first <= 1'b0;
      pop_seen <= 1'b0;
    end else begin
      div4_first <= div4_last;
      pop_seen <= pop & div4_first;
    end
  end

  // queue
  dme_fifo_shift #(
    .WIDTH(32),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk        (clk_ref),
    .rst        (rst_ref),
    .write      (port_valid),
    .write_data (port_data),
    .read       (pop_seen),
    .head_valid (word_valid),
    .head_data  (word_data),
    .fill       (fill)
  );

  // ready
  // Keep room for the word in the port register and for one taken at this
  // edge. A pop is counted a cycle late, which keeps it off this path.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      msg_in_ready <= 1'b0;
    end else begin
      msg_in_ready <= ~(fill[DEPTH-1] | (fill[DEPTH-2] & (port_valid | msg_in_ready)) | (fill[DEPTH-3] & port_valid & msg_in_ready));
    end
  end

endmodule

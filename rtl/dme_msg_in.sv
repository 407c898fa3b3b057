module dme_msg_in (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        div4_last,
  input  logic        msg_in_valid,
  input  logic [31:0] msg_in_data,
  output logic        msg_in_ready,
  input  logic        pop,
  output logic        word_valid,
  output logic [31:0] word_data
);

  localparam int DEPTH = 8;

  logic        port_valid;
  logic [31:0] port_data;
  logic        div4_first;
  logic        pop_seen;
  logic [DEPTH-1:0] fill;

  // port registers
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= msg_in_valid & msg_in_ready;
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

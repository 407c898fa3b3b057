module dme_msg_out (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        div4_last,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        out_space,
  output logic        msg_out_valid,
  output logic [31:0] msg_out_data,
  input  logic        msg_out_ready
);

  localparam int DEPTH = 8;

  logic        div4_first;
  logic        push_seen;
  logic        load;
  logic        queue_read;
  logic [31:0] queue_data;
  logic        queue_not_empty;
  logic [3:0]  queue_count_next;

  // push from the report packer
  // Sample push in the first clk_ref cycle of its clk_div4 cycle, so that
  // out_space has counted the word two clk_ref cycles before the next push.
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      div4_first <= 1'b0;
      push_seen <= 1'b0;
    end else begin
      div4_first <= div4_last;
      push_seen <= push & div4_first;
    end
  end

  // queue
  // push_data is held for the whole clk_div4 cycle, so it is written directly.
  dme_fifo_pointer #(
    .WIDTH(32),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk        (clk_ref),
    .rst        (rst_ref),
    .write      (push_seen),
    .write_data (push_data),
    .read       (queue_read),
    .read_data  (queue_data),
    .not_empty  (queue_not_empty),
    .count_next (queue_count_next)
  );

  // room for two words
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      out_space <= 1'b0;
    end else begin
      out_space <= queue_count_next <= 4'(DEPTH - 2);
    end
  end

  // port registers
  assign load = ~msg_out_valid | msg_out_ready;
  assign queue_read = load & queue_not_empty;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      msg_out_valid <= 1'b0;
      msg_out_data <= '0;
    end else if (load) begin
      msg_out_valid <= queue_not_empty;
      if (queue_not_empty) begin
        msg_out_data <= queue_data;
      end
    end
  end

endmodule

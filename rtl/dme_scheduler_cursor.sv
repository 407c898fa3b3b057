module dme_scheduler_cursor (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        clear,
  input  logic        load,
  input  logic [23:0] load_span,
  input  logic [2:0]  load_index,
  input  logic [31:0] load_mask,
  input  logic        take,
  input  logic [23:0] written,
  input  logic        history_full,
  output logic        ready,
  output logic        empty,
  output logic        drain,
  output logic [4:0]  lowest_cell,
  output logic [23:0] span,
  output logic [2:0]  index
);

  logic [31:0] mask;
  logic        fresh;
  logic        span_written;
  logic        span_late;

  logic [23:0] distance;
  logic        written_next;
  logic        late_next;
  logic        mask_any;
  logic [31:0] mask_less;

  // span against the writer
  assign distance = written - span;
  assign written_next = !distance[23] && (distance >= 24'd143);

  // a span that reaches before sample 0 was never written, so it counts as late
  assign late_next = !distance[23] && ((distance > 24'd512) || (!history_full && (distance > written)));

  // lowest remaining cell
  assign mask_any = |mask;
  assign mask_less = mask & (mask - 32'd1);

  always_comb begin
    lowest_cell = '0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_cell = i[4:0];
      end
    end
  end

  // flags are one cycle behind the span, so fresh marks them valid
  assign ready = fresh && span_written && !span_late && mask_any;
  assign drain = fresh && span_late && mask_any;
  assign empty = fresh && !mask_any;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      mask <= '0;
      fresh <= 1'b1;
    end else begin
      if (clear) begin
        mask <= '0;
        fresh <= 1'b1;
      end else if (load) begin
        mask <= load_mask;
        fresh <= 1'b0;
      end else begin
        fresh <= 1'b1;
        if (take || drain) begin
          mask <= mask_less;
        end
      end
    end
  end

  // datapath only, qualified by the mask
  always_ff @(posedge clk_ref) begin
    span_written <= written_next;
    span_late <= late_next;
    if (load && !clear) begin
      span <= load_span;
      index <= load_index;
    end
  end

endmodule

module dme_energy_lane (
  input  logic        two,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [32:0] both,
  input  logic [15:0] rssi_window,
  input  logic        rssi_restart,
  input  logic [47:0] rssi_accumulator,
  input  logic [15:0] rssi_position,
  input  logic [40:0] ed_accumulator,
  input  logic [8:0]  ed_position,
  output logic [47:0] rssi_accumulator_next,
  output logic [15:0] rssi_position_next,
  output logic [1:0]  rssi_windows,
  output logic [47:0] rssi_sum_next,
  output logic [40:0] ed_accumulator_next,
  output logic [8:0]  ed_position_next,
  output logic        ed_close,
  output logic [31:0] ed_energy
);

  localparam logic [8:0] ED_LAST = 9'(dme_pkg::ED_WINDOW - 1);
  localparam logic [8:0] ED_SECOND_LAST = 9'(dme_pkg::ED_WINDOW - 2);

  logic        rssi_off;
  logic        rssi_single;
  logic [15:0] rssi_window_last;
  logic [15:0] rssi_window_second_last;
  logic [15:0] rssi_position_start;
  logic [47:0] rssi_accumulator_start;
  logic [47:0] rssi_sum_first;
  logic [47:0] rssi_sum_both;
  logic [47:0] rssi_sum;
  logic        rssi_last;
  logic        rssi_second_last;
  logic        rssi_split;
  logic        rssi_close;

  logic        ed_fresh;
  logic [40:0] ed_accumulator_start;
  logic        ed_last;
  logic        ed_second_last;
  logic        ed_split;
  logic [32:0] ed_addend;
  logic [40:0] ed_sum;

  // rssi window position
  assign rssi_off = rssi_window == 16'd0;
  assign rssi_single = rssi_window == 16'd1;
  assign rssi_window_last = rssi_window - 16'd1;
  assign rssi_window_second_last = rssi_window - 16'd2;
  assign rssi_position_start = rssi_restart ? 16'd0 : rssi_position;
  assign rssi_last = rssi_position_start == rssi_window_last;
  assign rssi_second_last = two & ~rssi_single & (rssi_position_start == rssi_window_second_last);

  // With both samples in the lane and the first one ending a window, the second one opens the
  // next window, or ends it too when the window is a single sample.
  assign rssi_split = two & rssi_last;
  assign rssi_close = rssi_last | rssi_second_last;

  // Both sums are formed while the position is compared, which keeps the compare off the adder.
  assign rssi_accumulator_start = rssi_restart ? 48'd0 : rssi_accumulator;
  assign rssi_sum_first = rssi_accumulator_start + {16'd0, first};
  assign rssi_sum_both = rssi_accumulator_start + {15'd0, both};
  assign rssi_sum = (two & ~rssi_last) ? rssi_sum_both : rssi_sum_first;

  always_comb begin
    rssi_sum_next = rssi_sum;
    if (rssi_split & rssi_single) begin
      rssi_sum_next = {16'd0, second};
    end
  end

  // While the window is 0 the state is left free, because a new length always restarts it.
  always_comb begin
    rssi_accumulator_next = rssi_sum;
    rssi_position_next = rssi_position_start + (two ? 16'd2 : 16'd1);
    rssi_windows = 2'd0;
    if (rssi_split & ~rssi_single) begin
      rssi_accumulator_next = {16'd0, second};
      rssi_position_next = 16'd1;
      rssi_windows = 2'd1;
    end else if (rssi_split) begin
      rssi_accumulator_next = 48'd0;
      rssi_position_next = 16'd0;
      rssi_windows = 2'd2;
    end else if (rssi_close) begin
      rssi_accumulator_next = 48'd0;
      rssi_position_next = 16'd0;
      rssi_windows = 2'd1;
    end
    if (rssi_off) begin
      rssi_windows = 2'd0;
    end
  end

  // energy detect window
  assign ed_fresh = ed_position == 9'd0;
  assign ed_accumulator_start = ed_fresh ? 41'd0 : ed_accumulator;
  assign ed_last = ed_position == ED_LAST;
  assign ed_second_last = two & (ed_position == ED_SECOND_LAST);
  assign ed_split = two & ed_last;
  assign ed_close = ed_last | ed_second_last;
  assign ed_addend = (two & ~ed_last) ? both : {1'b0, first};
  assign ed_sum = ed_accumulator_start + {8'd0, ed_addend};
  assign ed_energy = ed_sum[40:9];

  // The accumulator reads as zero at position 0, so a closed window leaves it as it is.
  always_comb begin
    ed_accumulator_next = ed_sum;
    ed_position_next = ed_position + (two ? 9'd2 : 9'd1);
    if (ed_split) begin
      ed_accumulator_next = {9'd0, second};
      ed_position_next = 9'd1;
    end else if (ed_close) begin
      ed_position_next = 9'd0;
    end
  end

endmodule

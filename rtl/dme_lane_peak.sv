module dme_lane_peak (
  input  logic              clk_ref,
  input  logic              rst_ref,
  input  logic [6:0]        round_cycle,
  input  logic [15:0][15:0] sum_a,
  input  logic [15:0][15:0] sum_b,
  input  logic [15:0]       carry_a,
  input  logic [15:0]       carry_b,
  input  logic              job_valid,
  input  logic              result_take,
  output logic              result_valid,
  output logic [3:0]        result_lag,
  output logic [16:0]       result_re,
  output logic [16:0]       result_im,
  output logic [17:0]       result_metric
);

  // In round cycle l the sums of lag l are complete but for the last carry into their high byte.
  // C = (1 - j)(A + jB) gives Re C = A + B and Im C = B - A, and |Re C| + |Im C| = 2 max(|A|, |B|), so the
  // search compares max(|A|, |B|).
  logic [15:0] pick_select;
  logic [6:0]  next_cycle;
  logic [15:0] pick_a;
  logic [15:0] pick_b;
  logic        pick_valid;
  logic [3:0]  pick_lag;
  logic [15:0] pick_a_q;
  logic [15:0] pick_b_q;
  logic        measure_valid;
  logic [3:0]  measure_lag;
  logic [16:0] measure_re;
  logic [16:0] measure_im;
  logic [14:0] measure_half;
  logic [14:0] result_half;
  logic [15:0] magnitude_a;
  logic [15:0] magnitude_b;
  logic        better;

  // pick the completed lag
  assign next_cycle = round_cycle + 7'd1;

  always_ff @(posedge clk_ref) begin
    for (int l = 0; l < 16; l++) begin
      pick_select[l] <= next_cycle == 7'(l);
    end
  end

  always_comb begin
    logic [15:0] picked_a;
    logic [15:0] picked_b;
    logic        picked_carry_a;
    logic        picked_carry_b;
    picked_a = '0;
    picked_b = '0;
    picked_carry_a = 1'b0;
    picked_carry_b = 1'b0;
    for (int l = 0; l < 16; l++) begin
      picked_a = picked_a | (sum_a[l] & {16{pick_select[l]}});
      picked_b = picked_b | (sum_b[l] & {16{pick_select[l]}});
      picked_carry_a = picked_carry_a | (carry_a[l] & pick_select[l]);
      picked_carry_b = picked_carry_b | (carry_b[l] & pick_select[l]);
    end
    pick_a = {picked_a[15:8] + 8'(picked_carry_a), picked_a[7:0]};
    pick_b = {picked_b[15:8] + 8'(picked_carry_b), picked_b[7:0]};
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= round_cycle[6:4] == 3'd0;
    end
  end

  always_ff @(posedge clk_ref) begin
    pick_lag <= round_cycle[3:0];
    pick_a_q <= pick_a;
    pick_b_q <= pick_b;
  end

  // correlation and half metric
  assign magnitude_a = pick_a_q[15] ? -pick_a_q : pick_a_q;
  assign magnitude_b = pick_b_q[15] ? -pick_b_q : pick_b_q;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk_ref) begin
    measure_lag <= pick_lag;
    measure_re <= 17'($signed(pick_a_q)) + 17'($signed(pick_b_q));
    measure_im <= 17'($signed(pick_b_q)) - 17'($signed(pick_a_q));
    measure_half <= (magnitude_a > magnitude_b) ? magnitude_a[14:0] : magnitude_b[14:0];
  end

  // running peak, lowest lag on a tie
  assign better = (measure_lag == 4'd0) || (measure_half > result_half);

  always_ff @(posedge clk_ref) begin
    if (measure_valid && better) begin
      result_lag <= measure_lag;
      result_re <= measure_re;
      result_im <= measure_im;
      result_half <= measure_half;
    end
  end

  assign result_metric = {2'b00, result_half, 1'b0};

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      result_valid <= 1'b0;
    end else if (measure_valid && (measure_lag == 4'd15)) begin
      result_valid <= job_valid;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  // check
  always_ff @(posedge clk_ref) begin
    if (!rst_ref && measure_valid) begin
      assert (!result_valid || result_take)
        else $error("result overwritten before it was taken");
    end
  end

endmodule

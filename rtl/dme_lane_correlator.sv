module dme_lane_correlator (
  input  logic              clk_ref,
  input  logic [6:0]        round_cycle,
  input  logic [1:0]        tap,
  input  logic [15:0]       main_sample,
  input  logic [15:0]       head_sample,
  output logic [15:0][15:0] sum_a,
  output logic [15:0][15:0] sum_b,
  output logic [15:0]       carry_a,
  output logic [15:0]       carry_b
);

  // Lag l runs its job from round cycle l to l + 127, so each cycle the lags share one sample and lag l
  // takes tap k - l from the delay line. The first 16 samples of a job come from the head chain while the
  // lags still on the previous job take its last samples from the main chain. A sample is {Q, I}.
  //
  // With conj(r) = (1 - j) u and u one of 1, j, -j, -1, a lag sums A + jB = u x, which is x with I and Q
  // swapped and negated, and the peak search forms C = (1 - j)(A + jB). Tap {b, a} gives u: swap on a ^ b,
  // A negated on b, B negated on a.
  logic [15:0][3:0] tap_line;
  logic [3:0]       tap_decoded;
  logic [15:0]      first_a;
  logic [15:0]      first_b;
  logic [15:0]      head_i;
  logic [15:0]      head_q;
  logic [6:0]       next_cycle;

  // tap delay line
  // The line holds {negate B, negate A, swap for B, swap for A}, inverted at odd lags, so that each step
  // takes the inverted flop output without an inverter.
  assign tap_decoded = {tap[0], tap[1], tap[0] ^ tap[1], tap[0] ^ tap[1]};

  always_ff @(posedge clk_ref) begin
    tap_line[0] <= tap_decoded;
    for (int l = 1; l < 16; l++) begin
      tap_line[l] <= ~tap_line[l - 1];
    end
  end

  // lag start and head select
  // Each flag has a copy per axis or half sample, which keeps the fan-out off the accumulator path.
  assign next_cycle = round_cycle + 7'd1;

  always_ff @(posedge clk_ref) begin
    for (int l = 0; l < 16; l++) begin
      first_a[l] <= next_cycle == 7'(l);
      first_b[l] <= next_cycle == 7'(l);
      head_i[l] <= (next_cycle[6:4] == 3'd0) && (next_cycle[3:0] >= 4'(l));
      head_q[l] <= (next_cycle[6:4] == 3'd0) && (next_cycle[3:0] >= 4'(l));
    end
  end

  // accumulators
  // Each term is offset by 128 so that it adds as an 8-bit unsigned value, and a sum starts at -128 * 128
  // to take out the offset of its 128 terms. The carry out of the low byte is registered and added into the
  // high byte one cycle later, which keeps the accumulate path to an 8-bit add. A sum is therefore
  // sum + 256 * carry, and the peak search adds the last carry when it picks the sum.
  for (genvar l = 0; l < 16; l++) begin : gen_lag
    logic [7:0] in_phase;
    logic [7:0] quadrature;
    logic       swap_a;
    logic       swap_b;
    logic       negate_a;
    logic       negate_b;
    logic [7:0] value_a;
    logic [7:0] value_b;
    logic [7:0] term_a;
    logic [7:0] term_b;
    logic [7:0] low_a;
    logic [7:0] low_b;

    assign in_phase = head_i[l] ? head_sample[7:0] : main_sample[7:0];
    assign quadrature = head_q[l] ? head_sample[15:8] : main_sample[15:8];

    // u x
    assign swap_a = tap_line[l][0] ^ l[0];
    assign swap_b = tap_line[l][1] ^ l[0];
    assign negate_a = tap_line[l][2] ^ l[0];
    assign negate_b = tap_line[l][3] ^ l[0];
    assign value_a = swap_a ? quadrature : in_phase;
    assign value_b = swap_b ? in_phase : quadrature;
    assign term_a = {!(value_a[7] ^ negate_a), value_a[6:0] ^ {7{negate_a}}};
    assign term_b = {!(value_b[7] ^ negate_b), value_b[6:0] ^ {7{negate_b}}};

    // restart at the lag's first cycle
    assign low_a = first_a[l] ? 8'h00 : sum_a[l][7:0];
    assign low_b = first_b[l] ? 8'h00 : sum_b[l][7:0];

    always_ff @(posedge clk_ref) begin
      {carry_a[l], sum_a[l][7:0]} <= 9'(low_a) + 9'(term_a) + 9'(negate_a);
      {carry_b[l], sum_b[l][7:0]} <= 9'(low_b) + 9'(term_b) + 9'(negate_b);
      sum_a[l][15:8] <= first_a[l] ? 8'hc0 : sum_a[l][15:8] + 8'(carry_a[l]);
      sum_b[l][15:8] <= first_b[l] ? 8'hc0 : sum_b[l][15:8] + 8'(carry_b[l]);
    end
  end

endmodule

`ifndef LANES
`define LANES 6
`endif

module allocator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANE_COUNT = `LANES;
  localparam int ROUNDS = 3000;
  localparam int ROUND_CYCLES = 128;

  // job kinds, as dme_pkg has them
  localparam logic KIND_PSS = 1'b0;

  // allocator ports
  logic clk_ref = 1'b0;
  logic rst_ref = 1'b1;
  logic [6:0] round_cycle = '0;
  logic round_start = 1'b1;
  logic [3:0] pss_ready = '0;
  logic [3:0][23:0] pss_span = '0;
  logic [3:0][7:0] pss_generation = '0;
  logic [3:0] candidate_ready = '0;
  logic [3:0][4:0] candidate_cell = '0;
  logic [3:0][23:0] candidate_span = '0;
  logic [3:0][2:0] candidate_index = '0;
  logic [3:0] sweep_ready = '0;
  logic [3:0][4:0] sweep_cell = '0;
  logic [3:0][23:0] sweep_span = '0;
  logic [3:0][2:0] sweep_index = '0;
  wire [3:0] pss_take;
  wire [3:0] candidate_take;
  wire [3:0] sweep_take;
  wire [3:0][3:0] staged_all;
  wire [3:0][3:0] staged_pss;
  wire [3:0][3:0] staged_sweep;
  wire [LANE_COUNT-1:0] job_valid;
  wire [LANE_COUNT-1:0] job_kind;
  wire [LANE_COUNT-1:0][4:0] job_hypothesis;
  wire [LANE_COUNT-1:0][1:0] job_carrier;
  wire [LANE_COUNT-1:0][23:0] job_span;
  wire [LANE_COUNT-1:0][7:0] job_tag;

  dme_scheduler_allocator #(
    .LANE_COUNT (LANE_COUNT)
  ) dut (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .round_cycle     (round_cycle),
    .round_start     (round_start),
    .pss_ready       (pss_ready),
    .pss_span        (pss_span),
    .pss_generation  (pss_generation),
    .candidate_ready (candidate_ready),
    .candidate_cell  (candidate_cell),
    .candidate_span  (candidate_span),
    .candidate_index (candidate_index),
    .sweep_ready     (sweep_ready),
    .sweep_cell      (sweep_cell),
    .sweep_span      (sweep_span),
    .sweep_index     (sweep_index),
    .pss_take        (pss_take),
    .candidate_take  (candidate_take),
    .sweep_take      (sweep_take),
    .staged_all      (staged_all),
    .staged_pss      (staged_pss),
    .staged_sweep    (staged_sweep),
    .job_valid       (job_valid),
    .job_kind        (job_kind),
    .job_hypothesis  (job_hypothesis),
    .job_carrier     (job_carrier),
    .job_span        (job_span),
    .job_tag         (job_tag)
  );

  // run state
  int unsigned random_state = 32'h1B87_3593;
  int errors = 0;
  int rounds = 0;
  longint cycle = 0;

  // carrier models: PSS spans, and candidate and sweep groups of cells that the takes use up
  int pss_hold[4];
  int candidate_left[4];
  int candidate_hold[4];
  int sweep_left[4];
  int sweep_hold[4];

  // how busy each carrier is in this stretch of rounds, in percent
  int pss_rate[4];
  int candidate_rate[4];
  int sweep_rate[4];

  // takes at the last edge, and since the last round start
  logic [3:0] pss_took = '0;
  logic [3:0] candidate_took = '0;
  logic [3:0] sweep_took = '0;
  int pss_takes[4];
  int candidate_takes[4];
  int sweep_takes[4];

  // coverage
  longint tight_cycles = 0;
  longint tight_rounds = 0;
  bit tight_round = 1'b0;
  longint pss_groups = 0;
  longint full_rounds = 0;

  // xorshift, the same stream in every simulator

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR LANE_COUNT %0d, round %0d, cycle %0d: %s", LANE_COUNT, rounds, cycle, text);
    end
  endfunction

  function automatic int lanes_valid();
    int count;
    count = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      count += job_valid[lane];
    end
    return count;
  endfunction

  // clock
  initial begin
    forever begin
      #0.5;
      clk_ref = ~clk_ref;
    end
  end

  // round counter, as the lane pool drives it
  always @(posedge clk_ref) begin
    if (rst_ref) begin
      round_cycle <= '0;
      round_start <= 1'b1;
    end else begin
      round_cycle <= round_cycle + 7'd1;
      round_start <= round_cycle == 7'd127;
    end
  end

  // takes, read ahead of the edge that acts on them
  // A PSS group needs three free lanes when it is taken.
  always @(posedge clk_ref) begin
    pss_took = pss_take;
    candidate_took = candidate_take;
    sweep_took = sweep_take;
    if (!rst_ref && !round_start) begin
      for (int c = 0; c < 4; c++) begin
        if (pss_take[c]) begin
          pss_takes[c]++;
          pss_groups++;
          if (lanes_valid() > LANE_COUNT - 3) begin
            fail($sformatf("carrier %0d's PSS span taken with %0d of %0d lanes staged", c, lanes_valid(),
                           LANE_COUNT));
          end
        end
        candidate_takes[c] += candidate_take[c];
        sweep_takes[c] += sweep_take[c];
      end
    end
  end

  // staging at round start, before the edge that clears it
  function automatic void check_round();
    int all_lanes[4];
    int pss_lanes[4];
    int total;
    int takes;
    for (int c = 0; c < 4; c++) begin
      all_lanes[c] = 0;
      pss_lanes[c] = 0;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (job_valid[lane]) begin
        all_lanes[job_carrier[lane]]++;
        if (job_kind[lane] == KIND_PSS) begin
          pss_lanes[job_carrier[lane]]++;
        end
      end
    end

    // PSS lanes come as references 0, 1 and 2 of one span, in three lanes in a row
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (job_valid[lane] && job_kind[lane] == KIND_PSS && job_hypothesis[lane] == 5'd0) begin
        if (lane + 2 >= LANE_COUNT) begin
          fail($sformatf("PSS group of carrier %0d starts in lane %0d and has no room for references 1 and 2",
                         job_carrier[lane], lane));
        end else begin
          for (int n = 1; n < 3; n++) begin
            if (!job_valid[lane + n] || job_kind[lane + n] != KIND_PSS || job_hypothesis[lane + n] != 5'(n)
                || job_carrier[lane + n] != job_carrier[lane] || job_span[lane + n] != job_span[lane]) begin
              fail($sformatf("PSS group of carrier %0d in lane %0d: lane %0d does not hold reference %0d of its span",
                             job_carrier[lane], lane, lane + n, n));
            end
          end
        end
      end
    end

    total = 0;
    takes = 0;
    for (int c = 0; c < 4; c++) begin
      total += all_lanes[c];
      takes += 3 * pss_takes[c] + candidate_takes[c] + sweep_takes[c];
      if (staged_all[c] != 4'(all_lanes[c])) begin
        fail($sformatf("carrier %0d: staged_all %0d, valid lanes %0d", c, staged_all[c], all_lanes[c]));
      end
      if (staged_pss[c] != 4'(pss_lanes[c])) begin
        fail($sformatf("carrier %0d: staged_pss %0d, valid PSS lanes %0d", c, staged_pss[c], pss_lanes[c]));
      end
      if (staged_pss[c] % 3 != 0) begin
        fail($sformatf("carrier %0d: staged_pss %0d is no whole number of groups of three", c, staged_pss[c]));
      end
      if (staged_pss[c] != 4'(3 * pss_takes[c])) begin
        fail($sformatf("carrier %0d: staged_pss %0d after %0d PSS takes", c, staged_pss[c], pss_takes[c]));
      end
      if (staged_sweep[c] != 4'(sweep_takes[c])) begin
        fail($sformatf("carrier %0d: staged_sweep %0d after %0d sweep takes", c, staged_sweep[c], sweep_takes[c]));
      end
      pss_takes[c] = 0;
      candidate_takes[c] = 0;
      sweep_takes[c] = 0;
    end

    // a lane written twice in one round loses a job that was counted
    if (takes != total) begin
      fail($sformatf("%0d jobs taken into %0d valid lanes", takes, total));
    end
    if (total == LANE_COUNT) begin
      full_rounds++;
    end
    if (tight_round) begin
      tight_rounds++;
    end
    tight_round = 1'b0;
  endfunction

  // new rates every few rounds, so that some stretches are quiet and some crowded
  function automatic void new_rates();
    for (int c = 0; c < 4; c++) begin
      pss_rate[c] = random_range(0, 3) * random_range(0, 3);
      candidate_rate[c] = random_range(0, 3) * random_range(0, 3);
      sweep_rate[c] = random_range(0, 3) * random_range(0, 5);
    end
  endfunction

  // carrier models, after the takes of the last edge
  // A take lowers its flag for two cycles, as a carrier's flags follow a take.
  function automatic void drive_carriers();
    for (int c = 0; c < 4; c++) begin
      if (pss_took[c]) begin
        pss_hold[c] = 2;
        pss_span[c] = pss_span[c] + 24'd16;
      end
      if (candidate_took[c]) begin
        candidate_left[c]--;
        candidate_cell[c] = 5'(random32());
        if (candidate_left[c] == 0) begin
          candidate_hold[c] = random_range(2, 40);
        end
      end
      if (sweep_took[c]) begin
        sweep_left[c]--;
        sweep_cell[c] = 5'(random32());
        if (sweep_left[c] == 0) begin
          sweep_hold[c] = random_range(2, 12);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (pss_hold[c] > 0) begin
        pss_hold[c]--;
        pss_ready[c] = 1'b0;
      end else if (!pss_ready[c] && chance(pss_rate[c])) begin
        pss_ready[c] = 1'b1;
        pss_generation[c] = 8'(random32());
      end else if (pss_ready[c] && chance(2)) begin
        pss_ready[c] = 1'b0;
      end
      if (candidate_hold[c] > 0) begin
        candidate_hold[c]--;
        candidate_ready[c] = 1'b0;
      end else if (candidate_left[c] == 0) begin
        candidate_ready[c] = 1'b0;
        if (chance(candidate_rate[c])) begin
          candidate_left[c] = random_range(1, 8);
          candidate_span[c] = 24'(random32()) & 24'hFFFFFC;
          candidate_index[c] = 3'(random32());
          candidate_cell[c] = 5'(random32());
        end
      end else begin
        candidate_ready[c] = 1'b1;
      end
      if (sweep_hold[c] > 0) begin
        sweep_hold[c]--;
        sweep_ready[c] = 1'b0;
      end else if (sweep_left[c] == 0) begin
        sweep_ready[c] = 1'b0;
        if (chance(sweep_rate[c])) begin
          sweep_left[c] = random_range(1, 6);
          sweep_span[c] = 24'(random32()) & 24'hFFFFF0;
          sweep_index[c] = 3'(random32());
          sweep_cell[c] = 5'(random32());
        end
      end else begin
        sweep_ready[c] = 1'b1;
      end

      // a span ready while fewer than three lanes are free
      if (pss_ready[c] && lanes_valid() > LANE_COUNT - 3 && lanes_valid() < LANE_COUNT) begin
        tight_cycles++;
        tight_round = 1'b1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'h1B87_3593;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int c = 0; c < 4; c++) begin
      pss_hold[c] = 0;
      candidate_left[c] = 0;
      candidate_hold[c] = 0;
      sweep_left[c] = 0;
      sweep_hold[c] = 0;
      pss_takes[c] = 0;
      candidate_takes[c] = 0;
      sweep_takes[c] = 0;
    end
    new_rates();
    repeat (4) @(negedge clk_ref);
    rst_ref = 1'b0;
    while (rounds < ROUNDS) begin
      @(negedge clk_ref);
      cycle++;
      if (round_start) begin
        check_round();
        rounds++;
        if (rounds % 16 == 0) begin
          new_rates();
        end
      end
      drive_carriers();
    end

    // the case the lane count is judged by must have come up
    if (tight_rounds == 0) begin
      fail("no round had a PSS span ready while fewer than three lanes were free");
    end
    $display("NOTE LANE_COUNT %0d: %0d rounds, %0d full, %0d PSS groups, %0d rounds with a span ready and fewer than three lanes free",
             LANE_COUNT, rounds, full_rounds, pss_groups, tight_rounds);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

module reference_table_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CELLS = 32;
  localparam int WORDS = 8;
  localparam int TAPS = 128;
  localparam int WINDOW = 16;

  // The word's slot comes once a round, so a write that has not landed two rounds after its command is lost.
  localparam int LANDING_LIMIT = 2 * TAPS + 16;
  localparam longint WATCHDOG_CYCLES = 3_000_000;
  localparam int MISS_LIMIT = 20;

  // ports
  logic clk_ref = 1'b0;
  logic rst_ref = 1'b1;
  logic scan_en = 1'b0;
  logic div4_last;
  logic [6:0] round_cycle = '0;
  logic ref_write_valid = 1'b0;
  logic [4:0] ref_write_cell = '0;
  logic [2:0] ref_write_word = '0;
  logic [31:0] ref_write_data = '0;
  wire ref_write_busy;
  wire [31:0] column_a;
  wire [31:0] column_b;

  dme_reference_table dut (
    .clk_ref(clk_ref),
    .rst_ref(rst_ref),
    .scan_en(scan_en),
    .div4_last(div4_last),
    .round_cycle(round_cycle),
    .ref_write_valid(ref_write_valid),
    .ref_write_cell(ref_write_cell),
    .ref_write_word(ref_write_word),
    .ref_write_data(ref_write_data),
    .ref_write_busy(ref_write_busy),
    .column_a(column_a),
    .column_b(column_b)
  );

  // run state
  real period_ns = 0.9042;
  longint cycle = 0;
  int misses = 0;
  int unsigned random_state = 32'h5eed_0b11;

  // divider
  logic [1:0] divider = 2'd0;
  bit divider_hold = 1'b0;
  assign div4_last = divider == 2'd3;

  // table contents as the bench wrote them
  logic [31:0] stable[CELLS][WORDS];
  bit known[CELLS][WORDS];

  // write under test
  bit target_set = 1'b0;
  int target_cell = 0;
  int target_word = 0;
  logic [31:0] target_new = '0;
  bit command_out = 1'b0;
  bit in_flight = 1'b0;
  longint issue_cycle = 0;
  int issue_phase = 0;
  int issue_pass = 0;
  bit busy_rose = 1'b0;
  bit busy_fell = 1'b0;
  longint fall_cycle = 0;
  bit new_seen = 1'b0;
  bit fill_write = 1'b0;
  longint known_from = 0;

  // window of the target word, as a job reads it
  bit window_open = 1'b0;
  longint window_start = 0;
  logic [15:0] window_old = '0;
  logic [15:0] window_new = '0;

  // figures
  longint writes = 0;
  longint windows_old_in_flight = 0;
  longint windows_new_in_flight = 0;
  longint windows_checked = 0;
  bit phase_done[CELLS][WORDS][TAPS];

  // busy as sampled at the falling edge, for the issuer at the next rising edge
  logic busy_sampled = 1'b0;
  longint last_valid_edge = -100;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9042;
    end
    forever begin
      #(period_ns / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  // round counter and divider
  always @(posedge clk_ref) begin
    cycle <= cycle + 1;
    round_cycle <= rst_ref ? 7'd0 : round_cycle + 7'd1;
    if (!divider_hold) begin
      divider <= divider + 2'd1;
    end
  end

  // watchdog
  always @(posedge clk_ref) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // xorshift, the same stream in every simulator

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // a change of one, two or three in every two-bit tap
  function automatic logic [31:0] tap_flips();
    logic [31:0] mask;
    for (int t = 0; t < WINDOW; t++) begin
      mask[2 * t +: 2] = 2'(1 + random32() % 3);
    end
    return mask;
  endfunction

  // reporting

  function automatic string tap_list(logic [15:0] mask, int word);
    string text;
    text = "";
    for (int t = 0; t < WINDOW; t++) begin
      if (mask[t]) begin
        text = {text, $sformatf(" %0d", WINDOW * word + t)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic string write_name();
    return $sformatf("cell %0d word %0d issued in round cycle %0d (cycle %0d, divider pass %0d)", target_cell,
                     target_word, issue_phase, issue_cycle, issue_pass);
  endfunction

  function automatic void finish_run();
    $display("NOTE %0d writes, %0d job windows checked, %0d cycles", writes, windows_checked, cycle);
    $display("NOTE windows read while a write was pending: %0d whole old, %0d whole new", windows_old_in_flight,
             windows_new_in_flight);
    if (misses > 0) begin
      $display("ERROR %0d misses", misses);
      $display("BENCH FAIL");
      $fatal(1, "reference table check failed");
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // stop at the limit, which a broken slot reaches within a few writes
  function automatic void miss(string text);
    misses++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (misses >= MISS_LIMIT) begin
      finish_run();
    end
  endfunction

  // job model
  // A job on the target cell reads tap k in round cycle k - 1, so the column of cycle c holds tap c + 1.
  // Every other cell and word must show what was last written.

  function automatic void check_window_end(int word);
    longint job_start;
    windows_checked++;
    job_start = window_start - WINDOW * word;
    if (window_old != '0 && window_new != '0) begin
      miss($sformatf("%s: job from cycle %0d mixed old taps%s with new taps%s", write_name(), job_start,
                     tap_list(window_old, word), tap_list(window_new, word)));
      return;
    end
    if (!in_flight) begin
      return;
    end
    if (window_new != '0) begin
      windows_new_in_flight++;
      new_seen = 1'b1;
    end else begin
      windows_old_in_flight++;
      if (new_seen) begin
        miss($sformatf("%s: job from cycle %0d read the old word after an earlier job had read the new one",
                       write_name(), job_start));
      end
    end
    if (busy_fell && job_start >= fall_cycle) begin
      if (window_new == '0) begin
        miss($sformatf("%s: job from cycle %0d started after busy fell in cycle %0d and read the old word",
                       write_name(), job_start, fall_cycle));
      end
      stable[target_cell][target_word] = target_new;
      in_flight = 1'b0;
      command_out = 1'b0;
      target_set = 1'b0;
    end
  endfunction

  function automatic void check_columns();
    int tap;
    int word;
    int t;
    logic [1:0] seen;
    logic [1:0] expected;
    logic [1:0] fresh;
    tap = (int'(round_cycle) + 1) % TAPS;
    word = tap / WINDOW;
    t = tap % WINDOW;
    for (int e = 0; e < CELLS; e++) begin
      if (!known[e][word]) begin
        continue;
      end
      seen = {column_b[e], column_a[e]};
      expected = stable[e][word][2 * t +: 2];
      if (target_set && e == target_cell && word == target_word) begin
        if (t == 0) begin
          window_open = 1'b1;
          window_start = cycle;
          window_old = '0;
          window_new = '0;
        end
        fresh = target_new[2 * t +: 2];
        if (seen === expected) begin
          window_old[t] = 1'b1;
        end else if (in_flight && seen === fresh) begin
          window_new[t] = 1'b1;
        end else begin
          miss($sformatf("%s: tap %0d of cell %0d read {b,a} %b, old %b, new %b", write_name(), tap, e, seen,
                         expected, fresh));
        end
        if (t == WINDOW - 1 && window_open) begin
          window_open = 1'b0;
          check_window_end(word);
        end
      end else if (seen !== expected) begin
        miss($sformatf("cell %0d word %0d tap %0d read {b,a} %b, written %b", e, word, tap, seen, expected));
      end
    end
  endfunction

  // busy
  // Busy must be high within four cycles of the command's first valid cycle, stay high only while a word is
  // pending, and fall within two rounds.

  function automatic void check_busy();
    longint age;
    if (!command_out) begin
      if (ref_write_busy !== 1'b0) begin
        miss($sformatf("busy %b with no write pending", ref_write_busy));
      end
      return;
    end
    age = cycle - issue_cycle;
    if (!busy_rose) begin
      if (ref_write_busy === 1'b1) begin
        busy_rose = 1'b1;
      end else if (age >= 4) begin
        miss($sformatf("%s: busy not high within four cycles of the command", write_name()));
        busy_rose = 1'b1;
      end
    end else if (!busy_fell) begin
      if (ref_write_busy === 1'b0) begin
        busy_fell = 1'b1;
        fall_cycle = cycle;
        if (fill_write) begin
          stable[target_cell][target_word] = target_new;
          known[target_cell][target_word] = 1'b1;
          fill_write = 1'b0;
          command_out = 1'b0;
          target_set = 1'b0;
          known_from = cycle + 1;
        end
      end else if (age > LANDING_LIMIT) begin
        miss($sformatf("%s: busy still high %0d cycles after the command", write_name(), age));
        $display("BENCH FAIL");
        $fatal(1, "write never landed");
      end
    end else if (ref_write_busy !== 1'b0) begin
      miss($sformatf("%s: busy rose again in cycle %0d after falling in cycle %0d", write_name(), cycle, fall_cycle));
    end
  endfunction

  // A word written by the fill is compared only from the cycle after busy falls.
  always @(negedge clk_ref) begin
    busy_sampled = ref_write_busy;
    if (!rst_ref) begin
      check_busy();
      if (cycle >= known_from) begin
        check_columns();
      end
    end
  end

  // issuer
  // A command starts at a clk_div4 edge, the rising edge that ends a cycle with div4_last high, when busy was low
  // in that cycle and a whole clk_div4 cycle has passed since the last command ended. It holds for four cycles.

  task automatic issue(int cell_number, int word, logic [31:0] data, int phase);
    forever begin
      @(posedge clk_ref);
      if (div4_last && busy_sampled === 1'b0 && cycle >= last_valid_edge + 8
          && (phase < 0 || (int'(round_cycle) + 1) % TAPS == phase)) begin
        break;
      end
    end
    ref_write_valid <= 1'b1;
    ref_write_cell <= 5'(cell_number);
    ref_write_word <= 3'(word);
    ref_write_data <= data;
    issue_cycle = cycle + 1;
    issue_phase = (int'(round_cycle) + 1) % TAPS;
    command_out = 1'b1;
    in_flight = !fill_write;
    busy_rose = 1'b0;
    busy_fell = 1'b0;
    new_seen = 1'b0;
    writes++;

    // the whole clk_div4 cycle, then other values on the idle fields
    @(posedge clk_ref);
    while (!div4_last) begin
      @(posedge clk_ref);
    end
    ref_write_valid <= 1'b0;
    ref_write_cell <= 5'(random32());
    ref_write_word <= 3'(random32());
    ref_write_data <= random32();
    last_valid_edge = cycle;
  endtask

  // fill: the taps are not reset
  task automatic fill_word(int cell_number, int word);
    logic [31:0] data;
    data = random32();
    target_cell = cell_number;
    target_word = word;
    target_new = data;
    fill_write = 1'b1;
    issue(cell_number, word, data, -1);
    wait (!fill_write);
    @(posedge clk_ref);
  endtask

  // one write of the target word, checked by every job that reads it
  task automatic rewrite(int cell_number, int word, int phase, int pass);
    logic [31:0] data;
    data = stable[cell_number][word] ^ tap_flips();

    // Choose the target a window ahead, so that the window in progress when the command starts is seen from
    // its first tap.
    @(posedge clk_ref);
    target_cell = cell_number;
    target_word = word;
    target_new = data;
    target_set = 1'b1;
    window_open = 1'b0;
    repeat (WINDOW) @(posedge clk_ref);

    issue_pass = pass;
    issue(cell_number, word, data, phase);
    phase_done[cell_number][word][issue_phase] = 1'b1;
    wait (!in_flight);
  endtask

  // The divider phase moves one cycle against the round counter for each held cycle, here only with no
  // command out.
  task automatic align_divider(int pass);
    int holds;
    @(posedge clk_ref);
    holds = (pass - (int'(round_cycle) - int'(divider))) & 3;
    if (holds > 0) begin
      divider_hold <= 1'b1;
      repeat (holds) @(posedge clk_ref);
      divider_hold <= 1'b0;
    end
  endtask

  // cells under test
  int cells[$] = '{0, 31, 18};

  initial begin
    for (int e = 0; e < CELLS; e++) begin
      for (int w = 0; w < WORDS; w++) begin
        known[e][w] = 1'b0;
        stable[e][w] = '0;
        for (int c = 0; c < TAPS; c++) begin
          phase_done[e][w][c] = 1'b0;
        end
      end
    end

    // reset
    repeat (6) @(posedge clk_ref);
    rst_ref <= 1'b0;
    repeat (3) @(posedge clk_ref);

    // fill
    for (int e = 0; e < CELLS; e++) begin
      for (int w = 0; w < WORDS; w++) begin
        fill_word(e, w);
      end
    end
    repeat (2 * TAPS) @(posedge clk_ref);
    $display("NOTE table written in %0d cycles", cycle);

    // four divider passes reach every round phase
    for (int pass = 0; pass < 4; pass++) begin
      align_divider(pass);
      foreach (cells[n]) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int q = 0; q < TAPS / 4; q++) begin
            rewrite(cells[n], w, 4 * ((5 * q + 3 * w) % (TAPS / 4)) + pass, pass);
          end
        end
      end
    end

    // coverage
    foreach (cells[n]) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int c = 0; c < TAPS; c++) begin
          if (!phase_done[cells[n]][w][c]) begin
            miss($sformatf("cell %0d word %0d: no command issued in round cycle %0d", cells[n], w, c));
          end
        end
      end
    end
    finish_run();
  end

endmodule

module dme_reference_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 128;
  localparam int LAGS = 16;
  localparam int WORDS = 8;
  localparam int CANDIDATES = 8;
  localparam int ENTRIES = 256;
  localparam int STATUS_WORDS = 19;

  // trial layout, in samples from the window's first sample
  // One PSS span at 0 peaks at the planted lag, and the candidates take the spans 16, 32 to 128, one job each.
  localparam int TRIAL_SAMPLES = 272;
  localparam int PSS_LAG = 6;
  localparam int PSS_AMPLITUDE = 40;
  localparam int NOISE = 60;
  localparam int SSS_OFFSET = 18;
  localparam int CANDIDATE_SPACING = 16;
  localparam int SCALE_SHIFT = 2;
  localparam int DRS_PERIOD = 'h8_0000;

  // The stop that ends a trial drops candidates not yet issued. The design issues all eight within 900 cycles
  // of the window's first sample.
  localparam int JOB_WAIT = 1100;
  localparam int ROUND = 128;
  localparam int DATA_ATTEMPTS = 20;

  // ports
  logic clk_ref = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [4:0] smp_tag = '0;
  logic msg_in_valid = 1'b0;
  logic [31:0] msg_in_data = '0;
  wire msg_in_ready;
  wire msg_out_valid;
  wire [31:0] msg_out_data;
  logic msg_out_ready = 1'b1;
  wire [15:0] ed_flag;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dme_top dut (
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_tag(smp_tag),
    .msg_in_valid(msg_in_valid),
    .msg_in_data(msg_in_data),
    .msg_in_ready(msg_in_ready),
    .msg_out_valid(msg_out_valid),
    .msg_out_data(msg_out_data),
    .msg_out_ready(msg_out_ready),
    .ed_flag(ed_flag),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    int lag;
    int re;
    int im;
    int metric;
  } correlation_t;

  // run settings
  real period_ns = 0.9042;
  int cell_number = 0;
  int word_number = 0;
  int first_delay = 0;
  int trial_count = 4;
  int group_size = 16;
  int seed = 1;

  // run state
  int unsigned random_state = 32'h2545_f491;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 50000;
  bit released = 1'b0;
  longint release_cycle = 0;

  // channels
  logic [31:0] inbound[$];
  logic [31:0] outbound[$];
  longint sample_start = -1;
  longint write_cycle = -1;
  logic [31:0] write_header = '0;
  logic        header_sequence = 1'b0;
  logic [31:0] write_data = '0;
  bit write_sent = 1'b0;

  // trial samples, as offered and as the correlators take them
  logic [15:0] sample_i[TRIAL_SAMPLES];
  logic [15:0] sample_q[TRIAL_SAMPLES];
  int xi[TRIAL_SAMPLES];
  int xq[TRIAL_SAMPLES];

  // the two references of the cell: word_number differs in every tap
  logic [31:0] reference_old[WORDS];
  logic [31:0] reference_new[WORDS];
  longint unsigned power_old[CANDIDATES];
  longint unsigned power_new[CANDIDATES];
  int span_start[CANDIDATES];

  // Keep the correlation loops' bounds in variables, so that the compiler does not unroll them into the bench.
  int lag_count = 0;
  int tap_count = 0;
  int word_taps = 0;
  int candidate_count = 0;
  int pss_count = 0;

  // outcome
  int jobs_old = 0;
  int jobs_new = 0;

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

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void finish_run();
    $display("NOTE cell %0d word %0d, delays %0d to %0d: %0d jobs used the old word and %0d the new", cell_number,
             word_number, first_delay, first_delay + trial_count - 1, jobs_old, jobs_new);
    $display("NOTE %0d cycles", cycle);
    if (errors > 0) begin
      $display("ERROR %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "reference write check failed");
    end
    $display("BENCH PASS");
    $finish;
  endfunction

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

  // references, per the interface specification, section Correlation

  function automatic logic [126:0] pss_sequence();
    logic [126:0] x;
    x[6:0] = 7'b1110110;
    for (int i = 0; i + 7 < 127; i++) begin
      x[i + 7] = x[i + 4] ^ x[i];
    end
    return x;
  endfunction

  function automatic void pss_reference(int n, output logic [31:0] words[WORDS]);
    logic [126:0] x;
    x = pss_sequence();
    for (int k = 0; k < TAPS; k++) begin
      words[k / 16][2 * (k % 16)] = x[(k + 43 * n) % 127];
      words[k / 16][2 * (k % 16) + 1] = x[(k + 43 * n + 64) % 127];
    end
  endfunction

  function automatic int tap_real(logic [31:0] words[WORDS], int k);
    return words[k / 16][2 * (k % 16)] ? -1 : 1;
  endfunction

  function automatic int tap_imag(logic [31:0] words[WORDS], int k);
    return words[k / 16][2 * (k % 16) + 1] ? -1 : 1;
  endfunction

  function automatic int quantize(logic [15:0] value);
    int shifted;
    shifted = int'($signed(value)) >>> SCALE_SHIFT;
    return shifted > 127 ? 127 : (shifted < -128 ? -128 : shifted);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // 16 lags from span, in samples of the trial, the lowest lag kept on a tie
  function automatic correlation_t correlate(int span, logic [31:0] words[WORDS]);
    correlation_t best;
    int ri[TAPS];
    int rq[TAPS];
    for (int k = 0; k < tap_count; k++) begin
      ri[k] = tap_real(words, k);
      rq[k] = tap_imag(words, k);
    end
    best.lag = 0;
    best.re = 0;
    best.im = 0;
    best.metric = -1;
    for (int l = 0; l < lag_count; l++) begin
      int re;
      int im;
      int metric;
      re = 0;
      im = 0;
      for (int k = 0; k < tap_count; k++) begin
        re += ri[k] * xi[span + l + k] + rq[k] * xq[span + l + k];
        im += ri[k] * xq[span + l + k] - rq[k] * xi[span + l + k];
      end
      metric = magnitude(re) + magnitude(im);
      if (metric > best.metric) begin
        best.lag = span + l;
        best.re = re;
        best.im = im;
        best.metric = metric;
      end
    end
    return best;
  endfunction

  function automatic longint unsigned power_of(correlation_t c);
    return longint'(c.re) * longint'(c.re) + longint'(c.im) * longint'(c.im);
  endfunction

  // trial data
  // The old reference is random and the new one differs from it in every tap of the rewritten word. The samples
  // are noise around a planted PSS, drawn again until every candidate tells old from new and from each mix of
  // the two that a torn word can give.

  function automatic void draw_samples();
    logic [31:0] pss[WORDS];
    pss_reference(0, pss);
    for (int n = 0; n < TRIAL_SAMPLES; n++) begin
      int value_i;
      int value_q;
      value_i = random_range(-NOISE, NOISE);
      value_q = random_range(-NOISE, NOISE);
      if (n >= PSS_LAG && n < PSS_LAG + TAPS) begin
        value_i += PSS_AMPLITUDE * tap_real(pss, n - PSS_LAG);
        value_q += PSS_AMPLITUDE * tap_imag(pss, n - PSS_LAG);
      end
      sample_i[n] = 16'((value_i << SCALE_SHIFT) + random_range(0, (1 << SCALE_SHIFT) - 1));
      sample_q[n] = 16'((value_q << SCALE_SHIFT) + random_range(0, (1 << SCALE_SHIFT) - 1));
      xi[n] = quantize(sample_i[n]);
      xq[n] = quantize(sample_q[n]);
    end
  endfunction

  function automatic void draw_references();
    for (int w = 0; w < WORDS; w++) begin
      reference_old[w] = random32();
      reference_new[w] = reference_old[w];
    end
    for (int t = 0; t < 16; t++) begin
      reference_new[word_number][2 * t +: 2] = reference_old[word_number][2 * t +: 2] ^ 2'(1 + random32() % 3);
    end
  endfunction

  // the old word on taps set in mask, the new one elsewhere
  function automatic longint unsigned mixed_power(int span, logic [15:0] mask);
    logic [31:0] words[WORDS];
    words = reference_new;
    for (int t = 0; t < word_taps; t++) begin
      if (mask[t]) begin
        words[word_number][2 * t +: 2] = reference_old[word_number][2 * t +: 2];
      end
    end
    return power_of(correlate(span, words));
  endfunction

  // Mixes are the splits of the word at each tap, as a landing inside the read gives, and each single tap. An
  // entry sums one job of each trial in a group, so a torn job must also miss every whole-word sum it could
  // stand in for, the new result plus any multiple of the difference up to the group size.
  function automatic bit data_tells_apart();
    logic [15:0] masks[$];
    for (int j = 1; j < word_taps; j++) begin
      masks.push_back(16'((1 << j) - 1));
      masks.push_back(~16'((1 << j) - 1));
    end
    for (int t = 0; t < word_taps; t++) begin
      masks.push_back(16'(1 << t));
      masks.push_back(~16'(1 << t));
    end
    for (int i = 0; i < candidate_count; i++) begin
      if (power_old[i] == power_new[i]) begin
        return 1'b0;
      end
      foreach (masks[m]) begin
        longint power;
        longint step;
        power = longint'(mixed_power(span_start[i], masks[m])) - longint'(power_new[i]);
        step = longint'(power_old[i]) - longint'(power_new[i]);
        if (power % step == 0 && power / step > -group_size && power / step <= group_size) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void prepare_data();
    correlation_t peak;
    bit ready;
    ready = 1'b0;
    for (int attempt = 0; attempt < DATA_ATTEMPTS && !ready; attempt++) begin
      logic [31:0] pss[WORDS];
      draw_samples();
      draw_references();

      // peak of the window's one PSS span, the lowest reference on equal metrics
      peak.metric = -1;
      for (int n = 0; n < pss_count; n++) begin
        correlation_t result;
        pss_reference(n, pss);
        result = correlate(0, pss);
        if (result.metric > peak.metric) begin
          peak = result;
        end
      end
      if (peak.lag != PSS_LAG) begin
        continue;
      end

      for (int i = 0; i < candidate_count; i++) begin
        span_start[i] = 4 * ((peak.lag + SSS_OFFSET + i * CANDIDATE_SPACING - 8) / 4);
        power_old[i] = power_of(correlate(span_start[i], reference_old));
        power_new[i] = power_of(correlate(span_start[i], reference_new));
      end
      ready = data_tells_apart();
    end
    if (!ready) begin
      fail("no drawn data tells the old word from a torn one");
      finish_run();
    end
  endfunction

  // ports, driven and read at the falling edge

  always @(negedge clk_ref) begin
    cycle++;

    // the rewrite, at its planned cycle
    if (cycle == write_cycle) begin
      if (inbound.size() != 0) begin
        fail("inbound channel busy at the planned write");
      end
      inbound.push_back(write_header);
      inbound.push_back(write_data);
      write_sent = 1'b1;
    end

    // inbound words
    if (released && inbound.size() > 0) begin
      msg_in_valid = 1'b1;
      msg_in_data = inbound[0];
      if (msg_in_ready === 1'b1) begin
        void'(inbound.pop_front());
      end
    end else begin
      msg_in_valid = 1'b0;
      msg_in_data = random32();
    end

    // samples of carrier 0
    if (sample_start >= 0 && cycle >= sample_start && cycle < sample_start + TRIAL_SAMPLES) begin
      smp_valid = 1'b1;
      smp_tag = 5'd16;
      smp_i = sample_i[cycle - sample_start];
      smp_q = sample_q[cycle - sample_start];
    end else begin
      smp_valid = 1'b0;
      smp_tag = 5'(random32());
      smp_i = 16'(random32());
      smp_q = 16'(random32());
    end

    // outbound words
    if (released && msg_out_valid === 1'b1) begin
      outbound.push_back(msg_out_data);
    end
    if (released && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end

    if (cycle > watchdog_limit) begin
      $display("ERROR watchdog: cycle %0d", cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // packets, per the interface specification, section Messages

  task automatic write_registers(int address, logic [31:0] data[$]);
    inbound.push_back({8'h01, 8'(data.size()), 16'(address)});
    foreach (data[k]) begin
      inbound.push_back(data[k]);
    end
  endtask

  task automatic request_report(int kind);
    inbound.push_back({8'h06, 8'h00, 8'(kind), 8'h00});
  endtask

  // one report of the given length, in the order requested
  task automatic receive(int kind, int length, output logic [31:0] payload[$]);
    longint deadline;
    logic [31:0] header;
    deadline = cycle + 20000;
    while (outbound.size() < length + 1) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("report kind %0d: %0d of %0d words", kind, outbound.size(), length + 1));
        finish_run();
      end
    end
    header = outbound.pop_front();
    if (header !== {8'hA0 + 8'(kind), header_sequence, 7'h00, 16'(length)}) begin
      fail($sformatf("report kind %0d: header %h", kind, header));
    end
    header_sequence = ~header_sequence;
    payload.delete();
    for (int k = 0; k < length; k++) begin
      payload.push_back(outbound.pop_front());
    end
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(negedge clk_ref);
    end
  endtask

  // reset, then the release seen as the rise of msg_in_ready
  task automatic reset_block();
    longint deadline;
    rst_n = 1'b0;
    header_sequence = 1'b0;
    repeat (8) @(negedge clk_ref);
    rst_n = 1'b1;
    deadline = cycle + 200;
    while (msg_in_ready !== 1'b1) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail("no release within 200 cycles of rst_n rising");
        finish_run();
      end
    end
    released = 1'b1;
    release_cycle = cycle;
    $asserton;
  endtask

  // Each candidate's entry sums one job of each trial, each on the whole old or the whole new reference.
  function automatic void check_rsrp(logic [31:0] payload[$], int size, int first);
    string counts;
    counts = "";
    for (int entry = 0; entry < ENTRIES; entry++) begin
      longint unsigned sum;
      int count;
      longint difference;
      longint step;
      int i;
      sum = {payload[2 * entry + 1][15:0], payload[2 * entry]};
      count = payload[2 * entry + 1][31:16];
      if (entry / 8 != cell_number) begin
        if (sum != 0 || count != 0) begin
          fail($sformatf("delays %0d to %0d: entry %0d of a cell not enabled has sum %0d count %0d", first,
                         first + size - 1, entry, sum, count));
        end
        continue;
      end
      i = entry % 8;
      if (count != size) begin
        fail($sformatf("delays %0d to %0d: candidate %0d has %0d results, not %0d", first, first + size - 1, i,
                       count, size));
        counts = {counts, " ?"};
        continue;
      end
      difference = longint'(sum) - longint'(size) * longint'(power_new[i]);
      step = longint'(power_old[i]) - longint'(power_new[i]);
      if (difference % step != 0 || difference / step < 0 || difference / step > size) begin
        fail($sformatf("delays %0d to %0d: candidate %0d sum %0d of %0d jobs, a job gives %0d old or %0d new", first,
                       first + size - 1, i, sum, size, power_old[i], power_new[i]));
        counts = {counts, " x"};
        continue;
      end
      jobs_old += int'(difference / step);
      jobs_new += size - int'(difference / step);
      counts = {counts, $sformatf(" %0d", difference / step)};
    end
    $display("NOTE delays %0d to %0d: jobs on the old word by candidate%s", first, first + size - 1, counts);
  endfunction

  // late jobs, the windows opened since the clear and the last peak
  function automatic void check_status(logic [31:0] payload[$], int windows, int last_sample, int delay);
    logic [31:0] peak;
    peak = windows == 0 ? 32'h0 : {1'b1, 5'b0, 2'd0, 24'(last_sample + PSS_LAG)};
    if (payload[3] != 0) begin
      fail($sformatf("delay %0d: %0d late jobs", delay, payload[3]));
    end
    if (payload[7] !== peak) begin
      fail($sformatf("delay %0d: peak word %h, expected %h", delay, payload[7], peak));
    end
    if (payload[15] != windows) begin
      fail($sformatf("delay %0d: %0d windows opened, expected %0d", delay, payload[15], windows));
    end
  endfunction

  // one rewrite against the candidates of one window
  // Take the jobs from a DRS window of a started carrier, not from a sweep. A write packet waits for the sweep
  // ahead of it to complete (interface specification, section Order), so it never meets a sweep's jobs.

  task automatic run_trial(int trial, int position);
    logic [31:0] data[$];
    logic [31:0] payload[$];
    int first_sample;
    int delay;
    longint start;
    delay = first_delay + trial;
    first_sample = trial * TRIAL_SAMPLES;

    // the window at this trial's first sample
    data.push_back(first_sample);
    write_registers(16'h0001, data);
    inbound.push_back({8'h02, 20'h0, 4'h1});
    request_report(3);
    receive(3, STATUS_WORDS, payload);
    check_status(payload, position, first_sample - TRIAL_SAMPLES, delay - 1);

    // Start a whole number of rounds after the release, so that a delay meets the same round phase in every
    // trial.
    start = cycle + 4;
    start += (ROUND - (start - release_cycle) % ROUND) % ROUND;
    sample_start = start;
    write_header = {8'h01, 8'd1, 16'h1000 + 16'(8 * cell_number + word_number)};
    write_data = reference_new[word_number];
    write_sent = 1'b0;
    write_cycle = start + delay;
    wait_cycle(start + (delay + 8 > JOB_WAIT ? delay + 8 : JOB_WAIT));
    if (!write_sent || inbound.size() != 0) begin
      fail($sformatf("delay %0d: rewrite not sent in the trial", delay));
    end

    // stop, then the old word again
    inbound.push_back({8'h03, 20'h0, 4'h1});
    data.delete();
    data.push_back(reference_old[word_number]);
    write_registers(16'h1000 + 8 * cell_number + word_number, data);
  endtask

  // trials that add to one set of entries, read back together
  task automatic run_group(int first_trial, int size);
    logic [31:0] payload[$];
    inbound.push_back({8'h04, 14'h0, 10'h201});
    for (int k = 0; k < size; k++) begin
      run_trial(first_trial + k, k);
    end
    request_report(0);
    request_report(3);
    receive(0, 2 * ENTRIES, payload);
    check_rsrp(payload, size, first_delay + first_trial);
    receive(3, STATUS_WORDS, payload);
    check_status(payload, size, (first_trial + size - 1) * TRIAL_SAMPLES, first_delay + first_trial + size - 1);
  endtask

  // the design's assertions judge nothing before the first release
  initial begin
    $assertoff;
  end

  initial begin
    logic [31:0] data[$];
    void'($value$plusargs("cell=%d", cell_number));
    void'($value$plusargs("word=%d", word_number));
    void'($value$plusargs("first=%d", first_delay));
    void'($value$plusargs("trials=%d", trial_count));
    void'($value$plusargs("group=%d", group_size));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_limit = 20000 + longint'(trial_count) * (4000 + first_delay + trial_count);
    lag_count = LAGS;
    tap_count = TAPS;
    word_taps = 16;
    candidate_count = CANDIDATES;
    pss_count = 3;
    $display("NOTE cell %0d word %0d, %0d trials from delay %0d, clk_ref period %0.4f ns", cell_number, word_number,
             trial_count, first_delay, period_ns);
    prepare_data();
    foreach (span_start[i]) begin
      $display("NOTE candidate %0d: span %0d, power %0d on the old reference and %0d on the new", i, span_start[i],
               power_old[i], power_new[i]);
    end

    reset_block();

    // carrier 0 searches only the cell under test
    data = '{DRS_PERIOD, 0, LAGS, 0, SCALE_SHIFT, 0, 32'h1 << cell_number, SSS_OFFSET, CANDIDATE_SPACING,
             CANDIDATES};
    write_registers(16'h0000, data);

    // the whole old reference, written again after every reset
    data = '{};
    foreach (reference_old[w]) begin
      data.push_back(reference_old[w]);
    end
    write_registers(16'h1000 + 8 * cell_number, data);

    for (int trial = 0; trial < trial_count; trial += group_size) begin
      run_group(trial, trial + group_size > trial_count ? trial_count - trial : group_size);
    end

    if (jobs_old == 0 || jobs_new == 0) begin
      fail($sformatf("no job used the %s reference", jobs_old == 0 ? "old" : "new"));
    end
    finish_run();
  end

endmodule

module dme_lanes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // report kinds and lengths, interface specification, section Reports
  localparam int KIND_RSRP = 0;
  localparam int KIND_STATUS = 3;
  localparam int RSRP_WORDS = 512;
  localparam int STATUS_WORDS = 19;

  // status words
  localparam int DROPPED_WORD = 0;
  localparam int UNKNOWN_WORD = 1;
  localparam int MALFORMED_WORD = 2;
  localparam int LATE_WORD = 3;
  localparam int PEAK_WORD = 7;
  localparam int METRIC_WORD = 11;
  localparam int WINDOWS_WORD = 15;

  // opcodes
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_START = 8'h02;
  localparam logic [7:0] OPCODE_STOP = 8'h03;
  localparam logic [7:0] OPCODE_CLEAR = 8'h04;
  localparam logic [7:0] OPCODE_SWEEP = 8'h05;
  localparam logic [7:0] OPCODE_REPORT = 8'h06;

  // Opcode 0x07 is no packet, so each such word is counted in unknown_packets and taken alone. The stop's
  // run sends a row of them behind it, which fills the inbound queue while the stop waits.
  localparam logic [31:0] FILLER_WORD = 32'h0700_0000;
  localparam int FILLERS = 12;

  // clear of the RSRP entries of every carrier, the histograms and the counters
  localparam logic [9:0] CLEAR_ALL = 10'h30F;

  // carrier registers, at 16c + offset
  localparam int DRS_OFFSET = 1;
  localparam int REFERENCE_BASE = 'h1000;

  // sample tags and buffer
  // The bench keeps the last SAMPLE_LIMIT samples of each carrier, four times the buffer.
  localparam int SSB_TAG = 16;
  localparam int BUFFER_SAMPLES = 512;
  localparam int SAMPLE_LIMIT = 2048;
  localparam int SPAN_SAMPLES = 143;

  // reset timing, interface specification, section Reset
  localparam int RESET_CYCLES = 12;
  localparam int RELEASE_LIMIT = 200;

  // deadlines, in clk_ref cycles
  // Every job issued before a stop has long completed when the stop is sent, so the stop completes within a
  // few rounds of 128 cycles. The bound leaves room for the fillers and the report behind it.
  // A clear of the RAMs takes about 4,000 cycles and an RSRP report about 4,100, at eight cycles a word.
  localparam int STOP_LIMIT = 5000;
  localparam int REPORT_LIMIT = 2000;
  localparam int SETUP_LIMIT = 10000;
  localparam int RSRP_LIMIT = 6000;
  localparam int SWEEP_LIMIT = 8000;
  localparam int IDLE_CYCLES = 3000;
  localparam int PEAK_WAIT = 800;

  // trials, each a step later in the round of 128 cycles
  localparam int ROUND_CYCLES = 128;
  localparam int CANDIDATE_TRIALS = 16;
  localparam int CANDIDATE_STEP = 8;
  localparam int SWEEP_TRIALS = 32;
  localparam int SWEEP_STEP = 8;
  localparam int SWEEP_LEAD = 400;
  localparam int MARK_CELL = 31;

  typedef struct {
    int lag;
    int re;
    int im;
    int metric;
  } result_t;

  typedef struct {
    bit valid;
    logic [4:0] tag;
    logic [15:0] i;
    logic [15:0] q;
    bit send;
    logic [31:0] word;
  } slot_t;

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
  logic msg_out_ready = 1'b0;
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

  // run state
  real period_ns = 0.9042;
  string test_name = "";
  string case_name = "setup";
  int unsigned random_state = 32'h3C6E_F372;
  int errors = 0;
  int trial = 0;
  int trials_missed = 0;
  bit trial_missed = 1'b0;
  longint round_mark = 0;
  longint cycle = 0;
  longint watchdog_limit = 400000;

  // reset tracking
  bit released = 1'b0;

  // inbound channel
  logic [31:0] inbound[$];
  longint words_in = 0;
  longint ready_low_since = -1;

  // outbound channel
  int expected_kind[$];
  int expected_carrier[$];
  bit receiving = 1'b0;
  int current_kind = 0;
  int words_left = 0;
  int words_seen = 0;
  int reports_since_reset = 0;
  int reports_done = 0;
  longint header_cycle = 0;
  logic [31:0] payload[RSRP_WORDS];
  logic [31:0] last_payload[RSRP_WORDS];
  bit previous_valid = 1'b0;
  logic [31:0] previous_data = '0;
  bit previous_moved = 1'b0;

  // sample port, one slot per cycle
  slot_t slots[$];

  // samples written and configuration, as the bench sent them
  int sample_i[4][SAMPLE_LIMIT];
  int sample_q[4][SAMPLE_LIMIT];
  int written[4];
  int scale_shift[4];
  logic [31:0] cell_enable[4];
  logic [31:0] reference_word[32][8];

  // reference taps, rI and rQ as +1 or -1
  int pss_tap_i[3][128];
  int pss_tap_q[3][128];

  // status the block must report
  int expected_late[4];
  bit expected_found[4];
  int expected_reference[4];
  int expected_lag[4];
  int expected_metric[4];
  int expected_windows[4];
  int expected_unknown = 0;

  // misses already reported
  bit reported[string];

  // RSRP entries of one carrier the block must report
  longint expected_sum[256];
  int expected_count[256];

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
    trial_missed = 1'b1;
    if (errors <= 60) begin
      $display("ERROR cycle %0d, run %s, trial %0d, case %s: %s", cycle, test_name, trial, case_name, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d, run %s, trial %0d, case %s: %s", cycle, test_name, trial, case_name, text);
  endfunction

  task automatic finish_run();
    $display("NOTE run %s: %0d cycles, %0d trials, %0d trials with a miss, %0d inbound words", test_name, cycle,
             trial + 1, trials_missed, words_in);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("ERROR %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "lanes bench failed");
    end
  endtask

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

  // PSS references, interface specification, section PSS references

  function automatic void make_pss_taps();
    int x[127];
    x[0] = 0;
    x[1] = 1;
    x[2] = 1;
    x[3] = 0;
    x[4] = 1;
    x[5] = 1;
    x[6] = 1;
    for (int i = 0; i + 7 < 127; i++) begin
      x[i + 7] = (x[i + 4] + x[i]) % 2;
    end
    for (int n = 0; n < 3; n++) begin
      for (int k = 0; k < 128; k++) begin
        pss_tap_i[n][k] = 1 - 2 * x[(k + 43 * n) % 127];
        pss_tap_q[n][k] = 1 - 2 * x[(k + 43 * n + 64) % 127];
      end
    end
  endfunction

  // correlation, interface specification, section Correlation

  function automatic int scaled(int value, int shift);
    int shifted;
    shifted = value >>> shift;
    if (shifted > 127) begin
      return 127;
    end
    if (shifted < -128) begin
      return -128;
    end
    return shifted;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // one job: the best of the 16 lags from span, the lowest lag on a tie
  // reference -1 to -3 are PSS references 0 to 2, and 0 to 31 are cells
  function automatic result_t correlate(int c, int span, int reference);
    result_t best;
    int x_i[143];
    int x_q[143];
    int tap_i[128];
    int tap_q[128];
    best.metric = -1;
    for (int k = 0; k < SPAN_SAMPLES; k++) begin
      x_i[k] = scaled(sample_i[c][(span + k) % SAMPLE_LIMIT], scale_shift[c]);
      x_q[k] = scaled(sample_q[c][(span + k) % SAMPLE_LIMIT], scale_shift[c]);
    end
    for (int k = 0; k < 128; k++) begin
      if (reference < 0) begin
        tap_i[k] = pss_tap_i[-reference - 1][k];
        tap_q[k] = pss_tap_q[-reference - 1][k];
      end else begin
        tap_i[k] = reference_word[reference][k / 16][2 * (k % 16)] ? -1 : 1;
        tap_q[k] = reference_word[reference][k / 16][2 * (k % 16) + 1] ? -1 : 1;
      end
    end
    for (int l = 0; l < 16; l++) begin
      int re;
      int im;
      int metric;
      re = 0;
      im = 0;
      for (int k = 0; k < 128; k++) begin
        re += tap_i[k] * x_i[l + k] + tap_q[k] * x_q[l + k];
        im += tap_i[k] * x_q[l + k] - tap_q[k] * x_i[l + k];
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

  // best of the three PSS references on one span, the lowest reference on equal metrics
  function automatic result_t pss_span(int c, int span, output int reference);
    result_t best;
    result_t each;
    reference = 0;
    best = correlate(c, span, -1);
    for (int n = 1; n < 3; n++) begin
      each = correlate(c, span, -1 - n);
      if (each.metric > best.metric) begin
        best = each;
        reference = n;
      end
    end
    return best;
  endfunction

  // With PSS_THRESHOLD 0 the first span of a window gives its peak.
  function automatic void expect_peak(int c, int window_sample);
    result_t best;
    int reference;
    best = pss_span(c, window_sample, reference);
    expected_found[c] = 1'b1;
    expected_reference[c] = reference;
    expected_lag[c] = best.lag;
    expected_metric[c] = best.metric;
  endfunction

  function automatic void add_job(int c, int e, int span, int index);
    result_t best;
    best = correlate(c, span, e);
    expected_sum[8 * e + index] += longint'(best.re) * best.re + longint'(best.im) * best.im;
    expected_count[8 * e + index]++;
  endfunction

  function automatic void forget_entries();
    for (int e = 0; e < 256; e++) begin
      expected_sum[e] = 0;
      expected_count[e] = 0;
    end
  endfunction

  // report headers, interface specification, section Reports

  function automatic int report_length(int kind);
    return (kind == KIND_RSRP) ? RSRP_WORDS : STATUS_WORDS;
  endfunction

  function automatic logic [31:0] header_word(int kind, int c, int sequence_bit);
    logic [31:0] word;
    word[31:24] = 8'hA0 + 8'(kind);
    word[23] = 1'(sequence_bit);
    word[22:16] = (kind == KIND_RSRP) ? 7'(c) : 7'd0;
    word[15:0] = 16'(report_length(kind));
    return word;
  endfunction

  // outbound words

  function automatic void take_word(logic [31:0] word);
    logic [31:0] expected_header;
    if (!receiving) begin
      if (expected_kind.size() == 0) begin
        fail($sformatf("outbound word %h with no report requested", word));
        return;
      end
      current_kind = expected_kind.pop_front();
      expected_header = header_word(current_kind, expected_carrier.pop_front(), reports_since_reset % 2);
      if (word !== expected_header) begin
        fail($sformatf("report %0d since reset: header %h, expected %h", reports_since_reset, word,
                       expected_header));
      end
      reports_since_reset++;
      header_cycle = cycle;
      receiving = 1'b1;
      words_left = report_length(current_kind);
      words_seen = 0;
      return;
    end
    payload[words_seen] = word;
    words_seen++;
    words_left--;
    if (words_left == 0) begin
      receiving = 1'b0;
      for (int k = 0; k < words_seen; k++) begin
        last_payload[k] = payload[k];
      end
      reports_done++;
    end
  endfunction

  // ports, driven and read at the falling edge

  function automatic void drive_inbound();
    if (!released || inbound.size() == 0) begin
      msg_in_valid = 1'b0;
      msg_in_data = random32();
      return;
    end
    msg_in_valid = 1'b1;
    msg_in_data = inbound[0];
    if (msg_in_ready === 1'b1) begin
      void'(inbound.pop_front());
      words_in++;
    end
  endfunction

  function automatic void receive_outbound();
    bit moved;
    if (!released) begin
      msg_out_ready = 1'b0;
      return;
    end
    if ($isunknown(msg_in_ready) || $isunknown(msg_out_valid)) begin
      fail($sformatf("unknown control output: msg_in_ready %b msg_out_valid %b", msg_in_ready, msg_out_valid));
    end
    if (previous_valid && !previous_moved && (msg_out_valid !== 1'b1 || msg_out_data !== previous_data)) begin
      fail($sformatf("outbound word %h withdrawn before it moved", previous_data));
    end
    msg_out_ready = 1'b1;
    moved = msg_out_valid === 1'b1;
    if (moved) begin
      take_word(msg_out_data);
    end
    previous_valid = msg_out_valid === 1'b1;
    previous_moved = moved;
    previous_data = msg_out_data;
  endfunction

  function automatic void drive_samples();
    slot_t slot;
    smp_valid = 1'b0;
    smp_tag = 5'(random32());
    smp_i = 16'(random32());
    smp_q = 16'(random32());
    if (!released || slots.size() == 0) begin
      return;
    end
    slot = slots.pop_front();
    if (slot.valid) begin
      smp_valid = 1'b1;
      smp_tag = slot.tag;
      smp_i = slot.i;
      smp_q = slot.q;
    end
    if (slot.send) begin
      inbound.push_back(slot.word);
    end
  endfunction

  always @(negedge clk_ref) begin
    cycle++;
    if (!released && rst_n === 1'b1 && msg_in_ready === 1'b1) begin
      released = 1'b1;
      $asserton;
    end
    drive_inbound();
    receive_outbound();
    drive_samples();
    if (released && msg_in_ready === 1'b0) begin
      if (ready_low_since < 0) begin
        ready_low_since = cycle;
      end
    end else begin
      ready_low_since = -1;
    end
    if (released && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
    if (cycle > watchdog_limit) begin
      $display("ERROR watchdog: run %s passed cycle %0d in trial %0d, case %s, with %0d inbound words waiting",
               test_name, watchdog_limit, trial, case_name, inbound.size());
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_ref);
  endtask

  function automatic string waiting_text();
    string ready_text;
    ready_text = (ready_low_since < 0) ? "msg_in_ready high"
                 : $sformatf("msg_in_ready low for the last %0d cycles", cycle - ready_low_since);
    return $sformatf("%s, %0d inbound words not taken, %0d reports not begun%s", ready_text, inbound.size(),
                     expected_kind.size(), receiving ? $sformatf(", %0d of %0d words of the current", words_seen,
                                                                 report_length(current_kind)) : "");
  endfunction

  // returns 0 after a time-out, which ends the trial
  task automatic wait_reports(int count, int limit, string what, output bit done);
    longint deadline;
    deadline = cycle + limit;
    done = 1'b1;
    while (reports_done < count) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("%s: not complete within %0d cycles, %s", what, limit, waiting_text()));
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_slots();
    while (slots.size() > 0) begin
      @(negedge clk_ref);
    end
  endtask

  // packets, interface specification, section Messages

  task automatic send_write(int address, logic [31:0] data[$]);
    inbound.push_back({OPCODE_WRITE, 8'(data.size()), 16'(address)});
    foreach (data[k]) begin
      inbound.push_back(data[k]);
    end
  endtask

  task automatic configure_carrier(int c, int period, int offset, int duration, int jitter, int shift,
                                   int threshold, logic [31:0] cells, int sss_offset, int spacing, int count);
    logic [31:0] data[$];
    data = '{period, offset, duration, jitter, shift, threshold, cells, sss_offset, spacing, count};
    send_write(16 * c, data);
    scale_shift[c] = shift;
    cell_enable[c] = cells;
  endtask

  task automatic write_references(int first, int count);
    logic [31:0] data[$];
    for (int e = first; e < first + count; e++) begin
      for (int w = 0; w < 8; w++) begin
        reference_word[e][w] = random32();
        data.push_back(reference_word[e][w]);
      end
    end
    send_write(REFERENCE_BASE + 8 * first, data);
  endtask

  function automatic logic [31:0] mask_word(logic [7:0] opcode, logic [3:0] mask);
    return {opcode, 20'd0, mask};
  endfunction

  task automatic request_report(int kind, int c);
    inbound.push_back({OPCODE_REPORT, 8'd0, 8'(kind), 6'd0, 2'(c)});
    expected_kind.push_back(kind);
    expected_carrier.push_back(c);
  endtask

  // status and RSRP checks

  // A wrong word is reported once: a later report that shows the same value against the same expectation
  // adds no error.
  function automatic void check_word(string what, string field, logic [31:0] seen, logic [31:0] expected_value);
    string key;
    if (seen === expected_value) begin
      return;
    end
    key = $sformatf("%s %h %h", field, seen, expected_value);
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      fail($sformatf("%s, %s: %h, expected %h", what, field, seen, expected_value));
    end
  endfunction

  function automatic void check_status(string what);
    logic [31:0] peak;
    logic [31:0] expected_peak;
    string key;
    check_word(what, "dropped_samples", last_payload[DROPPED_WORD], 0);
    check_word(what, "unknown_packets", last_payload[UNKNOWN_WORD], expected_unknown);
    check_word(what, "malformed_packets", last_payload[MALFORMED_WORD], 0);
    for (int c = 0; c < 4; c++) begin
      check_word(what, $sformatf("late_jobs of carrier %0d", c), last_payload[LATE_WORD + c], expected_late[c]);
      check_word(what, $sformatf("windows opened on carrier %0d", c), last_payload[WINDOWS_WORD + c],
                 expected_windows[c]);

      // bits 30 to 26 of the peak word are not in the specification
      peak = last_payload[PEAK_WORD + c] & 32'h83FF_FFFF;
      expected_peak = expected_found[c] ? {1'b1, 5'd0, 2'(expected_reference[c]), 24'(expected_lag[c])} : 32'd0;
      if (peak !== expected_peak || last_payload[METRIC_WORD + c] !== 32'(expected_metric[c])) begin
        key = $sformatf("peak %0d %h %h %h", c, peak, last_payload[METRIC_WORD + c], expected_peak);
        if (!reported.exists(key)) begin
          reported[key] = 1'b1;
          fail($sformatf("%s, status word %0d (peak of carrier %0d) %h with metric %0d: found %b, reference %0d, lag %0d; expected found %b, reference %0d, lag %0d, metric %0d",
                         what, PEAK_WORD + c, c, last_payload[PEAK_WORD + c], last_payload[METRIC_WORD + c],
                         peak[31], peak[25:24], peak[23:0], expected_found[c], expected_reference[c],
                         expected_lag[c], expected_metric[c]));
        end
      end
    end
  endfunction

  function automatic void check_rsrp(int c);
    int misses;
    longint sum;
    int count;
    misses = 0;
    for (int e = 0; e < 256; e++) begin
      sum = {last_payload[2 * e + 1][15:0], last_payload[2 * e]};
      count = last_payload[2 * e + 1][31:16];
      if (sum != expected_sum[e] || count != expected_count[e]) begin
        misses++;
        if (misses <= 4) begin
          fail($sformatf("RSRP of carrier %0d, cell %0d, index %0d: sum %0d, count %0d, expected sum %0d, count %0d",
                         c, e / 8, e % 8, sum, count, expected_sum[e], expected_count[e]));
        end
      end
    end
    if (misses > 4) begin
      fail($sformatf("RSRP of carrier %0d: %0d entries differ in all", c, misses));
    end
  endfunction

  // report requested now, checked when it arrives
  task automatic status_check(string what, int limit, output bit done);
    int target;
    request_report(KIND_STATUS, 0);
    target = reports_done + 1;
    wait_reports(target, limit, what, done);
    if (done) begin
      check_status(what);
    end
  endtask

  task automatic rsrp_check(int c, output bit done);
    int target;
    request_report(KIND_RSRP, c);
    target = reports_done + 1;
    wait_reports(target, RSRP_LIMIT, $sformatf("RSRP report of carrier %0d", c), done);
    if (done) begin
      check_rsrp(c);
    end
  endtask

  // samples

  function automatic void plan_idle(int count);
    slot_t slot;
    slot = '{default: '0};
    repeat (count) begin
      slots.push_back(slot);
    end
  endfunction

  function automatic void plan_sample(int c, int amplitude);
    slot_t slot;
    int n;
    n = written[c] % SAMPLE_LIMIT;
    sample_i[c][n] = random_range(-amplitude, amplitude);
    sample_q[c][n] = random_range(-amplitude, amplitude);
    slot = '{default: '0};
    slot.valid = 1'b1;
    slot.tag = 5'(SSB_TAG + c);
    slot.i = 16'(sample_i[c][n]);
    slot.q = 16'(sample_q[c][n]);
    slots.push_back(slot);
    written[c]++;
  endfunction

  function automatic void plan_stream(int c, int count, int spacing, int amplitude);
    repeat (count) begin
      plan_sample(c, amplitude);
      plan_idle(spacing - 1);
    end
  endfunction

  // reset, and a clear ahead of anything that reads a RAM

  function automatic void forget_state();
    inbound.delete();
    slots.delete();
    expected_kind.delete();
    expected_carrier.delete();
    receiving = 1'b0;
    words_left = 0;
    words_seen = 0;
    reports_since_reset = 0;
    reports_done = 0;
    previous_valid = 1'b0;
    previous_moved = 1'b0;
    expected_unknown = 0;
    for (int c = 0; c < 4; c++) begin
      written[c] = 0;
      scale_shift[c] = 0;
      cell_enable[c] = 0;
      expected_late[c] = 0;
      expected_found[c] = 1'b0;
      expected_reference[c] = 0;
      expected_lag[c] = 0;
      expected_metric[c] = 0;
      expected_windows[c] = 0;
    end
    forget_entries();
  endfunction

  task automatic start_block(output bit done);
    longint deadline;
    @(negedge clk_ref);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    msg_out_ready = 1'b0;
    msg_in_valid = 1'b0;
    $assertoff;
    released = 1'b0;
    trial_missed = 1'b0;
    forget_state();
    wait_cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    deadline = cycle + RELEASE_LIMIT;
    done = 1'b1;
    while (!released) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("no release within %0d cycles of rst_n rising", RELEASE_LIMIT));
        finish_run();
      end
    end
    inbound.push_back({OPCODE_CLEAR, 14'd0, CLEAR_ALL});
  endtask

  // stop of mask, the status report behind it, a row of fillers and the closing status report
  task automatic stop_and_close(logic [3:0] mask, output bit done);
    int target;
    case_name = "stop";
    inbound.push_back(mask_word(OPCODE_STOP, mask));
    request_report(KIND_STATUS, 0);
    target = reports_done + 1;
    repeat (FILLERS) begin
      inbound.push_back(FILLER_WORD);
    end
    request_report(KIND_STATUS, 0);
    wait_reports(target, STOP_LIMIT, "stop and the status report behind it", done);
    if (!done) begin
      return;
    end
    check_status("status behind the stop");
    case_name = "after the stop";
    expected_unknown += FILLERS;
    wait_reports(target + 1, REPORT_LIMIT, "status report behind the fillers", done);
    if (!done) begin
      return;
    end
    check_status("status behind the fillers");
    wait_cycles(4);
    if (msg_in_ready !== 1'b1 || inbound.size() != 0) begin
      fail($sformatf("inbound channel not free once every packet completed: %s", waiting_text()));
    end
  endtask

  initial begin
    $assertoff;
  end

  // round mark
  // A reference word lands in the table at one fixed cycle of the job round, and the write completes only
  // then, so the header of a status report requested behind it comes at a fixed distance from the rounds.
  // The bench takes its cycle as a mark to spread the trials over the round, and judges nothing by it.
  task automatic mark_round(output bit done);
    send_write(REFERENCE_BASE + 8 * MARK_CELL, '{reference_word[MARK_CELL][0]});
    status_check("status behind the round mark", REPORT_LIMIT, done);
    round_mark = header_cycle;
  endtask

  // wait until phase cycles past the mark, modulo the round
  task automatic wait_phase(int phase);
    wait_cycles(int'((round_mark + phase - cycle) % ROUND_CYCLES + 2 * ROUND_CYCLES) % ROUND_CYCLES);
  endtask

  // a trial with a miss is followed by one more, whose window shows what the miss left behind
  function automatic bit trial_close();
    bit earlier;
    earlier = trials_missed > 0;
    if (trial_missed) begin
      trials_missed++;
    end
    trial_missed = 1'b0;
    return earlier;
  endfunction

  // candidates run
  // Carrier 0's peak near the start of its window sends five candidate jobs on a span that is written at
  // about the time carrier 1's first PSS span is. The first trial is the input of the issue. Each later
  // trial opens a new window on each carrier, at the samples written so far, and starts the streams
  // CANDIDATE_STEP cycles later in the round, so that some trials stage the candidates ahead of carrier
  // 1's span in one round. Each window after a miss is a later window of a carrier that lost a span.

  task automatic candidates_run();
    bit done;
    int first;
    int second;
    int span;
    start_block(done);
    write_references(0, 5);
    write_references(MARK_CELL, 1);
    configure_carrier(0, 4096, 0, 16, 0, 0, 0, 32'h1F, 200, 0, 1);
    configure_carrier(1, 4096, 204, 16, 0, 0, 0, 32'h0, 0, 0, 0);
    inbound.push_back(mask_word(OPCODE_START, 4'h3));
    status_check("status after the start", SETUP_LIMIT, done);
    for (trial = 0; done && trial < CANDIDATE_TRIALS; trial++) begin
      case_name = "setup";

      // both counts stay at multiples of 4
      first = written[0];
      second = written[1] + 204;
      if (trial > 0) begin
        send_write(DRS_OFFSET, '{first});
        send_write(16 + DRS_OFFSET, '{second});
      end
      mark_round(done);
      if (!done) begin
        break;
      end

      // both streams, one sample of each every four cycles
      case_name = "streams";
      wait_phase(trial * CANDIDATE_STEP);
      repeat (460) begin
        plan_sample(0, 20);
        plan_idle(1);
        plan_sample(1, 20);
        plan_idle(1);
      end
      wait_slots();
      wait_cycles((trial == 0) ? IDLE_CYCLES : IDLE_CYCLES / 2);

      // first spans give the peaks, and carrier 0's candidates add to entries (e, 0)
      expected_windows[0]++;
      expected_windows[1]++;
      expect_peak(0, first);
      expect_peak(1, second);
      span = 4 * ((expected_lag[0] + 200 - 8) / 4);
      for (int e = 0; e < 5; e++) begin
        add_job(0, e, span, 0);
      end
      note($sformatf("windows at %0d and %0d, carrier 0 peak at lag %0d with candidates on span %0d, carrier 1 peak at lag %0d, reference %0d, metric %0d",
                     first, second, expected_lag[0], span, expected_lag[1], expected_reference[1],
                     expected_metric[1]));
      case_name = "peaks";
      status_check("status after the streams", REPORT_LIMIT, done);
      if (trial_close()) begin
        break;
      end
    end
    if (trial == CANDIDATE_TRIALS) begin
      trial--;
    end
    if (done) begin
      stop_and_close(4'h3, done);
    end
    if (done) begin
      case_name = "closing";
      rsrp_check(0, done);
    end
  endtask

  // sweep run
  // Carrier 3 is swept over 540 samples with four cells while carrier 1's window runs at one sample every
  // 10 cycles. The first trial is the input of the issue. Each later trial sweeps the same samples of
  // carrier 3 again and opens a new window on carrier 1. The trials step carrier 1's stream through the
  // round, and each phase is tried with the sweep sent at two distances from the stream, a round apart,
  // so that carrier 3's jobs fill five lanes of the round in which one of carrier 1's spans is written.

  task automatic sweep_run();
    bit done;
    int window;
    int origin;
    int spans;
    int slow;
    start_block(done);
    write_references(0, 4);
    write_references(MARK_CELL, 1);
    configure_carrier(3, 0, 0, 0, 0, 0, 0, 32'hF, 0, 0, 0);
    inbound.push_back(mask_word(OPCODE_START, 4'h8));
    status_check("status after carrier 3's start", SETUP_LIMIT, done);
    if (!done) begin
      return;
    end

    // carrier 3's samples, its stop and carrier 1's start
    case_name = "carrier 3";
    plan_stream(3, 540, 1, 20);
    wait_slots();
    inbound.push_back(mask_word(OPCODE_STOP, 4'h8));
    configure_carrier(1, 1228, 876, 62, 18, 4, 0, 32'h0, 0, 0, 0);
    inbound.push_back(mask_word(OPCODE_START, 4'h2));
    status_check("status after carrier 3's stop and carrier 1's start", REPORT_LIMIT, done);

    for (trial = 0; done && trial < SWEEP_TRIALS; trial++) begin
      case_name = "setup";
      window = 876;
      if (trial > 0) begin
        window = 4 * ((written[1] + 3) / 4) + 16;
        send_write(16 + DRS_OFFSET, '{window});
      end
      mark_round(done);
      if (!done) begin
        break;
      end

      // Carrier 1's samples come fast up to its window and then one every 10 cycles, up to those of the
      // window's second span, with the sweep sent inside the slow part.
      case_name = "sweep";
      wait_phase((trial / 2) * SWEEP_STEP);
      plan_stream(1, window - 16 - written[1], 1, 1000);
      slow = slots.size();
      plan_stream(1, window + 160 - written[1], 10, 1000);
      slots[slow + SWEEP_LEAD + (trial % 2) * ROUND_CYCLES].send = 1'b1;
      slots[slow + SWEEP_LEAD + (trial % 2) * ROUND_CYCLES].word = mask_word(OPCODE_SWEEP, 4'h8);
      wait_slots();
      wait_cycles(PEAK_WAIT);

      // spans from o = 4 * ceil(max(0, N - 512) / 4) while s + 143 <= N, each adding to entry (e, m mod 8)
      origin = 4 * ((written[3] - BUFFER_SAMPLES + 3) / 4);
      spans = 0;
      for (int s = origin; s + SPAN_SAMPLES <= written[3]; s += 16) begin
        for (int e = 0; e < 4; e++) begin
          add_job(3, e, s, spans % 8);
        end
        spans++;
      end
      expected_windows[1]++;
      expect_peak(1, window);
      note($sformatf("sweep of %0d spans from %0d, carrier 1 window at %0d with its peak at lag %0d, reference %0d, metric %0d",
                     spans, origin, window, expected_lag[1], expected_reference[1], expected_metric[1]));
      status_check("status behind the sweep", SWEEP_LIMIT, done);
      if (trial_close()) begin
        break;
      end
    end
    if (trial == SWEEP_TRIALS) begin
      trial--;
    end
    if (done) begin
      stop_and_close(4'h2, done);
    end
    if (done) begin
      case_name = "closing";
      rsrp_check(3, done);
    end
  endtask

  bit prepared = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "candidates";
    end
    $display("NOTE run %s, clk_ref period %0.4f ns", test_name, period_ns);
    make_pss_taps();
    if (!(test_name inside {"candidates", "sweep"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    prepared = 1'b1;
  end

  // runs
  // Each run is a process of its own, so that the simulator builds each into a routine of its own size.
  initial begin
    wait (prepared);
    if (test_name == "candidates") begin
      candidates_run();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "sweep") begin
      sweep_run();
      finish_run();
    end
  end

endmodule

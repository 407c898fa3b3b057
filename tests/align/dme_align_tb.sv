module dme_align_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dme_model::*;

  // must equal the default LANE_COUNT of dme_top, which the bench does not override
  localparam int LANE_COUNT = 6;

  localparam int CHECK_EXACT = 0;
  localparam int CHECK_NONE = 1;

  localparam int SCENE_SAMPLES = 8192;
  localparam real THROUGHPUT_GOAL = 15.8;

  // release at the 13th clk_ref edge that sees rst_n high, and msg_in_ready high from the next
  localparam int RELEASE_EDGE = 13;

  // An align moves samples from edge C - 7 on, which is A - 3 at the earliest, so the model takes each sample
  // five edges after the port, once every align that can move it has been seen.
  localparam int MODEL_LAG = 5;
  localparam int FLAG_LIMIT = 16;

  // sample levels: two big samples in one window reach the threshold, one does not, one huge sample does
  localparam longint unsigned THRESHOLD = 1500000;
  localparam int QUIET = 0;
  localparam int BIG = 1;
  localparam int HUGE = 2;
  localparam int QUIET_AMPLITUDE = 20;
  localparam int BIG_AMPLITUDE = 16000;

  // A huge sample in a dropped window stands this many cycles before the restart, so a window wrongly kept
  // is decided before the window that replaces it can end, not inside that window's flag latency.
  localparam int DROP_GUARD = 17;

  // windows of a planned stretch
  localparam int WINDOW_COMPLETE = 0;
  localparam int WINDOW_DROPPED = 1;
  localparam int WINDOW_OPEN = 2;
  localparam int DESIGN_FREE = -1;

  // offsets from the first new sample of the pairs that identify a window start shifted by +1, -1 and -2
  localparam int SHIFT_COUNT = 4;
  localparam int WINDOWS_WATCHED = 10;

  // a report the block must send, with what it sent
  class expectation;
    dme_report report;
    int mode;
    longint request_cycle;
    longint header_cycle;
    longint done_cycle;
    logic [31:0] received[$];
    bit done;

    function new(dme_report report, int mode, longint request_cycle);
      this.report = report;
      this.mode = mode;
      this.request_cycle = request_cycle;
      header_cycle = -1;
      done_cycle = -1;
      done = 0;
    endfunction
  endclass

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
  dme_block model;
  string test_name = "";
  string case_name = "setup";
  int unsigned random_state = 32'h2468_ACE1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 100000;
  real period_ns = 0.9042;

  // reset tracking
  bit in_reset = 1'b1;
  bit ready_low_seen = 1'b0;
  bit accepting = 1'b0;
  longint fall_cycle = 0;
  longint release_cycle = -1;
  bit rst_n_seen = 1'b0;
  int high_edges = 0;

  // sample port
  typedef struct packed {
    logic valid;
    logic [4:0] tag;
    logic [15:0] i;
    logic [15:0] q;
  } sample_t;

  typedef struct {
    longint at_edge;
    sample_t sample;
  } taken_t;

  sample_t sample_queue[$];
  sample_t sample_at[longint];
  longint samples_taken = 0;
  bit held_valid = 1'b0;
  sample_t held_sample;

  // samples and restarts waiting for the model
  taken_t taken_queue[$];
  longint restart_boundary[$];
  logic [15:0] restart_mask[$];
  longint model_through = 0;
  longint align_moved[$];
  longint aligns_moved = 0;

  // window ends the model has decided
  longint end_edge[$];
  int end_subband[$];
  bit end_decision[$];

  // inbound channel
  logic [31:0] inbound_word[$];
  int inbound_mode[$];
  int inbound_mark[$];
  bit inbound_timed[$];
  bit inbound_holding = 1'b0;
  logic [31:0] timed_word[longint];
  int timed_mode[longint];
  int timed_mark[longint];
  longint words_moved = 0;
  longint mark_cycle[int];
  expectation mark_expectation[int];
  int next_mark = 1;

  // outbound channel
  expectation expected[$];
  expectation current;
  int out_ready_mode = 0;
  bit out_previous_valid = 1'b0;
  bit out_previous_moved = 1'b0;
  logic [31:0] out_previous_data = '0;
  longint reports_checked = 0;
  longint last_word_cycle = 0;
  longint out_stall_cycles = 0;

  // flag checks, judged once the model has taken every sample before the observation
  longint observed_cycle[$];
  logic [15:0] observed_flag[$];
  bit flag_pending[16];
  bit flag_value[16];
  longint flag_end[16];
  logic [15:0] flag_previous = '0;
  longint windows_checked = 0;
  longint flag_latency_max = -1;
  bit record_flags = 1'b0;
  logic [15:0] flag_history[longint];

  // planned stretch: slot k is the cycle whose sample is taken at edge stretch_first + k
  longint stretch_first = 0;
  int stretch_tag[$];
  int stretch_level[$];
  logic [15:0] stretch_i[$];
  logic [15:0] stretch_q[$];
  int stretch_boundary[$];
  logic [15:0] stretch_mask[$];
  int stretch_pause[$];
  int stretch_pause_subband[$];
  longint unsigned plan_threshold[SUBBAND_COUNT];

  // windows of the stretch, by subband; a first slot of -1 is a window begun before the stretch
  int subband_slots[SUBBAND_COUNT][$];
  int window_first[SUBBAND_COUNT][$];
  int window_last[SUBBAND_COUNT][$];
  int window_kind[SUBBAND_COUNT][$];
  bit window_by_align[SUBBAND_COUNT][$];
  int window_drop[SUBBAND_COUNT][$];
  bit window_before_restart[SUBBAND_COUNT][$];
  bit window_treated[SUBBAND_COUNT][$];
  int window_design[SUBBAND_COUNT][$];
  int sensitive_windows = 0;

  // planned SSB samples and subband levels of the workload
  shortint scene_i[CARRIER_COUNT][SCENE_SAMPLES];
  shortint scene_q[CARRIER_COUNT][SCENE_SAMPLES];
  int scene_fed[CARRIER_COUNT];
  int plan_level[SUBBAND_COUNT][$];
  int plan_default[SUBBAND_COUNT];
  longint subband_pushed[SUBBAND_COUNT];
  reference_t cell_reference[CELL_COUNT];
  bit align_traffic_on = 1'b0;
  int aligns_sent = 0;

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

  always @(posedge clk_ref) begin
    cycle <= cycle + 1;
  end

  // clk_ref edges that see rst_n high
  // Every driver changes rst_n away from rising edges, so this read does not race them.
  always @(posedge clk_ref) begin
    if (rst_n) begin
      high_edges++;
    end else begin
      high_edges = 0;
    end
  end

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR cycle %0d, case %s: %s", cycle, case_name, text);
    end
  endfunction

  function automatic void check_value(string what, longint seen, longint expected_value);
    if (seen != expected_value) begin
      fail($sformatf("%s: seen %0d, expected %0d", what, seen, expected_value));
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d, case %s: %s", cycle, case_name, text);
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

  function automatic int clamp16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic reference_t random_reference();
    reference_t r;
    for (int k = 0; k < 4; k++) begin
      r.a[32 * k +: 32] = random32();
      r.b[32 * k +: 32] = random32();
    end
    return r;
  endfunction

  // edge numbers of the interface specification, Align: edge 0 ends the first cycle with msg_in_ready high

  function automatic longint edge_number(longint at_edge);
    return at_edge - release_cycle;
  endfunction

  function automatic longint restart_edge(longint moved);
    return moved + ((edge_number(moved) % 2 != 0) ? 5 : 4);
  endfunction

  // model, fed behind the port

  function automatic void apply_restarts(longint at_edge);
    while (restart_boundary.size() > 0 && restart_boundary[0] <= at_edge) begin
      model.align_windows(restart_mask[0]);
      void'(restart_boundary.pop_front());
      void'(restart_mask.pop_front());
    end
  endfunction

  function automatic void advance_model(longint through);
    while (taken_queue.size() > 0 && taken_queue[0].at_edge <= through) begin
      taken_t t;
      bit window_end;
      bit decision;
      t = taken_queue.pop_front();
      apply_restarts(t.at_edge);
      model.take_sample(t.sample.tag, shortint'(t.sample.i), shortint'(t.sample.q), window_end, decision);
      if (t.sample.tag < 16 && window_end) begin
        int s;
        s = int'(t.sample.tag);
        if (flag_pending[s]) begin
          fail($sformatf("subband %0d ended a window at edge %0d with the last one still unchecked", s,
                         edge_number(t.at_edge)));
        end
        flag_pending[s] = 1'b1;
        flag_value[s] = decision;
        flag_end[s] = t.at_edge;
        end_edge.push_back(t.at_edge);
        end_subband.push_back(s);
        end_decision.push_back(decision);
      end
    end
    apply_restarts(through);
    model_through = through;
  endfunction

  // one observation of ed_flag, seen at the falling edge after edge at - 1
  function automatic void check_flags(longint at, logic [15:0] flags);
    for (int s = 0; s < 16; s++) begin
      logic seen;
      seen = flags[s];
      if (flag_pending[s]) begin
        if (seen === flag_value[s]) begin
          flag_pending[s] = 1'b0;
          windows_checked++;
          if (seen !== flag_previous[s] && at - 1 - flag_end[s] > flag_latency_max) begin
            flag_latency_max = at - 1 - flag_end[s];
          end
        end else if (seen !== flag_previous[s]) begin
          fail($sformatf("ed_flag[%0d] changed to %b, but its window ending at edge %0d decided %b", s, seen,
                         edge_number(flag_end[s]), flag_value[s]));
        end else if (at - 1 - flag_end[s] >= FLAG_LIMIT) begin
          fail($sformatf("ed_flag[%0d] still %b 16 cycles after its window ended at edge %0d (decision %b)", s,
                         seen, edge_number(flag_end[s]), flag_value[s]));
          flag_pending[s] = 1'b0;
        end
      end else if (seen !== flag_previous[s]) begin
        fail($sformatf("ed_flag[%0d] changed to %b at edge %0d with no window end", s, seen, edge_number(at - 1)));
      end
      flag_previous[s] = seen;
    end
  endfunction

  // port process: every input changes and every output is read at the falling edge

  function automatic void forget_pending();
    sample_queue.delete();
    sample_at.delete();
    taken_queue.delete();
    restart_boundary.delete();
    restart_mask.delete();
    observed_cycle.delete();
    observed_flag.delete();
    inbound_word.delete();
    inbound_mode.delete();
    inbound_mark.delete();
    inbound_timed.delete();
    inbound_holding = 1'b0;
    timed_word.delete();
    timed_mode.delete();
    timed_mark.delete();
    expected.delete();
    current = null;
    for (int s = 0; s < 16; s++) begin
      flag_pending[s] = 1'b0;
    end
  endfunction

  function automatic void track_reset();
    if (!rst_n) begin
      if (!in_reset || !rst_n_seen) begin
        $assertoff;
        in_reset = 1'b1;
        fall_cycle = cycle;
        ready_low_seen = 1'b0;
        forget_pending();
      end
      rst_n_seen = 1'b1;
      if (msg_in_ready === 1'b0) begin
        ready_low_seen = 1'b1;
      end
      return;
    end
    rst_n_seen = 1'b0;
    if (!in_reset) begin
      return;
    end
    if (msg_in_ready === 1'b0) begin
      ready_low_seen = 1'b1;
    end else if (msg_in_ready === 1'b1 && ready_low_seen) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      if (high_edges != RELEASE_EDGE + 1) begin
        fail($sformatf("msg_in_ready rose at clk_ref edge %0d with rst_n high, so the release was edge %0d, not %0d",
                       high_edges, high_edges - 1, RELEASE_EDGE));
      end
      $asserton;
      model.reset();
      model_through = release_cycle - 2;

      // the block takes samples from the cycle before msg_in_ready rises, edge -1
      if (held_valid) begin
        taken_t t;
        t.at_edge = release_cycle - 1;
        t.sample = held_sample;
        taken_queue.push_back(t);
        samples_taken++;
        if (sample_queue.size() > 0) begin
          void'(sample_queue.pop_front());
        end
      end
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        subband_pushed[s] = 0;
      end
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        scene_fed[c] = 0;
      end
      flag_previous = '0;
      out_previous_valid = 1'b0;
      out_previous_moved = 1'b0;
    end
  endfunction

  function automatic void check_outputs();
    if (cycle > 2 && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
    if (in_reset) begin
      if (cycle >= fall_cycle + 17) begin
        if (msg_in_ready !== 1'b0 || msg_out_valid !== 1'b0 || ed_flag !== 16'h0000) begin
          fail($sformatf("in reset since cycle %0d: msg_in_ready %b msg_out_valid %b ed_flag %h",
                         fall_cycle, msg_in_ready, msg_out_valid, ed_flag));
        end
      end
      return;
    end
    if ($isunknown(msg_in_ready) || $isunknown(msg_out_valid) || $isunknown(ed_flag)) begin
      fail($sformatf("unknown control output: msg_in_ready %b msg_out_valid %b ed_flag %b",
                     msg_in_ready, msg_out_valid, ed_flag));
    end
    if (msg_out_valid === 1'b1 && $isunknown(msg_out_data)) begin
      fail($sformatf("unknown outbound data %h", msg_out_data));
    end
    observed_cycle.push_back(cycle);
    observed_flag.push_back(ed_flag);
    if (record_flags) begin
      flag_history[cycle] = ed_flag;
    end
  endfunction

  function automatic void drive_samples();
    sample_t s;
    bit present;
    present = 1'b0;
    if (!in_reset && sample_at.exists(cycle)) begin
      s = sample_at[cycle];
      sample_at.delete(cycle);
      present = 1'b1;
      if (sample_queue.size() > 0) begin
        fail("a planned sample meets the sample queue");
      end
    end else if (sample_queue.size() > 0) begin
      s = sample_queue[0];
      present = 1'b1;
      if (!in_reset) begin
        void'(sample_queue.pop_front());
      end
    end
    if (present) begin
      smp_valid = s.valid;
      smp_tag = s.tag;
      smp_i = s.i;
      smp_q = s.q;
    end else begin
      smp_valid = 1'b0;
      smp_tag = 5'(random32());
      smp_i = 16'(random32());
      smp_q = 16'(random32());
    end
  endfunction

  function automatic void drive_inbound();
    // a timed word goes to the port at its own edge
    if (!in_reset && timed_word.exists(cycle)) begin
      if (inbound_word.size() > 0) begin
        fail($sformatf("timed word %h meets %0d queued words", timed_word[cycle], inbound_word.size()));
      end
      inbound_word.push_front(timed_word[cycle]);
      inbound_mode.push_front(timed_mode[cycle]);
      inbound_mark.push_front(timed_mark[cycle]);
      inbound_timed.push_front(1'b1);
      timed_word.delete(cycle);
      timed_mode.delete(cycle);
      timed_mark.delete(cycle);
    end
    if (inbound_word.size() == 0) begin
      msg_in_valid = 1'b0;
      msg_in_data = random32();
      return;
    end
    msg_in_valid = 1'b1;
    msg_in_data = inbound_word[0];
    if (!in_reset && msg_in_ready === 1'b1) begin
      logic [31:0] word;
      int mode;
      int mark;
      dme_report report;
      word = inbound_word.pop_front();
      mode = inbound_mode.pop_front();
      mark = inbound_mark.pop_front();
      void'(inbound_timed.pop_front());
      words_moved++;
      inbound_holding = 1'b0;
      if (mark != 0) begin
        mark_cycle[mark] = cycle;
      end

      // an align header restarts its subbands at C - 7, which the model reaches MODEL_LAG edges later
      if (!model.in_payload && word[31:24] == 8'h08) begin
        restart_boundary.push_back(restart_edge(cycle) - 7);
        restart_mask.push_back(word[15:0]);
        align_moved.push_back(cycle);
        aligns_moved++;
      end
      report = model.parse_word(word);
      if (report != null) begin
        expectation x;
        x = new(report, mode, cycle);
        expected.push_back(x);
        if (mark != 0) begin
          mark_expectation[mark] = x;
        end
      end
    end else begin
      inbound_holding = 1'b1;
      if (!in_reset && inbound_timed[0]) begin
        fail($sformatf("timed word %h not taken at edge %0d: msg_in_ready low", inbound_word[0],
                       edge_number(cycle)));
        inbound_timed[0] = 1'b0;
      end
    end
  endfunction

  function automatic bit out_ready_level();
    case (out_ready_mode)
      0: return 1'b1;
      1: return random_range(0, 1) == 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void receive_outbound();
    bit level;
    bit moved;
    level = out_ready_level();
    msg_out_ready = level;
    moved = level && msg_out_valid === 1'b1;
    if (!in_reset) begin
      if (out_previous_valid && !out_previous_moved
          && (msg_out_valid !== 1'b1 || msg_out_data !== out_previous_data)) begin
        fail($sformatf("outbound word %h withdrawn or changed before it moved", out_previous_data));
      end
      if (msg_out_valid === 1'b1 && !level) begin
        out_stall_cycles++;
      end
      if (moved) begin
        accept_word(msg_out_data);
      end
    end
    out_previous_valid = msg_out_valid === 1'b1;
    out_previous_moved = moved;
    out_previous_data = msg_out_data;
  endfunction

  always @(negedge clk_ref) begin
    track_reset();
    check_outputs();
    drive_samples();
    drive_inbound();
    receive_outbound();
    accepting = !in_reset;
    if (!in_reset) begin
      advance_model(cycle - MODEL_LAG);
      while (observed_cycle.size() > 0 && observed_cycle[0] <= model_through + 1) begin
        check_flags(observed_cycle.pop_front(), observed_flag.pop_front());
      end
    end
    if (cycle > watchdog_limit) begin
      $display("ERROR watchdog: run %s passed cycle %0d in case %s, with %0d inbound words, %0d reports and %0d samples waiting",
               test_name, watchdog_limit, case_name, inbound_word.size(), expected.size() + (current != null),
               sample_queue.size() + sample_at.size());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // samples taken at the rising edge wait for the model
  always @(posedge clk_ref) begin
    held_valid = !accepting && smp_valid === 1'b1;
    held_sample = {smp_valid, smp_tag, smp_i, smp_q};
    if (accepting && smp_valid === 1'b1) begin
      taken_t t;
      t.at_edge = cycle;
      t.sample = {smp_valid, smp_tag, smp_i, smp_q};
      taken_queue.push_back(t);
      samples_taken++;
    end
  end

  // reports

  function automatic void accept_word(logic [31:0] word);
    if (current == null) begin
      if (expected.size() == 0) begin
        fail($sformatf("outbound word %h with no report requested", word));
        return;
      end
      current = expected.pop_front();
      current.header_cycle = cycle;
      if (word !== current.report.words[0]) begin
        fail($sformatf("report header %h, expected %h", word, current.report.words[0]));
      end
    end
    current.received.push_back(word);
    last_word_cycle = cycle;
    if (current.received.size() == current.report.length()) begin
      current.done_cycle = cycle;
      current.done = 1'b1;
      check_report(current);
      reports_checked++;
      current = null;
    end
  endfunction

  function automatic string report_name(dme_report report);
    return $sformatf("report kind %0d carrier %0d", report.kind, report.carrier);
  endfunction

  function automatic void check_report(expectation x);
    dme_report report;
    int mismatches;
    report = x.report;
    mismatches = 0;
    if (x.mode == CHECK_NONE) begin
      return;
    end
    for (int k = 1; k < report.length(); k++) begin
      if (report.known[k] && x.received[k] !== report.words[k]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s word %0d: seen %h, expected %h", report_name(report), k - 1, x.received[k],
                         report.words[k]));
        end
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d words differ in all", report_name(report), mismatches));
    end
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_ref);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge clk_ref);
    end
  endtask

  task automatic wait_inbound(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (inbound_word.size() > 0) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("%0d inbound words not taken after %0d cycles", inbound_word.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_reports(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (expected.size() > 0 || current != null) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("%0d reports not complete after %0d cycles", expected.size() + (current != null), limit));
        if (current != null) begin
          fail($sformatf("%s requested in cycle %0d: %0d of %0d words, the last in cycle %0d",
                         report_name(current.report), current.request_cycle, current.received.size(),
                         current.report.length(), last_word_cycle));
        end else begin
          fail($sformatf("%s requested in cycle %0d: no header", report_name(expected[0].report),
                         expected[0].request_cycle));
        end
        finish_run();
      end
    end
  endtask

  task automatic wait_samples(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (sample_queue.size() > 0 || sample_at.size() > 0) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail("samples not sent in time");
        finish_run();
      end
    end
    @(negedge clk_ref);
  endtask

  task automatic settle(int limit = 60000);
    wait_inbound(limit);
    wait_reports(limit);
  endtask

  // packets

  task automatic send(logic [31:0] word, int mode = CHECK_EXACT, int mark = 0);
    inbound_word.push_back(word);
    inbound_mode.push_back(mode);
    inbound_mark.push_back(mark);
    inbound_timed.push_back(1'b0);
  endtask

  task automatic send_write(int address, logic [31:0] data[$]);
    int first;
    first = 0;
    while (first < data.size()) begin
      int count;
      count = data.size() - first;
      if (count > 255) begin
        count = 255;
      end
      send({8'h01, 8'(count), 16'(address + first)});
      for (int k = 0; k < count; k++) begin
        send(data[first + k]);
      end
      first += count;
    end
  endtask

  task automatic write_register(int address, logic [31:0] value);
    logic [31:0] data[$];
    data.push_back(value);
    send_write(address, data);
  endtask

  task automatic send_clear(logic [9:0] select);
    send({8'h04, 14'h0, select});
  endtask

  task automatic send_sweep(logic [3:0] mask, int mark = 0);
    send({8'h05, 20'h0, mask}, CHECK_EXACT, mark);
  endtask

  task automatic request_report(int kind, int carrier, int mode = CHECK_EXACT, int mark = 0);
    send({8'h06, 8'h00, 8'(kind), 6'h0, 2'(carrier)}, mode, mark);
  endtask

  task automatic sync(int mode = CHECK_EXACT);
    request_report(KIND_STATUS, 0, mode);
    settle();
  endtask

  function automatic logic [31:0] align_word(logic [15:0] mask);
    return {8'h08, 8'h00, mask};
  endfunction

  function automatic logic [31:0] report_word(int kind, int carrier);
    return {8'h06, 8'h00, 8'(kind), 6'h0, 2'(carrier)};
  endfunction

  task automatic configure_carrier(int c, int period, int offset, int duration, int jitter, int shift,
                                   int threshold, logic [31:0] enable, int sss_offset, int spacing, int count);
    logic [31:0] data[$];
    data.push_back(period);
    data.push_back(offset);
    data.push_back(duration);
    data.push_back(jitter);
    data.push_back(shift);
    data.push_back(threshold);
    data.push_back(enable);
    data.push_back(sss_offset);
    data.push_back(spacing);
    data.push_back(count);
    send_write(16 * c, data);
  endtask

  task automatic write_references(int first, int count);
    logic [31:0] data[$];
    for (int e = first; e < first + count; e++) begin
      for (int w = 0; w < 8; w++) begin
        data.push_back(reference_word(cell_reference[e], w));
      end
    end
    send_write(16'h1000 + 8 * first, data);
  endtask

  task automatic write_subband_settings(int rssi_base, int rssi_step, logic [31:0] threshold);
    logic [31:0] windows[$];
    logic [31:0] thresholds[$];
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      windows.push_back(rssi_base + rssi_step * s);
      thresholds.push_back(threshold);
      plan_threshold[s] = threshold;
    end
    send_write(16'h0100, windows);
    send_write(16'h0110, thresholds);
  endtask

  // sweep timed from its header to the header of the report behind it
  task automatic timed_sweep(logic [3:0] mask, int report_carrier, output longint cycles);
    int sweep_mark;
    int report_mark;
    sweep_mark = next_mark++;
    report_mark = next_mark++;
    send_sweep(mask, sweep_mark);
    request_report(KIND_RSRP, report_carrier, CHECK_EXACT, report_mark);
    settle(200000);
    cycles = mark_expectation[report_mark].header_cycle - mark_cycle[sweep_mark];
  endtask

  function automatic real taps_per_lane_cycle(longint jobs, longint cycles);
    return real'(jobs) * TAP_COUNT * LAG_COUNT / (real'(LANE_COUNT) * real'(cycles));
  endfunction

  // samples of the workload

  task automatic push_sample(int tag, int sample_i, int sample_q);
    sample_t s;
    s.valid = 1'b1;
    s.tag = 5'(tag);
    s.i = 16'(clamp16(sample_i));
    s.q = 16'(clamp16(sample_q));
    sample_queue.push_back(s);
  endtask

  task automatic push_idle(int count);
    for (int k = 0; k < count; k++) begin
      sample_t s;
      s.valid = 1'b0;
      s.tag = 5'(random32());
      s.i = 16'(random32());
      s.q = 16'(random32());
      sample_queue.push_back(s);
    end
  endtask

  function automatic void scene_noise(int c, int first, int count, int amplitude);
    for (int n = first; n < first + count; n++) begin
      scene_i[c][n] = shortint'(random_range(-amplitude, amplitude));
      scene_q[c][n] = shortint'(random_range(-amplitude, amplitude));
    end
  endfunction

  function automatic void scene_plant(int c, int position, reference_t r, int amplitude);
    for (int k = 0; k < TAP_COUNT; k++) begin
      scene_i[c][position + k] = shortint'(clamp16(scene_i[c][position + k] + amplitude * tap_real(r, k)));
      scene_q[c][position + k] = shortint'(clamp16(scene_q[c][position + k] + amplitude * tap_imag(r, k)));
    end
  endfunction

  // carriers in the mask take bursts of one to four samples in random order
  task automatic feed_ssb_bursts(logic [3:0] mask, int count);
    int left[CARRIER_COUNT];
    int total;
    total = 0;
    for (int c = 0; c < CARRIER_COUNT; c++) begin
      left[c] = mask[c] ? count : 0;
      total += left[c];
    end
    while (total > 0) begin
      int c;
      int burst;
      c = random_range(0, CARRIER_COUNT - 1);
      while (left[c] == 0) begin
        c = (c + 1) % CARRIER_COUNT;
      end
      burst = random_range(1, 4);
      if (burst > left[c]) begin
        burst = left[c];
      end
      for (int k = 0; k < burst; k++) begin
        push_sample(16 + c, scene_i[c][scene_fed[c]], scene_q[c][scene_fed[c]]);
        scene_fed[c]++;
      end
      left[c] -= burst;
      total -= burst;
      if (random_range(0, 3) == 0) begin
        push_idle(1);
      end
    end
  endtask

  task automatic fill_carriers(logic [3:0] mask, int count, int amplitude);
    for (int c = 0; c < CARRIER_COUNT; c++) begin
      if (mask[c]) begin
        scene_noise(c, scene_fed[c], count, amplitude);
        for (int k = 0; k < 3; k++) begin
          int e;
          e = (7 * c + 11 * k + 3) % CELL_COUNT;
          scene_plant(c, scene_fed[c] + 40 + 150 * k, cell_reference[e], amplitude / 4);
        end
      end
    end
    feed_ssb_bursts(mask, count);
    wait_samples(20 * count + 1000);
  endtask

  function automatic void subband_sample(int s, output int sample_i, output int sample_q);
    int window;
    int level;
    window = int'(subband_pushed[s] / ED_WINDOW);
    level = (window < plan_level[s].size()) ? plan_level[s][window] : plan_default[s];
    sample_i = random_range(-level, level);
    sample_q = random_range(-level, level);
    subband_pushed[s]++;
  endfunction

  function automatic void plan_random(int s, int first_window, int count, int high, int low);
    while (plan_level[s].size() < first_window + count) begin
      plan_level[s].push_back(plan_default[s]);
    end
    for (int w = 0; w < count; w++) begin
      plan_level[s][first_window + w] = random_range(0, 1) ? high : low;
    end
  endfunction

  // nominal rates: 16 subband samples in every 36 cycles
  task automatic feed_nominal(int slots);
    for (int slot = 0; slot < slots; slot++) begin
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        int sample_i;
        int sample_q;
        subband_sample(s, sample_i, sample_q);
        push_sample(s, sample_i, sample_q);
      end
      push_idle(20);
    end
  endtask

  // reset

  task automatic apply_reset(int low_cycles);
    @(negedge clk_ref);
    rst_n = 1'b0;
    #(period_ns * low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_release();
    longint deadline;
    deadline = cycle + 200;
    while (in_reset) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail("no release within 200 cycles of rst_n rising");
        finish_run();
      end
    end
  endtask

  task automatic reset_block(int low_cycles = 8);
    apply_reset(low_cycles);
    wait_release();
  endtask

  // planned stretches

  function automatic void new_stretch(longint first, int length);
    stretch_first = first;
    stretch_tag.delete();
    stretch_level.delete();
    stretch_i.delete();
    stretch_q.delete();
    stretch_boundary.delete();
    stretch_mask.delete();
    stretch_pause.delete();
    stretch_pause_subband.delete();
    for (int k = 0; k < length; k++) begin
      stretch_tag.push_back(-1);
      stretch_level.push_back(QUIET);
    end
  endfunction

  function automatic void fill_dense(int s, int from, int to);
    for (int k = from; k < to && k < stretch_tag.size(); k++) begin
      stretch_tag[k] = s;
    end
  endfunction

  function automatic void fill_every(int s, int from, int to, int step);
    for (int k = from; k < to && k < stretch_tag.size(); k += step) begin
      stretch_tag[k] = s;
    end
  endfunction

  function automatic void fill_rotation(int subbands[$], int from, int to);
    for (int k = from; k < to && k < stretch_tag.size(); k++) begin
      stretch_tag[k] = subbands[(k - from) % subbands.size()];
    end
  endfunction

  // no samples of a subband around a register write, so it lands between two of them
  function automatic void pause_subband(int s, int slot, int length);
    for (int k = slot - 2; k < slot + length && k < stretch_tag.size(); k++) begin
      if (k >= 0 && stretch_tag[k] == s) begin
        stretch_tag[k] = -1;
      end
    end
    stretch_pause.push_back(slot);
    stretch_pause_subband.push_back(s);
  endfunction

  function automatic void plan_word(longint at_edge, logic [31:0] word, int mode = CHECK_EXACT, int mark = 0);
    if (timed_word.exists(at_edge)) begin
      fail($sformatf("two timed words at edge %0d", edge_number(at_edge)));
    end
    timed_word[at_edge] = word;
    timed_mode[at_edge] = mode;
    timed_mark[at_edge] = mark;
  endfunction

  // an align at an edge of the stretch, planned in order of edges
  function automatic void plan_align(longint at_edge, logic [15:0] mask);
    plan_word(at_edge, align_word(mask));
    stretch_boundary.push_back(int'(restart_edge(at_edge) - 7 - stretch_first));
    stretch_mask.push_back(mask);
  endfunction

  // an align that moves at edge number moved after a reset, for a stretch whose slot 0 is edge -1
  function automatic void plan_boundary_after_reset(int moved, logic [15:0] mask);
    int restart;
    restart = moved + ((moved % 2 != 0) ? 5 : 4);
    stretch_boundary.push_back(restart - 7 + 1);
    stretch_mask.push_back(mask);
  endfunction

  // the first edge from where an align at the given phase puts position at edge C + offset, or -1
  function automatic longint find_align(longint from, int count, int phase, int modulus, int offset,
                                        int position);
    for (longint moved = from; moved < from + 8 * ED_WINDOW; moved++) begin
      longint at_edge;
      at_edge = restart_edge(moved) + offset;
      if (edge_number(moved) % modulus == phase && (count + (at_edge - stretch_first)) % ED_WINDOW == position) begin
        return moved;
      end
    end
    return -1;
  endfunction

  // A new stretch of one subband in every cycle, started up to three cycles later where the position is out
  // of reach: C is even, and at a phase of clk_div4 it is fixed modulo 4.
  function automatic longint dense_align(int s, int lead, int phase, int modulus, int offset, int position);
    longint moved;
    for (int delay = 30; delay < 34; delay++) begin
      new_stretch(cycle + delay, 0);
      moved = find_align(stretch_first + lead, model.ed_samples[s], phase, modulus, offset, position);
      if (moved >= 0) begin
        return moved;
      end
    end
    fail($sformatf("plan: no align edge puts subband %0d at position %0d", s, position));
    return stretch_first + lead;
  endfunction

  function automatic void add_window(int s, int first, int last, int kind, bit by_align, int drop);
    window_first[s].push_back(first);
    window_last[s].push_back(last);
    window_kind[s].push_back(kind);
    window_by_align[s].push_back(by_align);
    window_drop[s].push_back(drop);
    window_before_restart[s].push_back(1'b0);
    window_treated[s].push_back(1'b0);
    window_design[s].push_back(DESIGN_FREE);
  endfunction

  // windows of each subband over the stretch, as the interface specification, Align, places them
  function automatic void analyze_stretch(bit fresh);
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      int count;
      int first;
      bit by_align;
      int next;
      int size;
      subband_slots[s].delete();
      window_first[s].delete();
      window_last[s].delete();
      window_kind[s].delete();
      window_by_align[s].delete();
      window_drop[s].delete();
      window_before_restart[s].delete();
      window_treated[s].delete();
      window_design[s].delete();
      for (int k = 0; k < stretch_tag.size(); k++) begin
        if (stretch_tag[k] == s) begin
          subband_slots[s].push_back(k);
        end
      end
      size = subband_slots[s].size();
      count = fresh ? 0 : model.ed_samples[s];
      first = -1;
      by_align = 1'b0;
      next = 0;
      for (int n = 0; n <= size; n++) begin
        int k;
        k = (n < size) ? subband_slots[s][n] : stretch_tag.size() + 1000000;
        while (next < stretch_boundary.size() && stretch_boundary[next] <= k) begin
          if (stretch_mask[next][s]) begin
            if (count > 0) begin
              add_window(s, first, (n > 0) ? subband_slots[s][n - 1] : -1, WINDOW_DROPPED, by_align,
                         stretch_boundary[next]);
            end else if (!by_align && n > 0 && n < size && window_last[s].size() > 0
                         && window_kind[s][$] == WINDOW_COMPLETE && window_last[s][$] == subband_slots[s][n - 1]) begin
              window_before_restart[s][$] = 1'b1;
            end
            count = 0;
            first = -1;
            by_align = 1'b1;
          end
          next++;
        end
        if (n == size) begin
          break;
        end
        if (count == 0) begin
          first = k;
        end
        count++;
        if (count == ED_WINDOW) begin
          add_window(s, first, k, WINDOW_COMPLETE, by_align, -1);
          count = 0;
          first = -1;
          by_align = 1'b0;
        end
      end
      if (count > 0) begin
        add_window(s, first, (size > 0) ? subband_slots[s][size - 1] : -1, WINDOW_OPEN, by_align, -1);
      end
    end
  endfunction

  function automatic int window_of(int s, int slot);
    for (int w = 0; w < window_last[s].size(); w++) begin
      if ((window_first[s][w] < 0 || window_first[s][w] <= slot) && slot <= window_last[s][w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  // two big samples on either side of a boundary, in one window that the boundary must not cut
  function automatic void pair_across(int s, int boundary);
    int n;
    int w;
    n = 0;
    while (n < subband_slots[s].size() && subband_slots[s][n] < boundary) begin
      n++;
    end
    if (n == 0 || n == subband_slots[s].size()) begin
      return;
    end
    w = window_of(s, subband_slots[s][n - 1]);
    if (w < 0 || w != window_of(s, subband_slots[s][n]) || window_kind[s][w] != WINDOW_COMPLETE
        || window_treated[s][w]) begin
      return;
    end
    stretch_level[subband_slots[s][n - 1]] = BIG;
    stretch_level[subband_slots[s][n]] = BIG;
    window_treated[s][w] = 1'b1;
    window_design[s][w] = 1;
  endfunction

  // levels that make each restart seen at ed_flag
  function automatic void design_levels();
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      // a window ending just before a restart is decided, and the new one is cut exactly between huge samples
      for (int w = 0; w < window_before_restart[s].size(); w++) begin
        if (window_before_restart[s][w] && !window_treated[s][w]) begin
          stretch_level[window_last[s][w]] = HUGE;
          window_treated[s][w] = 1'b1;
          window_design[s][w] = 1;
          if (w + 1 < window_kind[s].size() && window_kind[s][w + 1] == WINDOW_COMPLETE) begin
            window_treated[s][w + 1] = 1'b1;
            window_design[s][w + 1] = 0;
            if (w + 2 < window_kind[s].size() && window_kind[s][w + 2] == WINDOW_COMPLETE
                && !window_by_align[s][w + 2]) begin
              stretch_level[window_first[s][w + 2]] = HUGE;
              window_treated[s][w + 2] = 1'b1;
              window_design[s][w + 2] = 1;
            end
          end
        end
      end

      // the first new window holds big samples at its two ends
      for (int w = 0; w < window_kind[s].size(); w++) begin
        if (window_kind[s][w] == WINDOW_COMPLETE && window_by_align[s][w] && !window_treated[s][w]) begin
          stretch_level[window_first[s][w]] = BIG;
          stretch_level[window_last[s][w]] = BIG;
          window_treated[s][w] = 1'b1;
          window_design[s][w] = 1;
        end
      end

      // a dropped window holds a huge sample, which a decision would show
      for (int w = 0; w < window_kind[s].size(); w++) begin
        if (window_kind[s][w] == WINDOW_DROPPED && subband_slots[s].size() > 0) begin
          int slot;
          slot = (window_first[s][w] >= 0) ? window_first[s][w] : subband_slots[s][0];
          if (slot <= window_last[s][w] && window_drop[s][w] - slot >= DROP_GUARD) begin
            stretch_level[slot] = HUGE;
          end
        end
      end

      // subbands outside a mask keep their window across its restart
      for (int a = 0; a < stretch_boundary.size(); a++) begin
        if (!stretch_mask[a][s]) begin
          pair_across(s, stretch_boundary[a]);
        end
      end

      // a register write between two samples leaves the window whole
      for (int p = 0; p < stretch_pause.size(); p++) begin
        if (stretch_pause_subband[p] == s) begin
          pair_across(s, stretch_pause[p]);
        end
      end
    end
  endfunction

  function automatic void generate_samples();
    for (int k = 0; k < stretch_tag.size(); k++) begin
      case (stretch_level[k])
        BIG: begin
          stretch_i.push_back(16'(BIG_AMPLITUDE));
          stretch_q.push_back(16'(-BIG_AMPLITUDE));
        end
        HUGE: begin
          stretch_i.push_back(16'h8000);
          stretch_q.push_back(16'h8000);
        end
        default: begin
          stretch_i.push_back(16'(random_range(-QUIET_AMPLITUDE, QUIET_AMPLITUDE)));
          stretch_q.push_back(16'(random_range(-QUIET_AMPLITUDE, QUIET_AMPLITUDE)));
        end
      endcase
    end
  endfunction

  // Each designed window must decide as planned and change ed_flag, or the port shows nothing of it.
  function automatic void check_design(bit fresh);
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      bit flag;
      flag = fresh ? 1'b0 : model.ed_flag[s];
      for (int w = 0; w < window_kind[s].size(); w++) begin
        longint unsigned energy;
        bit decision;
        energy = (window_first[s][w] < 0 && !fresh) ? model.ed_energy[s] : 0;
        for (int n = 0; n < subband_slots[s].size(); n++) begin
          int k;
          k = subband_slots[s][n];
          if ((window_first[s][w] < 0 || k >= window_first[s][w]) && k <= window_last[s][w]) begin
            energy += sample_power(int'($signed(stretch_i[k])), int'($signed(stretch_q[k])));
          end
        end
        if (window_kind[s][w] != WINDOW_COMPLETE) begin
          continue;
        end
        decision = (energy >> 9) >= plan_threshold[s];
        if (window_design[s][w] != DESIGN_FREE) begin
          sensitive_windows++;
          if (decision != window_design[s][w]) begin
            fail($sformatf("plan: subband %0d window to slot %0d decides %b, not %0d", s, window_last[s][w],
                           decision, window_design[s][w]));
          end
          if (decision == flag) begin
            fail($sformatf("plan: subband %0d window to slot %0d leaves ed_flag at %b", s, window_last[s][w],
                           flag));
          end
        end
        flag = decision;
      end
    end
  endfunction

  function automatic void plan_levels(bit fresh);
    analyze_stretch(fresh);
    design_levels();
  endfunction

  // keyed by edge; the stretch must start in the future
  function automatic void install_stretch();
    if (stretch_first < cycle + 2) begin
      fail($sformatf("stretch planned for cycle %0d at cycle %0d", stretch_first, cycle));
    end
    for (int k = 0; k < stretch_tag.size(); k++) begin
      if (stretch_tag[k] >= 0) begin
        sample_t s;
        s.valid = 1'b1;
        s.tag = 5'(stretch_tag[k]);
        s.i = stretch_i[k];
        s.q = stretch_q[k];
        sample_at[stretch_first + k] = s;
      end
    end
  endfunction

  // through the queue, for a stretch that starts in reset
  function automatic void queue_stretch();
    for (int k = 0; k < stretch_tag.size(); k++) begin
      sample_t s;
      s.valid = stretch_tag[k] >= 0;
      s.tag = 5'((stretch_tag[k] >= 0) ? stretch_tag[k] : 0);
      s.i = stretch_i[k];
      s.q = stretch_q[k];
      sample_queue.push_back(s);
    end
  endfunction

  function automatic void finish_plan(bit fresh);
    generate_samples();
    check_design(fresh);
  endfunction

  task automatic run_stretch();
    install_stretch();
    wait_until(stretch_first + stretch_tag.size() + MODEL_LAG + FLAG_LIMIT + 10);
    if (timed_word.size() > 0) begin
      fail($sformatf("%0d timed words not sent", timed_word.size()));
      timed_word.delete();
    end
  endtask

  function automatic longint align_edge_check(int index, longint planned);
    if (index >= align_moved.size()) begin
      fail($sformatf("align %0d planned at edge %0d never moved", index, edge_number(planned)));
      return -1;
    end
    if (align_moved[index] != planned) begin
      fail($sformatf("align %0d moved at edge %0d, planned %0d", index, edge_number(align_moved[index]),
                     edge_number(planned)));
    end
    return align_moved[index];
  endfunction

  // run setup and closing reports

  task automatic setup_subbands();
    write_subband_settings(40, 3, THRESHOLD);
    send_clear(10'h30F);
    sync();
  endtask

  task automatic closing_reports();
    wait_samples(100000);
    wait_cycles(120);
    request_report(KIND_RSSI, 0);
    request_report(KIND_HISTOGRAM, 0);
    request_report(KIND_STATUS, 0);
    settle();
  endtask

  // end of run

  task automatic finish_run();
    wait_cycles(MODEL_LAG + FLAG_LIMIT + 4);
    for (int s = 0; s < 16; s++) begin
      if (flag_pending[s]) begin
        fail($sformatf("ed_flag[%0d] never checked for its window ending at edge %0d", s, edge_number(flag_end[s])));
      end
    end
    if (current != null || expected.size() > 0) begin
      fail($sformatf("%0d reports still outstanding", expected.size() + (current != null)));
    end
    $display("NOTE run %s: %0d cycles, %0d samples, %0d inbound words, %0d aligns, %0d reports, %0d ED windows checked, %0d planned to show a restart",
             test_name, cycle, samples_taken, words_moved, aligns_moved, reports_checked, windows_checked,
             sensitive_windows);
    if (flag_latency_max >= 0) begin
      $display("NOTE longest ED flag change: %0d cycles after the window's last sample", flag_latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // case 1 and review case E4: one subband in every cycle, an align at each phase of clk_div4, and pairs of big
  // samples that only a window starting one or two samples off would hold whole

  task automatic phase_case(int s, int phase, logic [15:0] mask);
    int shift_offset[SHIFT_COUNT];
    int shift_window[SHIFT_COUNT];
    int shift_value[SHIFT_COUNT];
    longint moved;
    longint first_new;
    int length;
    int first_slot;
    bit seen[WINDOWS_WATCHED];
    int matched;
    string pattern;
    case_name = $sformatf("phase %0d", phase);
    shift_value = '{0, 1, -1, -2};
    shift_window = '{0, 2, 5, 8};
    for (int h = 0; h < SHIFT_COUNT; h++) begin
      shift_offset[h] = shift_value[h] + ED_WINDOW * shift_window[h];
    end

    // the old window holds 140 samples at edge C - 8
    moved = dense_align(s, 80, phase, 4, -8, 139);
    first_slot = int'(restart_edge(moved) - 7 - stretch_first);
    length = first_slot + WINDOWS_WATCHED * ED_WINDOW + 30;
    new_stretch(stretch_first, length);
    fill_dense(s, 0, length - 20);
    plan_align(moved, mask);
    plan_levels(1'b0);
    for (int h = 1; h < SHIFT_COUNT; h++) begin
      stretch_level[first_slot + shift_offset[h]] = BIG;
      stretch_level[first_slot + shift_offset[h] + ED_WINDOW - 1] = BIG;
    end
    finish_plan(1'b0);

    flag_history.delete();
    record_flags = 1'b1;
    run_stretch();
    record_flags = 1'b0;
    void'(align_edge_check(int'(aligns_moved) - 1, moved));

    // which start the flags show
    first_new = stretch_first + first_slot;
    pattern = "";
    for (int j = 0; j < WINDOWS_WATCHED; j++) begin
      longint at;
      at = first_new + ED_WINDOW * j + ED_WINDOW - 1 + FLAG_LIMIT + 6;
      seen[j] = flag_history.exists(at) ? flag_history[at][s] : 1'b0;
      pattern = {pattern, seen[j] ? "1" : "0"};
    end
    matched = -100;
    for (int h = 0; h < SHIFT_COUNT; h++) begin
      bit fits;
      fits = 1'b1;
      for (int j = 0; j < WINDOWS_WATCHED; j++) begin
        if (seen[j] != (j == shift_window[h])) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        matched = shift_value[h];
      end
    end
    if (matched == 0) begin
      note($sformatf("align at edge %0d (mod 4 = %0d), C = %0d: subband %0d's new window began with the sample of edge C - 7",
                     edge_number(moved), phase, edge_number(restart_edge(moved)), s));
    end else if (matched == -100) begin
      fail($sformatf("align at edge %0d: subband %0d's flags after the restart read %s, no start from C - 9 to C - 6",
                     edge_number(moved), s, pattern));
    end else begin
      fail($sformatf("align at edge %0d: subband %0d's new window began with the sample of edge C - %0d, not C - 7",
                     edge_number(moved), s, 7 - matched));
    end
  endtask

  // case 4: a window whose last sample is taken at edge C - 8 is decided; one that would end at C - 7 is dropped
  task automatic window_end_case(int s, int parity, bit ends_at_c8);
    longint moved;
    bit found;
    int length;
    int first_slot;
    case_name = $sformatf("last sample at C - %0d, align at an %s edge", ends_at_c8 ? 8 : 7,
                          parity ? "odd" : "even");
    moved = dense_align(s, 80, parity, 2, ends_at_c8 ? -8 : -7, ED_WINDOW - 1);
    first_slot = int'(restart_edge(moved) - 7 - stretch_first);
    length = first_slot + 3 * ED_WINDOW + 40;
    new_stretch(stretch_first, length);
    fill_dense(s, 0, length - 20);
    plan_align(moved, 16'(1) << s);
    plan_levels(1'b0);
    found = 1'b0;
    for (int w = 0; w < window_before_restart[s].size(); w++) begin
      found |= window_before_restart[s][w];
    end
    if (found != ends_at_c8) begin
      fail($sformatf("plan: a window ending at edge C - 8 is %0s", found ? "planned" : "missing"));
    end
    finish_plan(1'b0);
    run_stretch();
    void'(align_edge_check(int'(aligns_moved) - 1, moved));
  endtask

  task automatic run_phases();
    int subbands[4];
    logic [15:0] used;
    watchdog_limit = 100000;
    reset_block();
    setup_subbands();
    subbands = '{1, 6, 11, 14};
    used = '0;
    for (int phase = 0; phase < 4; phase++) begin
      used[subbands[phase]] = 1'b1;
      phase_case(subbands[phase], phase, used);
    end
    for (int parity = 0; parity < 2; parity++) begin
      window_end_case(7, parity, 1'b1);
      window_end_case(8, parity, 1'b0);
    end
    case_name = "closing";
    closing_reports();
  endtask

  // case 2: all 16 subbands in turn, with a subset mask and then all of them

  task automatic mask_case(logic [15:0] mask, int parity, int rotation);
    int order[$];
    longint moved;
    int length;
    int first_slot;
    case_name = $sformatf("mask %h", mask);
    for (int k = 0; k < SUBBAND_COUNT; k++) begin
      order.push_back((rotation + 7 * k) % SUBBAND_COUNT);
    end
    new_stretch(cycle + 30, 0);
    moved = stretch_first + 100 * SUBBAND_COUNT;
    while (edge_number(moved) % 2 != parity) begin
      moved++;
    end
    first_slot = int'(restart_edge(moved) - 7 - stretch_first);
    length = first_slot + 2 * ED_WINDOW * SUBBAND_COUNT + 3 * SUBBAND_COUNT + 60;
    new_stretch(stretch_first, length);
    fill_rotation(order, 0, length - 40);
    plan_align(moved, mask);
    plan_levels(1'b0);
    finish_plan(1'b0);
    run_stretch();
    void'(align_edge_check(int'(aligns_moved) - 1, moved));
  endtask

  task automatic run_masks();
    watchdog_limit = 100000;
    reset_block();
    setup_subbands();
    mask_case(16'h6C35, 0, 3);
    mask_case(16'hFFFF, 1, 10);
    case_name = "closing";
    closing_reports();
  endtask

  // case 3: two aligns in consecutive cycles and a few cycles apart, on three subbands in turn

  task automatic pair_case(int gap, int parity);
    int order[$];
    longint moved;
    int length;
    int first_slot;
    int count;
    case_name = $sformatf("aligns %0d apart from an %s edge", gap, parity ? "odd" : "even");
    order = '{3, 4, 5};
    new_stretch(cycle + 30, 0);
    moved = stretch_first + 400;
    while (edge_number(moved) % 2 != parity) begin
      moved++;
    end
    first_slot = int'(restart_edge(moved + gap) - 7 - stretch_first);
    length = first_slot + 2 * ED_WINDOW * 3 + 60;
    new_stretch(stretch_first, length);
    fill_rotation(order, 0, length - 30);
    plan_align(moved, 16'h0418);
    plan_align(moved + gap, 16'h0428);
    plan_levels(1'b0);
    finish_plan(1'b0);
    count = int'(aligns_moved);
    run_stretch();
    void'(align_edge_check(count, moved));
    void'(align_edge_check(count + 1, moved + gap));
  endtask

  task automatic run_pairs();
    watchdog_limit = 100000;
    reset_block();
    setup_subbands();
    pair_case(1, 0);
    pair_case(1, 1);
    pair_case(6, 0);
    pair_case(9, 1);
    pair_case(40, 0);
    case_name = "closing";
    closing_reports();
  endtask

  // case 5: RSSI_WINDOW writes before and after an align, on two subbands in turn

  task automatic rssi_case();
    int variant;
    int order[$];
    longint first;
    longint write_before;
    longint moved;
    longint write_after;
    int length;
    case_name = "RSSI_WINDOW";
    order = '{12, 13};
    first = cycle + 30;
    write_before = first + 300;
    moved = write_before + 1700;
    write_after = moved + 150;
    length = int'(moved - first) + 2200;
    new_stretch(first, length);
    fill_rotation(order, 0, length - 30);

    // the write lands while its subband pauses, so the register change meets no sample
    if (!$value$plusargs("rssi_variant=%d", variant)) variant = 0;
    pause_subband(12, int'(write_before - first) - 2 * MODEL_LAG, variant == 3 ? 1200 : 200);
    pause_subband(13, int'(write_after - first) - 2 * MODEL_LAG, variant == 3 ? 1200 : 200);
    if (variant == 4) begin
      pause_subband(13, int'(write_before - first), 200);
      pause_subband(12, int'(write_after - first), 200);
    end
    if (variant != 2) begin
    plan_word(write_before, {8'h01, 8'd1, 16'h010C});
    plan_word(write_before + 1, 32'd61);
    end
    plan_align(moved, variant == 1 ? 16'h0000 : 16'h3000);
    if (variant != 2) begin
    plan_word(write_after, {8'h01, 8'd1, 16'h010D});
    plan_word(write_after + 1, 32'd29);
    end
    plan_levels(1'b0);
    finish_plan(1'b0);
    run_stretch();
  endtask

  // case 6: a histogram clear ahead of an align and a counters clear behind it, both in the queue

  task automatic clear_case();
    longint moved;
    longint quiet_from;
    longint quiet_to;
    int length;
    int first_slot;
    int sparse_end;
    int status_mark;
    case_name = "clears";
    moved = dense_align(9, 80, 0, 1, -8, 119);
    first_slot = int'(restart_edge(moved) - 7 - stretch_first);

    // Decisions made while a clear runs are not counted, so subband 9 takes one sample in 24 cycles and its
    // first new window ends long after both clears.
    sparse_end = first_slot + 10 + 24 * 300;
    length = sparse_end + 2 * ED_WINDOW + 40;
    new_stretch(stretch_first, length);
    fill_dense(9, 0, first_slot + 10);
    fill_every(9, first_slot + 10, sparse_end, 24);
    fill_dense(9, sparse_end, length - 20);
    status_mark = next_mark++;
    plan_word(moved - 5, 32'h0700_0000);
    plan_word(moved - 4, 32'h07FF_FFFF);
    plan_word(moved - 1, {8'h04, 14'h0, 10'h100});
    plan_align(moved, 16'h0204);
    plan_word(moved + 1, {8'h04, 14'h0, 10'h200});
    plan_word(moved + 2, 32'h0700_0001);
    plan_word(moved + 3, report_word(KIND_STATUS, 0), CHECK_EXACT, status_mark);
    plan_levels(1'b0);
    finish_plan(1'b0);
    run_stretch();
    void'(align_edge_check(int'(aligns_moved) - 1, moved));
    settle();

    // no window may end from just before the clears until the status report behind them
    quiet_from = moved - 120;
    quiet_to = mark_expectation[status_mark].header_cycle + 120;
    note($sformatf("clears done by edge %0d, the first new window of subband 9 ends at edge %0d",
                   edge_number(mark_expectation[status_mark].header_cycle),
                   edge_number(stretch_first + window_last[9][1])));
    for (int k = 0; k < end_edge.size(); k++) begin
      if (end_edge[k] >= quiet_from && end_edge[k] <= quiet_to) begin
        fail($sformatf("plan: subband %0d decided at edge %0d, while a clear ran", end_subband[k],
                       edge_number(end_edge[k])));
      end
    end
  endtask

  task automatic run_neighbours();
    watchdog_limit = 100000;
    reset_block();
    setup_subbands();
    rssi_case();
    case_name = "RSSI after the align";
    closing_reports();
    clear_case();
    case_name = "closing";
    closing_reports();
  endtask

  // case 7: an align that moves at edge 0 to 5 after a reset; the words ahead of it write thresholds

  task automatic first_edge_case(int moved);
    logic [31:0] words[$];
    int mark;
    int length;
    case_name = $sformatf("align at edge %0d", moved);
    @(negedge clk_ref);
    rst_n = 1'b0;
    wait_cycles(2);

    // words offered through the reset
    if (moved == 1) begin
      words.push_back({8'h01, 8'h00, 16'h0110});
    end else if (moved > 1) begin
      words.push_back({8'h01, 8'(moved - 1), 16'h0110});
      for (int k = 0; k < moved - 1; k++) begin
        words.push_back(THRESHOLD);
      end
    end
    for (int k = 0; k < words.size(); k++) begin
      send(words[k]);
    end
    mark = next_mark++;
    send(align_word(16'hFFFF), CHECK_EXACT, mark);
    // RSSI stays off, since a window length written after release would meet samples already taken
    words.delete();
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      plan_threshold[s] = THRESHOLD;
      words.push_back(THRESHOLD);
    end
    send_write(16'h0110, words);

    // subband 0 from edge -1 in every cycle, then subband 5 beside it
    length = 2 * ED_WINDOW + 200;
    new_stretch(0, length);
    fill_dense(0, 0, 2 * ED_WINDOW + 20);
    fill_every(5, 2 * ED_WINDOW + 20, length - 20, 1);
    plan_boundary_after_reset(moved, 16'hFFFF);
    plan_levels(1'b1);
    finish_plan(1'b1);
    queue_stretch();

    #(period_ns * 6);
    rst_n = 1'b1;
    wait_release();
    stretch_first = release_cycle - 1;
    wait_inbound(2000);
    if (!mark_cycle.exists(mark) || mark_cycle[mark] != release_cycle + moved) begin
      fail($sformatf("align offered through the reset moved at edge %0d, not %0d",
                     mark_cycle.exists(mark) ? edge_number(mark_cycle[mark]) : -1, moved));
    end
    wait_samples(5000);
    wait_cycles(60);
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 0);
    settle();
  endtask

  task automatic run_first_edge();
    watchdog_limit = 30000;
    reset_block();
    for (int moved = 0; moved < 6; moved++) begin
      first_edge_case(moved);
    end
  endtask

  // case 9: aligns behind a running sweep and behind a report stalled by msg_out_ready low

  // one window of subband 15 with one big sample: busy at the lower threshold only
  task automatic threshold_window();
    new_stretch(cycle + 30, ED_WINDOW + 60);
    fill_dense(15, 0, ED_WINDOW + 40);
    plan_levels(1'b0);
    stretch_level[subband_slots[15][100]] = BIG;
    finish_plan(1'b0);
    run_stretch();
  endtask

  task automatic queued_align_case(int s, int report_mark, bit sweep_running);
    longint moved;
    int length;
    int first_slot;
    longint new_end;
    moved = dense_align(s, 60, 0, 1, -8, 199);
    first_slot = int'(restart_edge(moved) - 7 - stretch_first);
    length = first_slot + 2 * ED_WINDOW + 40;
    new_stretch(stretch_first, length);
    fill_dense(s, 0, length - 20);
    plan_align(moved, 16'(1) << s);
    plan_levels(1'b0);
    finish_plan(1'b0);
    run_stretch();
    void'(align_edge_check(int'(aligns_moved) - 1, moved));

    // the packets ahead must still be waiting when the new window ends
    new_end = stretch_first + first_slot + ED_WINDOW - 1;
    if (sweep_running) begin
      if (mark_expectation.exists(report_mark) && mark_expectation[report_mark].header_cycle >= 0
          && mark_expectation[report_mark].header_cycle <= new_end + FLAG_LIMIT) begin
        fail($sformatf("the sweep ended by edge %0d, before the new window ended at edge %0d",
                       edge_number(mark_expectation[report_mark].header_cycle), edge_number(new_end)));
      end
    end else if (reports_checked != 0 || current != null) begin
      fail("an outbound word moved while msg_out_ready was low");
    end
    note($sformatf("align at edge %0d, its new window of subband %0d ended at edge %0d", edge_number(moved), s,
                   edge_number(new_end)));
  endtask

  task automatic run_queued();
    int sweep_mark;
    int report_mark;
    watchdog_limit = 100000;
    reset_block();
    write_references(0, 8);
    configure_carrier(0, 0, 0, 0, 0, 4, 0, 32'h0000_00FF, 0, 0, 0);
    setup_subbands();
    fill_carriers(4'h1, 528, 2400);
    sync();

    // behind a sweep, with a threshold write and two reports in the queue
    case_name = "behind a sweep";
    sweep_mark = next_mark++;
    report_mark = next_mark++;
    send_sweep(4'h1, sweep_mark);
    request_report(KIND_RSRP, 0, CHECK_EXACT, report_mark);
    write_register(16'h011F, 800000);
    request_report(KIND_STATUS, 0);
    wait_inbound(1000);
    queued_align_case(0, report_mark, 1'b1);
    settle(100000);
    note($sformatf("sweep from edge %0d to the report header at edge %0d", edge_number(mark_cycle[sweep_mark]),
                   edge_number(mark_expectation[report_mark].header_cycle)));
    case_name = "threshold written behind the sweep";
    threshold_window();
    check_value("subband 15 decision at the lower threshold", model.ed_flag[15], 1);

    // behind a report that waits for msg_out_ready
    case_name = "behind a stalled report";
    reports_checked = 0;
    out_ready_mode = 3;
    request_report(KIND_RSRP, 0);
    write_register(16'h011F, THRESHOLD);
    request_report(KIND_STATUS, 0);
    wait_inbound(1000);
    wait_cycles(100);
    queued_align_case(4, 0, 1'b0);
    out_ready_mode = 0;
    settle();
    case_name = "threshold written behind the stalled report";
    threshold_window();
    check_value("subband 15 decision at the restored threshold", model.ed_flag[15], 0);
    case_name = "closing";
    closing_reports();
  endtask

  // case 10: the sustained workload of the top-level bench, with aligns sent all through it

  task automatic align_traffic();
    while (align_traffic_on) begin
      wait_cycles(random_range(1500, 4000));
      if (align_traffic_on && inbound_word.size() == 0) begin
        logic [15:0] mask;
        mask = '0;
        if (aligns_sent % 5 != 4) begin
          mask[random_range(0, 15)] = 1'b1;
          mask[random_range(0, 15)] = 1'b1;
        end
        send(align_word(mask));
        aligns_sent++;
      end
    end
  endtask

  task automatic run_workload();
    longint cycles;
    longint jobs;
    real figure;
    watchdog_limit = 200000;
    reset_block();

    case_name = "workload setup";
    for (int c = 0; c < CARRIER_COUNT; c++) begin
      configure_carrier(c, 0, 0, 0, 0, 4, 0, 32'hFFFF_FFFF, 0, 0, 0);
    end
    write_references(0, 16);
    write_references(16, 16);
    write_subband_settings(64, 16, 100000);
    send_clear(10'h30F);
    sync();

    fill_carriers(4'hF, 528, 2400);
    sync();

    jobs = 0;
    for (int c = 0; c < CARRIER_COUNT; c++) begin
      jobs += model.sweep_job_count(c);
    end
    check_value("workload jobs", jobs, 4 * 24 * 32);

    // subband streams at the nominal rate and aligns keep running during the sweep
    case_name = "workload";
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      plan_random(s, 0, 8, 1500, 200);
    end
    feed_nominal(1500);
    align_traffic_on = 1'b1;
    fork
      align_traffic();
    join_none
    timed_sweep(4'hF, 0, cycles);
    for (int c = 1; c < CARRIER_COUNT; c++) begin
      request_report(KIND_RSRP, c);
    end
    settle(40000);

    figure = taps_per_lane_cycle(jobs, cycles);
    $display("NOTE workload sweep: %0d jobs in %0d cycles, %0d aligns sent", jobs, cycles, aligns_sent);
    $display("FIGURE align_taps_per_lane_cycle %0.3f", figure);
    if (figure < THROUGHPUT_GOAL) begin
      fail($sformatf("taps per lane per cycle %0.3f below %0.1f with aligns", figure, THROUGHPUT_GOAL));
    end
    if (aligns_sent < 10) begin
      fail($sformatf("only %0d aligns sent during the workload", aligns_sent));
    end

    align_traffic_on = 1'b0;
    sample_queue.delete();
    wait_cycles(4100);
    wait_inbound(1000);
    case_name = "closing";
    closing_reports();
    $display("FIGURE cycles %0d", cycle);
  endtask

  bit prepared = 1'b0;

  // the design's assertions judge nothing until its first release
  initial begin
    $assertoff;
  end

  initial begin
    model = new();
    for (int s = 0; s < SUBBAND_COUNT; s++) begin
      flag_pending[s] = 1'b0;
      flag_value[s] = 1'b0;
      flag_end[s] = 0;
      plan_default[s] = 100;
      subband_pushed[s] = 0;
      plan_threshold[s] = 0;
    end
    for (int c = 0; c < CARRIER_COUNT; c++) begin
      scene_fed[c] = 0;
    end
    current = null;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "phases";
    end
    for (int e = 0; e < CELL_COUNT; e++) begin
      cell_reference[e] = random_reference();
    end
    $display("NOTE run %s, clk_ref period %0.4f ns, LANE_COUNT %0d", test_name, period_ns, LANE_COUNT);
    if (!(test_name inside {"phases", "masks", "pairs", "neighbours", "first_edge", "queued", "workload"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    prepared = 1'b1;
  end

  // runs
  // Each run is a process of its own, so that the simulator builds each into a routine of its own size.
  initial begin
    wait (prepared);
    if (test_name == "phases") begin
      run_phases();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "masks") begin
      run_masks();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "pairs") begin
      run_pairs();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "neighbours") begin
      run_neighbours();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "first_edge") begin
      run_first_edge();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "queued") begin
      run_queued();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

endmodule

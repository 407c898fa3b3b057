module dme_sequence_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // report kinds and lengths, interface specification, section Reports
  localparam int KIND_RSRP = 0;
  localparam int KIND_HISTOGRAM = 1;
  localparam int KIND_RSSI = 2;
  localparam int KIND_STATUS = 3;
  localparam int STATUS_WORDS = 19;

  // status words the bench can predict with no sample taken
  localparam int DROPPED_WORD = 0;
  localparam int UNKNOWN_WORD = 1;
  localparam int MALFORMED_WORD = 2;

  // clear selections
  localparam logic [9:0] CLEAR_ALL = 10'h30F;
  localparam logic [9:0] CLEAR_COUNTERS = 10'h200;

  // msg_out_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_BURSTS = 2;

  // reset timing, interface specification, section Reset
  localparam int RESET_CYCLES = 24;
  localparam int RESET_LIMIT = 16;
  localparam int RELEASE_LIMIT = 200;

  // deadlines, in clk_ref cycles
  // A histogram report takes about 21,000 cycles with msg_out_ready high, since its bins come out one in 20.
  localparam int REPORT_WAIT = 60000;
  localparam int STALLED_WAIT = 160000;
  localparam int QUIET_CYCLES = 400;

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
  int unsigned random_state = 32'h5A17_C3E9;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 400000;

  // reset tracking
  bit in_reset = 1'b1;
  bit released = 1'b0;
  bit reset_outputs_failed = 1'b0;
  longint fall_cycle = 0;
  longint release_cycle = 0;
  int resets = 0;

  // inbound channel
  logic [31:0] inbound[$];
  longint words_in = 0;

  // reports requested and not yet begun, in order
  int expected_kind[$];
  int expected_carrier[$];
  int expected_malformed[$];
  int malformed_count = 0;
  int unknown_requests = 0;

  // report being received
  bit receiving = 1'b0;
  int current_kind = 0;
  int current_number = 0;
  int current_malformed = 0;
  int words_left = 0;
  int words_seen = 0;
  logic [31:0] status_payload[STATUS_WORDS];

  // outbound channel
  int ready_mode = READY_HIGH;
  longint take_limit = -1;
  longint words_out = 0;
  int burst_left = 0;
  int stall_left = 0;
  int stall_count = 0;
  int stall_min = 50;
  int stall_max = 600;
  int long_stall = 2500;
  int burst_min = 4;
  int burst_max = 48;
  bit previous_valid = 1'b0;
  bit previous_moved = 1'b0;
  logic [31:0] previous_data = '0;
  longint stalled_cycles = 0;

  // the n-th report since reset carries n mod 2
  int reports_since_reset = 0;
  int headers_checked = 0;
  int bits_seen_high = 0;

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
      $display("ERROR cycle %0d, run %s, case %s: %s", cycle, test_name, case_name, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d, case %s: %s", cycle, case_name, text);
  endfunction

  task automatic finish_run();
    $display("NOTE run %s: %0d cycles, %0d resets, %0d inbound words, %0d outbound words, %0d headers checked (%0d with the bit set), %0d unknown kinds requested, %0d cycles with a word held",
             test_name, cycle, resets, words_in, words_out, headers_checked, bits_seen_high, unknown_requests,
             stalled_cycles);
    if (headers_checked < 2) begin
      fail($sformatf("only %0d report headers checked", headers_checked));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("ERROR %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "sequence bench failed");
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

  // report headers, interface specification, section Reports

  function automatic int report_length(int kind);
    case (kind)
      KIND_RSRP: return 512;
      KIND_HISTOGRAM: return 1024;
      KIND_RSSI: return 32;
      default: return STATUS_WORDS;
    endcase
  endfunction

  function automatic logic [31:0] header_word(int kind, int carrier, int sequence_bit);
    logic [31:0] word;
    word[31:24] = 8'hA0 + 8'(kind);
    word[23] = 1'(sequence_bit);
    word[22:16] = (kind == KIND_RSRP) ? 7'(carrier) : 7'd0;
    word[15:0] = 16'(report_length(kind));
    return word;
  endfunction

  function automatic string header_fields(logic [31:0] word);
    if ($isunknown(word)) begin
      return "unknown bits";
    end
    return $sformatf("kind %0d, sequence %0d, carrier %0d, length %0d", int'(word[31:24]) - 'hA0, word[23],
                     word[22:16], word[15:0]);
  endfunction

  // outbound words

  function automatic void take_header(logic [31:0] word);
    int kind;
    int carrier;
    logic [31:0] expected_header;
    if (expected_kind.size() == 0) begin
      fail($sformatf("outbound word %h (%s) with no report requested", word, header_fields(word)));
      return;
    end
    kind = expected_kind.pop_front();
    carrier = expected_carrier.pop_front();
    current_malformed = expected_malformed.pop_front();
    expected_header = header_word(kind, carrier, reports_since_reset % 2);
    if (word !== expected_header) begin
      fail($sformatf("report %0d since reset %0d: header seen %h (%s), expected %h (%s)", reports_since_reset,
                     resets, word, header_fields(word), expected_header, header_fields(expected_header)));
    end
    if (word[23] === 1'b1) begin
      bits_seen_high++;
    end
    headers_checked++;
    current_number = reports_since_reset;
    reports_since_reset++;

    // the expected length finds the next header, whatever this one says
    receiving = 1'b1;
    current_kind = kind;
    words_left = report_length(kind);
    words_seen = 0;
  endfunction

  function automatic void check_status();
    if (status_payload[DROPPED_WORD] !== 32'd0) begin
      fail($sformatf("status report %0d: dropped_samples %h with no sample offered", current_number,
                     status_payload[DROPPED_WORD]));
    end
    if (status_payload[UNKNOWN_WORD] !== 32'd0) begin
      fail($sformatf("status report %0d: unknown_packets %h, expected 0", current_number,
                     status_payload[UNKNOWN_WORD]));
    end
    if (status_payload[MALFORMED_WORD] !== 32'(current_malformed)) begin
      fail($sformatf("status report %0d: malformed_packets %h, expected %0d", current_number,
                     status_payload[MALFORMED_WORD], current_malformed));
    end
  endfunction

  function automatic void take_word(logic [31:0] word);
    words_out++;
    if (!receiving) begin
      take_header(word);
      return;
    end
    if (current_kind == KIND_STATUS) begin
      status_payload[words_seen] = word;
    end
    words_seen++;
    words_left--;
    if (words_left == 0) begin
      receiving = 1'b0;
      if (current_kind == KIND_STATUS) begin
        check_status();
      end
    end
  endfunction

  // msg_out_ready level for the next edge

  function automatic bit ready_level();
    if (take_limit >= 0 && words_out >= take_limit) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: begin
        if (burst_left > 0) begin
          burst_left--;
          return random_range(0, 7) != 0;
        end
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        stall_count++;
        stall_left = (stall_count % 8 == 0) ? long_stall : random_range(stall_min, stall_max);
        burst_left = random_range(burst_min, burst_max);
        return 1'b0;
      end
    endcase
  endfunction

  // ports, driven and read at the falling edge

  function automatic void track_reset();
    if (rst_n !== 1'b1) begin
      if (cycle > fall_cycle + RESET_LIMIT && !reset_outputs_failed
          && (msg_in_ready !== 1'b0 || msg_out_valid !== 1'b0)) begin
        fail($sformatf("in reset since cycle %0d: msg_in_ready %b msg_out_valid %b", fall_cycle, msg_in_ready,
                       msg_out_valid));
        reset_outputs_failed = 1'b1;
      end
      return;
    end
    if (msg_in_ready === 1'b1) begin
      in_reset = 1'b0;
      released = 1'b1;
      release_cycle = cycle;
      previous_valid = 1'b0;
      previous_moved = 1'b0;
      $asserton;
    end else if (msg_out_valid !== 1'b0 && cycle > fall_cycle + RESET_LIMIT) begin
      fail($sformatf("msg_out_valid %b before the release", msg_out_valid));
    end
  endfunction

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
    bit level;
    bit moved;
    if (!released) begin
      msg_out_ready = 1'b0;
      return;
    end
    if ($isunknown(msg_in_ready) || $isunknown(msg_out_valid)) begin
      fail($sformatf("unknown control output: msg_in_ready %b msg_out_valid %b", msg_in_ready, msg_out_valid));
    end
    if (previous_valid && !previous_moved && (msg_out_valid !== 1'b1 || msg_out_data !== previous_data)) begin
      fail($sformatf("outbound word %h withdrawn or changed to %h before it moved", previous_data, msg_out_data));
    end
    level = ready_level();
    msg_out_ready = level;
    moved = level && msg_out_valid === 1'b1;
    if (msg_out_valid === 1'b1 && !level) begin
      stalled_cycles++;
    end
    if (moved) begin
      take_word(msg_out_data);
    end
    previous_valid = msg_out_valid === 1'b1;
    previous_moved = moved;
    previous_data = msg_out_data;
  endfunction

  always @(negedge clk_ref) begin
    cycle++;
    if (in_reset) begin
      track_reset();
    end
    drive_inbound();
    receive_outbound();

    // no sample is offered, so every status counter of the sample port stays 0
    smp_valid = 1'b0;
    smp_tag = 5'(random32());
    smp_i = 16'(random32());
    smp_q = 16'(random32());

    if (released && scan_out !== 16'h0000) begin
      fail($sformatf("scan_out %h in functional mode", scan_out));
    end
    if (cycle > watchdog_limit) begin
      $display("ERROR watchdog: run %s passed cycle %0d in case %s, with %0d inbound words and %0d reports waiting",
               test_name, watchdog_limit, case_name, inbound.size(), expected_kind.size() + receiving);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // packets, interface specification, section Messages

  task automatic request_report(int kind, int carrier, logic [7:0] upper = 8'h00, logic [5:0] lower = 6'h00);
    inbound.push_back({8'h06, upper, 8'(kind), lower, 2'(carrier)});
    if (kind >= 0 && kind <= KIND_STATUS) begin
      expected_kind.push_back(kind);
      expected_carrier.push_back(carrier);
      expected_malformed.push_back(malformed_count);
    end else begin
      // a report of an unknown kind is malformed and sends nothing
      malformed_count++;
      unknown_requests++;
    end
  endtask

  task automatic send_clear(logic [9:0] select);
    inbound.push_back({8'h04, 14'h0, select});
    if (select[9]) begin
      malformed_count = 0;
    end
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_ref);
  endtask

  function automatic string waiting_text();
    return $sformatf("%0d inbound words, %0d reports not begun, %0d of %0d words of report %0d", inbound.size(),
                     expected_kind.size(), words_seen, receiving ? report_length(current_kind) : 0,
                     current_number);
  endfunction

  task automatic wait_idle(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (inbound.size() > 0 || expected_kind.size() > 0 || receiving) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("time-out after %0d cycles: %s", limit, waiting_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_words(longint count, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (words_out < count) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("time-out after %0d cycles with %0d of %0d outbound words: %s", limit, words_out, count,
                       waiting_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_offered(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (msg_out_valid !== 1'b1) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("no outbound word offered within %0d cycles: %s", limit, waiting_text()));
        finish_run();
      end
    end
  endtask

  // nothing more may come out once every requested report is in
  task automatic wait_quiet();
    longint first;
    ready_mode = READY_HIGH;
    take_limit = -1;
    wait_idle(REPORT_WAIT);
    first = words_out;
    wait_cycles(QUIET_CYCLES);
    if (words_out != first) begin
      fail($sformatf("%0d outbound words after the last requested report", words_out - first));
    end
  endtask

  // reset

  function automatic void forget_pending();
    inbound.delete();
    expected_kind.delete();
    expected_carrier.delete();
    expected_malformed.delete();
    receiving = 1'b0;
    words_left = 0;
    words_seen = 0;
    reports_since_reset = 0;
    malformed_count = 0;
    take_limit = -1;
  endfunction

  // rst_n moves between edges, and the channels close with it
  task automatic reset_block();
    longint deadline;
    @(negedge clk_ref);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    msg_out_ready = 1'b0;
    msg_in_valid = 1'b0;
    $assertoff;
    released = 1'b0;
    in_reset = 1'b1;
    reset_outputs_failed = 1'b0;
    fall_cycle = cycle;
    resets++;
    forget_pending();
    wait_cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    deadline = cycle + RELEASE_LIMIT;
    while (!released) begin
      @(negedge clk_ref);
      if (cycle > deadline) begin
        fail($sformatf("no release within %0d cycles of rst_n rising", RELEASE_LIMIT));
        finish_run();
      end
    end
  endtask

  // after each reset the RAMs hold old or unknown words, so clear them ahead of any report
  task automatic start_block();
    reset_block();
    send_clear(CLEAR_ALL);
  endtask

  // kinds run, every kind in a mixed order with unknown kinds between them

  task automatic run_kinds();
    case_name = "first after reset";
    start_block();
    request_report(4, 0);
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSRP, 0);
    request_report(KIND_HISTOGRAM, 0);
    wait_idle(REPORT_WAIT);

    case_name = "mixed";
    request_report(4, 0);
    request_report(KIND_RSSI, 0);
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSRP, 2);
    request_report(8'hFF, 1);
    request_report(KIND_RSRP, 1);
    request_report(5, 2);
    request_report(8'h80, 3);
    request_report(KIND_RSSI, 0);
    request_report(KIND_RSRP, 3);
    request_report(KIND_STATUS, 0);
    wait_idle(REPORT_WAIT);

    // fields not listed are ignored, and only an RSRP report names its carrier
    case_name = "ignored fields";
    request_report(KIND_HISTOGRAM, 2, 8'hC3, 6'h2A);
    request_report(KIND_STATUS, 3, 8'h81, 6'h3F);
    request_report(7, 1, 8'h7E, 6'h15);
    request_report(KIND_RSRP, 3, 8'hFF, 6'h3F);
    request_report(KIND_RSSI, 1, 8'h01, 6'h01);
    request_report(KIND_STATUS, 2);
    wait_idle(REPORT_WAIT);

    // random kinds with msg_out_ready at random
    case_name = "random order";
    ready_mode = READY_BURSTS;
    stall_min = 0;
    stall_max = 3;
    long_stall = 20;
    burst_min = 1;
    burst_max = 6;
    for (int k = 0; k < 14; k++) begin
      int pick;
      pick = random_range(0, 9);
      if (pick < 2) begin
        request_report(random_range(4, 255), random_range(0, 3));
      end else if (pick < 4) begin
        request_report(KIND_RSRP, random_range(0, 3));
      end else if (pick < 6) begin
        request_report(KIND_RSSI, random_range(0, 3));
      end else begin
        request_report(KIND_STATUS, random_range(0, 3));
      end
    end
    request_report(KIND_STATUS, 0);
    wait_idle(REPORT_WAIT);
    case_name = "closing";
    wait_quiet();
  endtask

  // stalled run, reports queued behind msg_out_ready low

  task automatic queue_requests(int count);
    for (int k = 0; k < count; k++) begin
      int pick;
      pick = random_range(0, 15);
      if (pick < 2) begin
        request_report(random_range(4, 255), random_range(0, 3));
      end else if (pick < 4) begin
        request_report(KIND_RSSI, random_range(0, 3));
      end else if (pick == 4) begin
        request_report(KIND_RSRP, random_range(0, 3));
      end else begin
        request_report(KIND_STATUS, random_range(0, 3));
      end
    end
  endtask

  task automatic run_stalled();
    longint stalled_in;
    case_name = "setup";
    start_block();
    wait_idle(REPORT_WAIT);

    // a long stall fills the outbound queue, and the inbound channel stops behind it
    case_name = "long stall";
    ready_mode = READY_LOW;
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 0);
    request_report(KIND_STATUS, 1);
    request_report(KIND_RSRP, 2);
    request_report(6, 0);
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 3);
    request_report(KIND_HISTOGRAM, 0);
    request_report(KIND_STATUS, 0);
    request_report(KIND_STATUS, 0);
    queue_requests(6);
    wait_cycles(3000);
    stalled_in = inbound.size();
    note($sformatf("%0d inbound words still waiting after 3000 cycles of msg_out_ready low", stalled_in));

    // bursts between long and short stalls
    case_name = "bursts";
    ready_mode = READY_BURSTS;
    stall_min = 50;
    stall_max = 400;
    long_stall = 1500;
    burst_min = 4;
    burst_max = 48;
    wait_idle(STALLED_WAIT);

    // requests sent while the channel stalls in short bursts
    case_name = "short bursts";
    stall_min = 5;
    stall_max = 120;
    long_stall = 600;
    burst_min = 1;
    burst_max = 12;
    queue_requests(14);
    request_report(KIND_RSRP, 1);
    request_report(KIND_STATUS, 0);
    wait_idle(STALLED_WAIT);
    case_name = "closing";
    wait_quiet();
  endtask

  // clear run, counters and RAM clears between reports

  task automatic run_clear();
    case_name = "clears between reports";
    start_block();
    request_report(KIND_STATUS, 0);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_RSSI, 0);
    request_report(4, 0);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_STATUS, 0);
    wait_idle(REPORT_WAIT);

    case_name = "clears of each selection";
    send_clear(CLEAR_ALL);
    request_report(KIND_RSRP, 3);
    send_clear(10'h108);
    request_report(KIND_HISTOGRAM, 0);
    request_report(9, 1);
    send_clear(CLEAR_COUNTERS);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_STATUS, 0);
    send_clear(10'h001);
    request_report(KIND_RSSI, 2);
    wait_idle(REPORT_WAIT);

    // a clear that waits with the reports around it behind a stalled channel
    case_name = "clears behind a stall";
    ready_mode = READY_LOW;
    request_report(KIND_STATUS, 0);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_STATUS, 0);
    request_report(12, 0);
    send_clear(CLEAR_ALL);
    request_report(KIND_RSSI, 0);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_RSRP, 0);
    request_report(KIND_STATUS, 0);
    wait_cycles(1500);
    ready_mode = READY_BURSTS;
    stall_min = 10;
    stall_max = 200;
    long_stall = 800;
    burst_min = 2;
    burst_max = 30;
    wait_idle(STALLED_WAIT);

    // a clear just after a header, while its payload is still held
    case_name = "clear during a payload";
    ready_mode = READY_HIGH;
    take_limit = words_out + 40;
    request_report(KIND_RSRP, 1);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_STATUS, 0);
    send_clear(CLEAR_COUNTERS);
    request_report(KIND_STATUS, 0);
    wait_words(take_limit, REPORT_WAIT);
    wait_cycles(500);
    take_limit = -1;
    wait_idle(REPORT_WAIT);
    case_name = "closing";
    wait_quiet();
  endtask

  // reset run, resets in mid-run with reports starting again from 0

  task automatic run_reset();
    case_name = "before the first reset";
    start_block();
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 0);
    wait_idle(REPORT_WAIT);

    // report 2 carries 0 and is cut after 100 payload words, with three more queued
    case_name = "reset inside a report";
    take_limit = words_out + 101;
    request_report(KIND_RSRP, 2);
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 1);
    request_report(KIND_HISTOGRAM, 0);
    wait_words(take_limit, REPORT_WAIT);
    wait_cycles(300);
    if (!receiving || expected_kind.size() != 3) begin
      fail($sformatf("plan: the reset meets %s", waiting_text()));
    end
    start_block();
    case_name = "after a reset inside a report";
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 0);
    request_report(KIND_STATUS, 0);
    wait_idle(REPORT_WAIT);

    // between reports, the last one carrying 0 and then 1
    case_name = "reset after a report with 0";
    wait_cycles(100);
    start_block();
    request_report(KIND_STATUS, 0);
    request_report(KIND_STATUS, 0);
    wait_idle(REPORT_WAIT);
    case_name = "reset after a report with 1";
    wait_cycles(100);
    start_block();
    request_report(KIND_RSRP, 1);
    wait_idle(REPORT_WAIT);

    // a header held on the port when rst_n falls
    case_name = "reset with a header offered";
    ready_mode = READY_LOW;
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSSI, 0);
    wait_offered(REPORT_WAIT);
    wait_cycles(50);
    start_block();
    ready_mode = READY_HIGH;

    // a reset with requests still in the inbound queue and none begun
    case_name = "reset with requests queued";
    request_report(KIND_HISTOGRAM, 0);
    request_report(KIND_STATUS, 0);
    request_report(KIND_STATUS, 0);
    wait_cycles(20);
    start_block();

    case_name = "after the last reset";
    ready_mode = READY_BURSTS;
    stall_min = 5;
    stall_max = 80;
    long_stall = 300;
    burst_min = 2;
    burst_max = 20;
    request_report(KIND_STATUS, 0);
    request_report(KIND_RSRP, 3);
    request_report(5, 0);
    request_report(KIND_RSSI, 0);
    request_report(KIND_STATUS, 0);
    wait_idle(REPORT_WAIT);
    case_name = "closing";
    wait_quiet();
  endtask

  bit prepared = 1'b0;

  // the design's assertions judge nothing until its first release
  initial begin
    $assertoff;
  end

  initial begin
    for (int k = 0; k < STATUS_WORDS; k++) begin
      status_payload[k] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "kinds";
    end
    $display("NOTE run %s, clk_ref period %0.4f ns", test_name, period_ns);
    if (!(test_name inside {"kinds", "stalled", "clear", "reset"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    prepared = 1'b1;
  end

  // runs
  // Each run is a process of its own, so that the simulator builds each into a routine of its own size.
  initial begin
    wait (prepared);
    if (test_name == "kinds") begin
      run_kinds();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "stalled") begin
      run_stalled();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "clear") begin
      run_clear();
      finish_run();
    end
  end

  initial begin
    wait (prepared);
    if (test_name == "reset") begin
      run_reset();
      finish_run();
    end
  end

endmodule

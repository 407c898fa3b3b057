package dme_model;

  localparam int CARRIER_COUNT = 4;
  localparam int SUBBAND_COUNT = 16;
  localparam int CELL_COUNT = 32;
  localparam int INDEX_COUNT = 8;
  localparam int ENTRY_COUNT = 256;
  localparam int TAP_COUNT = 128;
  localparam int LAG_COUNT = 16;
  localparam int SPAN_SAMPLES = 143;
  localparam int BUFFER_SAMPLES = 512;
  localparam int ED_WINDOW = 276;
  localparam int BIN_COUNT = 32;

  localparam longint unsigned SUM_LIMIT = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint unsigned COUNTER_LIMIT = 64'h0000_0000_FFFF_FFFF;

  localparam int KIND_RSRP = 0;
  localparam int KIND_HISTOGRAM = 1;
  localparam int KIND_RSSI = 2;
  localparam int KIND_STATUS = 3;

  typedef struct packed {
    logic [127:0] a;
    logic [127:0] b;
  } reference_t;

  typedef struct {
    int lag;
    int re;
    int im;
    int metric;
  } correlation_t;

  // references

  function automatic logic [126:0] pss_m_sequence();
    logic [126:0] x;
    x = '0;
    x[6] = 1'b1;
    x[5] = 1'b1;
    x[4] = 1'b1;
    x[3] = 1'b0;
    x[2] = 1'b1;
    x[1] = 1'b1;
    x[0] = 1'b0;
    for (int i = 0; i < 120; i++) begin
      x[i + 7] = x[i + 4] ^ x[i];
    end
    return x;
  endfunction

  function automatic reference_t pss_reference(int n);
    logic [126:0] x;
    reference_t r;
    x = pss_m_sequence();
    for (int k = 0; k < TAP_COUNT; k++) begin
      r.a[k] = x[(k + 43 * n) % 127];
      r.b[k] = x[(k + 43 * n + 64) % 127];
    end
    return r;
  endfunction

  function automatic reference_t reference_from_words(logic [7:0][31:0] words);
    reference_t r;
    for (int w = 0; w < 8; w++) begin
      for (int t = 0; t < 16; t++) begin
        r.a[16 * w + t] = words[w][2 * t];
        r.b[16 * w + t] = words[w][2 * t + 1];
      end
    end
    return r;
  endfunction

  function automatic logic [31:0] reference_word(reference_t r, int w);
    logic [31:0] word;
    for (int t = 0; t < 16; t++) begin
      word[2 * t] = r.a[16 * w + t];
      word[2 * t + 1] = r.b[16 * w + t];
    end
    return word;
  endfunction

  // tap values of a reference: real and imaginary parts, +1 or -1
  function automatic int tap_real(reference_t r, int k);
    return r.a[k] ? -1 : 1;
  endfunction

  function automatic int tap_imag(reference_t r, int k);
    return r.b[k] ? -1 : 1;
  endfunction

  // arithmetic

  function automatic int quantize(int value, int shift);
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

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint unsigned job_power(int re, int im);
    longint signed re_wide;
    longint signed im_wide;
    re_wide = re;
    im_wide = im;
    return longint'(re_wide * re_wide + im_wide * im_wide);
  endfunction

  function automatic longint unsigned saturate_add(longint unsigned value, longint unsigned increment,
                                                   longint unsigned limit);
    if (value + increment > limit) begin
      return limit;
    end
    return value + increment;
  endfunction

  function automatic longint unsigned sample_power(int i, int q);
    longint signed i_wide;
    longint signed q_wide;
    i_wide = i;
    q_wide = q;
    return longint'(i_wide * i_wide + q_wide * q_wide);
  endfunction

  // floor division by 4, times 4, for spans that may start below zero
  function automatic int floor_to_four(int value);
    if (value >= 0) begin
      return (value / 4) * 4;
    end
    return -(((-value) + 3) / 4) * 4;
  endfunction

  // 16 lags of one reference over 143 quantized samples, lowest lag kept on a tie
  function automatic correlation_t correlate_window(int xi[SPAN_SAMPLES], int xq[SPAN_SAMPLES], reference_t r);
    correlation_t best;
    best.lag = 0;
    best.re = 0;
    best.im = 0;
    best.metric = -1;
    for (int l = 0; l < LAG_COUNT; l++) begin
      int re;
      int im;
      int metric;
      re = 0;
      im = 0;
      for (int k = 0; k < TAP_COUNT; k++) begin
        int ri;
        int rq;
        ri = tap_real(r, k);
        rq = tap_imag(r, k);
        re += ri * xi[l + k] + rq * xq[l + k];
        im += ri * xq[l + k] - rq * xi[l + k];
      end
      metric = absolute(re) + absolute(im);
      if (metric > best.metric) begin
        best.lag = l;
        best.re = re;
        best.im = im;
        best.metric = metric;
      end
    end
    return best;
  endfunction

  // reports

  class dme_report;
    int kind;
    int carrier;
    logic [31:0] words[$];
    bit known[$];

    function new(int kind, int carrier);
      this.kind = kind;
      this.carrier = carrier;
    endfunction

    function void add(logic [31:0] word, bit is_known);
      words.push_back(word);
      known.push_back(is_known);
    endfunction

    function int length();
      return words.size();
    endfunction
  endclass

  // one update of an RSRP entry, kept for checks that allow several outcomes
  class rsrp_update;
    int entry;
    longint unsigned power;
    bit known;

    function new(int entry, longint unsigned power, bit known);
      this.entry = entry;
      this.power = power;
      this.known = known;
    endfunction
  endclass

  class carrier_model;
    int index;

    // configuration
    int unsigned drs_period;
    int unsigned drs_offset;
    int unsigned drs_duration;
    int unsigned drs_jitter;
    int unsigned scale_shift;
    int unsigned pss_threshold;
    logic [31:0] cell_enable;
    int unsigned sss_offset;
    int unsigned candidate_spacing;
    int unsigned candidate_count;
    bit started;

    // sample buffer
    shortint sample_i[$];
    shortint sample_q[$];
    int written;

    // open windows and waiting jobs
    int window_start[$];
    int window_span[$];
    int job_span[$];
    int job_cell[$];
    int job_entry[$];

    // status
    longint unsigned late_jobs;
    bit peak_found;
    int peak_reference;
    int peak_lag;
    int peak_metric;
    longint unsigned windows_opened;

    // rsrp entries
    longint unsigned rsrp_sum[ENTRY_COUNT];
    int unsigned rsrp_count[ENTRY_COUNT];
    bit rsrp_known[ENTRY_COUNT];
    rsrp_update updates[$];
    rsrp_update sweep_jobs[$];

    function new(int index);
      this.index = index;
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        rsrp_sum[e] = 0;
        rsrp_count[e] = 0;
        rsrp_known[e] = 0;
      end
      reset();
    endfunction

    function void reset();
      drs_period = 0;
      drs_offset = 0;
      drs_duration = 0;
      drs_jitter = 0;
      scale_shift = 0;
      pss_threshold = 0;
      cell_enable = '0;
      sss_offset = 0;
      candidate_spacing = 0;
      candidate_count = 0;
      started = 0;
      sample_i.delete();
      sample_q.delete();
      written = 0;
      window_start.delete();
      window_span.delete();
      job_span.delete();
      job_cell.delete();
      job_entry.delete();
      clear_status();
      // entries are not reset, and a job cut by the reset may or may not have added
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        rsrp_known[e] = 0;
      end
      updates.delete();
    endfunction

    function void clear_status();
      late_jobs = 0;
      peak_found = 0;
      peak_reference = 0;
      peak_lag = 0;
      peak_metric = 0;
      windows_opened = 0;
    endfunction

    function void clear_rsrp();
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        rsrp_sum[e] = 0;
        rsrp_count[e] = 0;
        rsrp_known[e] = 1;
      end
      updates.delete();
    endfunction

    function void forget_rsrp();
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        rsrp_known[e] = 0;
      end
      updates.delete();
    endfunction

    function correlation_t correlate(int span, reference_t r);
      int xi[SPAN_SAMPLES];
      int xq[SPAN_SAMPLES];
      correlation_t result;
      for (int k = 0; k < SPAN_SAMPLES; k++) begin
        xi[k] = quantize(int'(sample_i[span + k]), int'(scale_shift));
        xq[k] = quantize(int'(sample_q[span + k]), int'(scale_shift));
      end
      result = correlate_window(xi, xq, r);
      result.lag = span + result.lag;
      return result;
    endfunction

    function void add_result(int entry, longint unsigned power, bit known);
      rsrp_update update;
      update = new(entry, power, known);
      updates.push_back(update);
      rsrp_sum[entry] = saturate_add(rsrp_sum[entry], power, SUM_LIMIT);
      rsrp_count[entry] = int'(saturate_add(longint'(rsrp_count[entry]), 1, 65535));
      if (!known) begin
        rsrp_known[entry] = 0;
      end
    endfunction
  endclass

  class dme_block;
    carrier_model carriers[CARRIER_COUNT];

    // reference table, not reset
    logic [31:0] reference_words[CELL_COUNT][8];
    bit reference_known[CELL_COUNT][8];

    // energy unit
    int unsigned rssi_window[SUBBAND_COUNT];
    longint unsigned ed_threshold[SUBBAND_COUNT];
    longint unsigned ed_energy[SUBBAND_COUNT];
    int ed_samples[SUBBAND_COUNT];
    bit ed_flag[SUBBAND_COUNT];
    longint unsigned rssi_energy[SUBBAND_COUNT];
    int unsigned rssi_samples[SUBBAND_COUNT];
    longint unsigned rssi_sum[SUBBAND_COUNT];
    int unsigned rssi_count[SUBBAND_COUNT];

    // occupancy statistics
    bit run_open[SUBBAND_COUNT];
    bit run_busy[SUBBAND_COUNT];
    int run_length[SUBBAND_COUNT];
    longint unsigned histogram[SUBBAND_COUNT][2][BIN_COUNT];
    bit histogram_known;
    bit header_sequence;

    // counters
    longint unsigned dropped_samples;
    longint unsigned unknown_packets;
    longint unsigned malformed_packets;

    // parser
    bit in_payload;
    int payload_left;
    int payload_address;
    bit payload_bad;

    function new();
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        carriers[c] = new(c);
      end
      for (int e = 0; e < CELL_COUNT; e++) begin
        for (int w = 0; w < 8; w++) begin
          reference_words[e][w] = '0;
          reference_known[e][w] = 0;
        end
      end
      histogram_known = 0;
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        for (int b = 0; b < 2; b++) begin
          for (int k = 0; k < BIN_COUNT; k++) begin
            histogram[s][b][k] = 0;
          end
        end
      end
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        carriers[c].reset();
      end
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        rssi_window[s] = 0;
        ed_threshold[s] = 0;
        ed_energy[s] = 0;
        ed_samples[s] = 0;
        ed_flag[s] = 0;
        rssi_energy[s] = 0;
        rssi_samples[s] = 0;
        rssi_sum[s] = 0;
        rssi_count[s] = 0;
        run_open[s] = 0;
        run_busy[s] = 0;
        run_length[s] = 0;
      end
      histogram_known = 0;
      header_sequence = 0;
      dropped_samples = 0;
      unknown_packets = 0;
      malformed_packets = 0;
      in_payload = 0;
      payload_left = 0;
      payload_address = 0;
      payload_bad = 0;
    endfunction

    // references

    function bit cell_reference_known(int e);
      for (int w = 0; w < 8; w++) begin
        if (!reference_known[e][w]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function reference_t cell_reference(int e);
      logic [7:0][31:0] words;
      for (int w = 0; w < 8; w++) begin
        words[w] = reference_words[e][w];
      end
      return reference_from_words(words);
    endfunction

    function void forget_reference(int e);
      for (int w = 0; w < 8; w++) begin
        reference_known[e][w] = 0;
      end
    endfunction

    // samples

    function void take_sample(logic [4:0] tag, shortint sample_i, shortint sample_q,
                              output bit window_end, output bit decision);
      window_end = 0;
      decision = 0;
      if (tag < 16) begin
        subband_sample(int'(tag), sample_i, sample_q, window_end, decision);
      end else if (tag < 20) begin
        ssb_sample(int'(tag) - 16, sample_i, sample_q);
      end else begin
        dropped_samples = saturate_add(dropped_samples, 1, COUNTER_LIMIT);
      end
    endfunction

    // align: the energy-detect windows in the mask restart, dropping their samples without a decision
    function void align_windows(logic [15:0] mask);
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        if (mask[s]) begin
          ed_energy[s] = 0;
          ed_samples[s] = 0;
        end
      end
    endfunction

    function void subband_sample(int s, shortint sample_i, shortint sample_q,
                                 output bit window_end, output bit decision);
      longint unsigned power;
      power = sample_power(int'(sample_i), int'(sample_q));
      window_end = 0;
      decision = 0;

      // energy detection
      ed_energy[s] += power;
      ed_samples[s]++;
      if (ed_samples[s] == ED_WINDOW) begin
        decision = ((ed_energy[s] >> 9) >= ed_threshold[s]);
        window_end = 1;
        ed_flag[s] = decision;
        ed_energy[s] = 0;
        ed_samples[s] = 0;
        run_length_update(s, decision);
      end

      // rssi
      if (rssi_window[s] != 0) begin
        rssi_energy[s] += power;
        rssi_samples[s]++;
        if (rssi_samples[s] == rssi_window[s]) begin
          rssi_sum[s] = rssi_energy[s];
          rssi_count[s] = int'(saturate_add(longint'(rssi_count[s]), 1, 65535));
          rssi_energy[s] = 0;
          rssi_samples[s] = 0;
        end
      end
    endfunction

    function void run_length_update(int s, bit busy);
      if (!run_open[s]) begin
        run_open[s] = 1;
        run_busy[s] = busy;
        run_length[s] = 1;
        return;
      end
      if (busy == run_busy[s]) begin
        run_length[s]++;
        return;
      end
      begin
        int bin;
        bin = (run_length[s] >= BIN_COUNT) ? BIN_COUNT - 1 : run_length[s] - 1;
        histogram[s][run_busy[s]][bin] = saturate_add(histogram[s][run_busy[s]][bin], 1, COUNTER_LIMIT);
      end
      run_busy[s] = busy;
      run_length[s] = 1;
    endfunction

    function void ssb_sample(int c, shortint sample_i, shortint sample_q);
      carrier_model car;
      int first;
      car = carriers[c];
      car.sample_i.push_back(sample_i);
      car.sample_q.push_back(sample_q);
      if (car.sample_i.size() % 2 != 0) begin
        return;
      end

      // a word is complete
      first = car.written;
      car.written = car.sample_i.size();
      for (int n = first; n < car.written; n++) begin
        if (car.started && car.drs_period != 0 && n >= int'(car.drs_offset)
            && ((n - int'(car.drs_offset)) % int'(car.drs_period)) == 0) begin

          // a window still open ends its search here
          for (int k = car.window_start.size() - 1; k >= 0; k--) begin
            if (n < car.window_start[k] + int'(car.drs_duration) + int'(car.drs_jitter)) begin
              car.window_start.delete(k);
              car.window_span.delete(k);
            end
          end
          car.windows_opened = saturate_add(car.windows_opened, 1, COUNTER_LIMIT);
          car.window_start.push_back(n);
          car.window_span.push_back(n);
        end
      end
      advance(c);
    endfunction

    // run every job whose samples are written: PSS spans in window order, then candidates
    function void advance(int c);
      carrier_model car;
      car = carriers[c];

      while (car.window_start.size() > 0) begin
        int n0;
        int span;
        correlation_t best;
        int best_reference;
        n0 = car.window_start[0];
        span = car.window_span[0];
        if (span >= n0 + int'(car.drs_duration) + int'(car.drs_jitter)) begin
          void'(car.window_start.pop_front());
          void'(car.window_span.pop_front());
          continue;
        end
        if (span + SPAN_SAMPLES > car.written) begin
          break;
        end
        best_reference = 0;
        for (int n = 0; n < 3; n++) begin
          correlation_t result;
          result = car.correlate(span, pss_reference(n));
          if (n == 0 || result.metric > best.metric) begin
            best = result;
            best_reference = n;
          end
        end
        if (best.metric >= int'(car.pss_threshold)) begin
          int count;
          car.peak_found = 1;
          car.peak_reference = best_reference;
          car.peak_lag = best.lag;
          car.peak_metric = best.metric;
          void'(car.window_start.pop_front());
          void'(car.window_span.pop_front());
          count = (car.candidate_count > 8) ? 8 : int'(car.candidate_count);
          for (int e = 0; e < CELL_COUNT; e++) begin
            if (car.cell_enable[e]) begin
              for (int i = 0; i < count; i++) begin
                car.job_span.push_back(floor_to_four(best.lag + int'(car.sss_offset)
                                                     + i * int'(car.candidate_spacing) - 8));
                car.job_cell.push_back(e);
                car.job_entry.push_back(8 * e + i);
              end
            end
          end
        end else begin
          car.window_span[0] = span + 16;
        end
      end

      for (int j = 0; j < car.job_span.size(); j++) begin
        int span;
        span = car.job_span[j];
        if (span + SPAN_SAMPLES <= car.written) begin
          run_job(c, car.job_cell[j], car.job_entry[j], span);
          car.job_span.delete(j);
          car.job_cell.delete(j);
          car.job_entry.delete(j);
          j--;
        end
      end
    endfunction

    function void run_job(int c, int e, int entry, int span);
      carrier_model car;
      correlation_t result;
      car = carriers[c];
      if (span < 0 || span < car.written - BUFFER_SAMPLES) begin
        car.late_jobs = saturate_add(car.late_jobs, 1, COUNTER_LIMIT);
        return;
      end
      result = car.correlate(span, cell_reference(e));
      car.add_result(entry, job_power(result.re, result.im), cell_reference_known(e));
    endfunction

    // spans of a sweep over the buffer as it stands
    function int sweep_origin(int c);
      int written;
      written = carriers[c].written;
      if (written <= BUFFER_SAMPLES) begin
        return 0;
      end
      return ((written - BUFFER_SAMPLES + 3) / 4) * 4;
    endfunction

    function int sweep_span_count(int c);
      int origin;
      int count;
      origin = sweep_origin(c);
      count = 0;
      for (int s = origin; s + SPAN_SAMPLES <= carriers[c].written; s += 16) begin
        count++;
      end
      return count;
    endfunction

    function int sweep_job_count(int c);
      return sweep_span_count(c) * $countones(carriers[c].cell_enable);
    endfunction

    function void sweep(int c);
      carrier_model car;
      int origin;
      int spans;
      car = carriers[c];
      origin = sweep_origin(c);
      spans = sweep_span_count(c);
      car.sweep_jobs.delete();
      for (int m = 0; m < spans; m++) begin
        for (int e = 0; e < CELL_COUNT; e++) begin
          if (car.cell_enable[e]) begin
            correlation_t result;
            longint unsigned power;
            bit known;
            rsrp_update job;
            result = car.correlate(origin + 16 * m, cell_reference(e));
            power = job_power(result.re, result.im);
            known = cell_reference_known(e);
            job = new(8 * e + m % 8, power, known);
            car.sweep_jobs.push_back(job);
            car.add_result(8 * e + m % 8, power, known);
          end
        end
      end
    endfunction

    // registers

    function bit register_write(int address, logic [31:0] data);
      if (address < 16'h0040) begin
        carrier_model car;
        car = carriers[address / 16];
        case (address % 16)
          0: car.drs_period = data[19:0];
          1: car.drs_offset = data[19:0];
          2: car.drs_duration = data[19:0];
          3: car.drs_jitter = data[19:0];
          4: car.scale_shift = data[2:0];
          5: car.pss_threshold = data[17:0];
          6: car.cell_enable = data;
          7: car.sss_offset = data[19:0];
          8: car.candidate_spacing = data[19:0];
          9: car.candidate_count = data[3:0];
          default: return 0;
        endcase
        return 1;
      end
      if (address >= 16'h0100 && address < 16'h0110) begin
        int s;
        s = address - 16'h0100;
        if (rssi_window[s] != data[15:0]) begin
          rssi_window[s] = data[15:0];
          rssi_energy[s] = 0;
          rssi_samples[s] = 0;
        end
        return 1;
      end
      if (address >= 16'h0110 && address < 16'h0120) begin
        ed_threshold[address - 16'h0110] = data;
        return 1;
      end
      if (address >= 16'h1000 && address < 16'h1100) begin
        int e;
        int w;
        e = (address - 16'h1000) / 8;
        w = (address - 16'h1000) % 8;
        reference_words[e][w] = data;
        reference_known[e][w] = 1;
        return 1;
      end
      return 0;
    endfunction

    // triggers

    function void start(logic [3:0] mask);
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        if (mask[c]) begin
          carriers[c].started = 1;
        end
      end
    endfunction

    // work not yet issued is dropped by a stop
    function void stop(logic [3:0] mask);
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        if (mask[c]) begin
          carriers[c].started = 0;
          carriers[c].window_start.delete();
          carriers[c].window_span.delete();
          carriers[c].job_span.delete();
          carriers[c].job_cell.delete();
          carriers[c].job_entry.delete();
        end
      end
    endfunction

    function void clear(logic [9:0] select);
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        if (select[c]) begin
          carriers[c].clear_rsrp();
        end
      end
      if (select[8]) begin
        for (int s = 0; s < SUBBAND_COUNT; s++) begin
          for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < BIN_COUNT; k++) begin
              histogram[s][b][k] = 0;
            end
          end
          run_open[s] = 0;
          run_length[s] = 0;
        end
        histogram_known = 1;
      end
      if (select[9]) begin
        dropped_samples = 0;
        unknown_packets = 0;
        malformed_packets = 0;
        for (int c = 0; c < CARRIER_COUNT; c++) begin
          carriers[c].clear_status();
        end
      end
    endfunction

    function void sweep_mask(logic [3:0] mask);
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        if (mask[c]) begin
          sweep(c);
        end
      end
    endfunction

    // reports

    function dme_report rsrp_report(int c);
      dme_report report;
      carrier_model car;
      car = carriers[c];
      report = new(KIND_RSRP, c);
      report.add({8'hA0, 8'(c), 16'd512}, 1);
      for (int e = 0; e < ENTRY_COUNT; e++) begin
        logic [47:0] sum;
        sum = car.rsrp_sum[e][47:0];
        report.add(sum[31:0], car.rsrp_known[e]);
        report.add({car.rsrp_count[e][15:0], sum[47:32]}, car.rsrp_known[e]);
      end
      return report;
    endfunction

    function dme_report histogram_report();
      dme_report report;
      report = new(KIND_HISTOGRAM, 0);
      report.add({8'hA1, 8'h00, 16'd1024}, 1);
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        for (int b = 0; b < 2; b++) begin
          for (int k = 0; k < BIN_COUNT; k++) begin
            report.add(histogram[s][b][k][31:0], histogram_known);
          end
        end
      end
      return report;
    endfunction

    function dme_report rssi_report();
      dme_report report;
      report = new(KIND_RSSI, 0);
      report.add({8'hA2, 8'h00, 16'd32}, 1);
      for (int s = 0; s < SUBBAND_COUNT; s++) begin
        logic [47:0] sum;
        sum = rssi_sum[s][47:0];
        report.add(sum[31:0], 1);
        report.add({rssi_count[s][15:0], sum[47:32]}, 1);
      end
      return report;
    endfunction

    function dme_report status_report();
      dme_report report;
      report = new(KIND_STATUS, 0);
      report.add({8'hA3, 8'h00, 16'd19}, 1);
      report.add(dropped_samples[31:0], 1);
      report.add(unknown_packets[31:0], 1);
      report.add(malformed_packets[31:0], 1);
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        report.add(carriers[c].late_jobs[31:0], 1);
      end
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        logic [31:0] word;
        word = '0;
        word[31] = carriers[c].peak_found;
        word[25:24] = 2'(carriers[c].peak_reference);
        word[23:0] = 24'(carriers[c].peak_lag);
        report.add(word, 1);
      end
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        report.add(32'(carriers[c].peak_metric), 1);
      end
      for (int c = 0; c < CARRIER_COUNT; c++) begin
        report.add(carriers[c].windows_opened[31:0], 1);
      end
      return report;
    endfunction

    // Each report sent carries the sequence bit in header bit 23, and the next one its complement.
    function dme_report make_report(int kind, int c);
      dme_report report;
      case (kind)
        KIND_RSRP: report = rsrp_report(c);
        KIND_HISTOGRAM: report = histogram_report();
        KIND_RSSI: report = rssi_report();
        default: report = status_report();
      endcase
      report.words[0][23] = header_sequence;
      header_sequence = ~header_sequence;
      return report;
    endfunction

    // packets, one word at a time; a report request returns what it must send

    function dme_report parse_word(logic [31:0] word);
      if (in_payload) begin
        if (!register_write(payload_address, word)) begin
          payload_bad = 1;
        end
        payload_address++;
        payload_left--;
        if (payload_left == 0) begin
          in_payload = 0;
          if (payload_bad) begin
            malformed_packets = saturate_add(malformed_packets, 1, COUNTER_LIMIT);
          end
        end
        return null;
      end

      case (word[31:24])
        8'h01: begin
          if (word[23:16] == 0) begin
            malformed_packets = saturate_add(malformed_packets, 1, COUNTER_LIMIT);
          end else begin
            in_payload = 1;
            payload_left = word[23:16];
            payload_address = word[15:0];
            payload_bad = 0;
          end
        end
        8'h02: start(word[3:0]);
        8'h03: stop(word[3:0]);
        8'h04: clear(word[9:0]);
        8'h05: sweep_mask(word[3:0]);
        8'h06: begin
          if (word[15:8] > 3) begin
            malformed_packets = saturate_add(malformed_packets, 1, COUNTER_LIMIT);
          end else begin
            return make_report(int'(word[15:8]), int'(word[1:0]));
          end
        end
        // An align acts at the port, through align_windows at its restart sample, and is not counted.
        8'h08: ;
        default: unknown_packets = saturate_add(unknown_packets, 1, COUNTER_LIMIT);
      endcase
      return null;
    endfunction
  endclass

endpackage

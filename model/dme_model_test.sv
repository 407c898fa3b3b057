module dme_model_test;
  import dme_model::*;

  int errors = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      $display("ERROR %s: seen %0d, expected %0d", what, seen, expected);
      errors++;
    end
  endtask

  initial begin
    logic [126:0] x;
    reference_t r;
    reference_t r1;
    int xi[SPAN_SAMPLES];
    int xq[SPAN_SAMPLES];
    correlation_t result;
    dme_block block;
    dme_report report;
    bit window_end;
    bit decision;
    logic [7:0][31:0] words;

    // m-sequence against the recurrence worked by hand
    x = pss_m_sequence();
    expect_equal("x(0..13)", {x[0], x[1], x[2], x[3], x[4], x[5], x[6], x[7], x[8], x[9], x[10], x[11], x[12], x[13]},
                 14'b01101111001110);
    expect_equal("ones in the m-sequence", $countones(x), 64);
    r = pss_reference(0);
    expect_equal("pss 0 tap 127 repeats tap 0", r.a[127], r.a[0]);
    r1 = pss_reference(1);
    expect_equal("pss 1 a[0] is x(43)", r1.a[0], x[43]);
    expect_equal("pss 1 b[0] is x(107)", r1.b[0], x[107]);
    expect_equal("pss 1 a[84] is x(0)", r1.a[84], x[0]);

    // reference words
    for (int w = 0; w < 8; w++) begin
      words[w] = 32'h9E37_79B9 * (w + 1);
    end
    r = reference_from_words(words);
    expect_equal("word 0 bit 2 is a[1]", r.a[1], words[0][2]);
    expect_equal("word 3 bit 7 is b[51]", r.b[51], words[3][7]);
    for (int w = 0; w < 8; w++) begin
      expect_equal("reference word round trip", reference_word(r, w), words[w]);
    end

    // quantization
    expect_equal("quantize -1 >> 0", quantize(-1, 0), -1);
    expect_equal("quantize -1 >> 3", quantize(-1, 3), -1);
    expect_equal("quantize -3 >> 1", quantize(-3, 1), -2);
    expect_equal("quantize 32767 >> 0", quantize(32767, 0), 127);
    expect_equal("quantize -32768 >> 7", quantize(-32768, 7), -128);
    expect_equal("quantize 300 >> 1", quantize(300, 1), 127);
    expect_equal("quantize 255 >> 1", quantize(255, 1), 127);
    expect_equal("quantize -257 >> 1", quantize(-257, 1), -129 < -128 ? -128 : -129);
    expect_equal("quantize 2047 >> 4", quantize(2047, 4), 127);
    expect_equal("quantize -2049 >> 4", quantize(-2049, 4), -128);

    // planted reference at lag 5: Re = 128 * 2 * 20
    r = pss_reference(2);
    for (int k = 0; k < SPAN_SAMPLES; k++) begin
      xi[k] = 0;
      xq[k] = 0;
    end
    for (int k = 0; k < TAP_COUNT; k++) begin
      xi[5 + k] = 20 * tap_real(r, k);
      xq[5 + k] = 20 * tap_imag(r, k);
    end
    result = correlate_window(xi, xq, r);
    expect_equal("planted lag", result.lag, 5);
    expect_equal("planted re", result.re, 5120);
    expect_equal("planted im", result.im, 0);
    expect_equal("planted metric", result.metric, 5120);

    // one sample 3+5j at position 20 is seen by every lag: tie goes to lag 0
    for (int k = 0; k < SPAN_SAMPLES; k++) begin
      xi[k] = 0;
      xq[k] = 0;
    end
    xi[20] = 3;
    xq[20] = 5;
    r.a = '0;
    r.b = '0;
    result = correlate_window(xi, xq, r);
    expect_equal("tie lag", result.lag, 0);
    expect_equal("(1-j)(3+5j) re", result.re, 8);
    expect_equal("(1-j)(3+5j) im", result.im, 2);
    r.a = '1;
    result = correlate_window(xi, xq, r);
    expect_equal("(-1-j)(3+5j) re", result.re, 2);
    expect_equal("(-1-j)(3+5j) im", result.im, -8);
    expect_equal("(-1-j)(3+5j) metric", result.metric, 10);

    // sample at position 142 is seen only by lag 15
    xi[20] = 0;
    xq[20] = 0;
    xi[142] = -7;
    r.a = '0;
    result = correlate_window(xi, xq, r);
    expect_equal("last sample lag", result.lag, 15);
    expect_equal("last sample re", result.re, -7);
    expect_equal("last sample im", result.im, 7);

    // powers and saturation
    expect_equal("power of full scale", sample_power(-32768, -32768), 64'h8000_0000);
    expect_equal("job power", job_power(-65536, 65535), 64'd4294967296 + 64'd4294836225);
    expect_equal("sum saturates", saturate_add(SUM_LIMIT - 5, 10, SUM_LIMIT), SUM_LIMIT);
    expect_equal("span floor", floor_to_four(101 + 140 + 40 - 8), 272);
    expect_equal("span floor below zero", floor_to_four(-5), -8);

    // energy detection at the threshold: E = 276 * 2 * 1000**2, E >> 9 = 1078125
    block = new();
    block.ed_threshold[3] = 1078125;
    block.ed_threshold[4] = 1078126;
    for (int n = 0; n < ED_WINDOW; n++) begin
      block.take_sample(5'd3, 16'sd1000, 16'sd1000, window_end, decision);
      expect_equal("window end only at 276", window_end, n == ED_WINDOW - 1);
      if (window_end) begin
        expect_equal("decision at threshold", decision, 1);
      end
      block.take_sample(5'd4, 16'sd1000, -16'sd1000, window_end, decision);
      if (window_end) begin
        expect_equal("decision one above threshold", decision, 0);
      end
    end

    // run lengths: busy busy idle busy closes a busy run of 2 and an idle run of 1
    block.clear(10'h100);
    block.ed_threshold[3] = 0;
    for (int w = 0; w < 4; w++) begin
      block.ed_threshold[3] = (w == 2) ? 32'hFFFF_FFFF : 0;
      for (int n = 0; n < ED_WINDOW; n++) begin
        block.take_sample(5'd3, 16'sd10, 16'sd10, window_end, decision);
      end
    end
    expect_equal("busy bin 1", block.histogram[3][1][1], 1);
    expect_equal("idle bin 0", block.histogram[3][0][0], 1);
    expect_equal("busy bin 0", block.histogram[3][1][0], 0);
    report = block.histogram_report();
    expect_equal("histogram report length", report.length(), 1025);
    expect_equal("histogram word 64*3+32+1", report.words[1 + 64 * 3 + 32 + 1], 1);
    expect_equal("histogram header", report.words[0], 32'hA100_0400);

    // rssi over 7 samples of power 200
    void'(block.parse_word(32'h0101_0105));
    void'(block.parse_word(32'd7));
    for (int n = 0; n < 15; n++) begin
      block.take_sample(5'd5, 16'sd10, 16'sd10, window_end, decision);
    end
    report = block.rssi_report();
    expect_equal("rssi sum", report.words[1 + 10], 1400);
    expect_equal("rssi count", report.words[1 + 11], 32'h0002_0000);

    // sweep spans
    block = new();
    for (int n = 0; n < 528; n++) begin
      block.take_sample(5'd17, 16'sd0, 16'sd0, window_end, decision);
    end
    expect_equal("origin at 528", block.sweep_origin(1), 16);
    expect_equal("spans at 528", block.sweep_span_count(1), 24);
    for (int n = 0; n < 300; n++) begin
      block.take_sample(5'd18, 16'sd0, 16'sd0, window_end, decision);
    end
    expect_equal("spans at 300", block.sweep_span_count(2), 10);
    block.take_sample(5'd19, 16'sd0, 16'sd0, window_end, decision);
    expect_equal("odd sample not written", block.carriers[3].written, 0);

    // packets and counters
    void'(block.parse_word(32'h0100_0000));
    void'(block.parse_word(32'h0700_0000));
    report = block.parse_word(32'h0600_0400);
    expect_equal("unknown report kind sends nothing", report == null, 1);
    void'(block.parse_word(32'h0102_000A));
    void'(block.parse_word(32'h0600_0300));
    void'(block.parse_word(32'h0600_0300));
    void'(block.parse_word(32'h0103_010F));
    void'(block.parse_word(32'd9));
    void'(block.parse_word(32'd11));
    void'(block.parse_word(32'd12));
    expect_equal("rssi window 15", block.rssi_window[15], 9);
    expect_equal("threshold 1", block.ed_threshold[1], 12);
    block.take_sample(5'd20, 16'sd0, 16'sd0, window_end, decision);
    report = block.parse_word(32'h0600_0300);
    expect_equal("status length", report.length(), 20);
    expect_equal("status header", report.words[0], 32'hA300_0013);
    expect_equal("dropped", report.words[1], 1);
    expect_equal("unknown", report.words[2], 1);
    expect_equal("malformed", report.words[3], 3);
    report = block.parse_word(32'h0600_0002);
    expect_equal("rsrp header", report.words[0], 32'hA002_0200);
    expect_equal("rsrp length", report.length(), 513);
    expect_equal("rsrp not cleared is unknown", report.known[1], 0);

    // window count saturates: 65536 windows of one sample
    block = new();
    void'(block.parse_word(32'h0101_0102));
    void'(block.parse_word(32'd1));
    for (int n = 0; n < 65536; n++) begin
      block.take_sample(5'd2, 16'sd1, 16'sd0, window_end, decision);
    end
    expect_equal("rssi count saturates", block.rssi_count[2], 65535);

    // a window opened at 64 while the one at 0 is open for 96 samples restarts the search
    block = new();
    block.carriers[0].drs_period = 64;
    block.carriers[0].drs_duration = 96;
    block.carriers[0].pss_threshold = 18'h3FFFF;
    block.start(4'h1);
    for (int n = 0; n < 66; n++) begin
      block.take_sample(5'd16, 16'sd0, 16'sd0, window_end, decision);
    end
    expect_equal("windows opened", block.carriers[0].windows_opened, 2);
    expect_equal("one window searched", block.carriers[0].window_start.size(), 1);
    expect_equal("searched window", block.carriers[0].window_start[0], 64);

    // with 64 samples of duration the window at 0 has closed and keeps its search
    block = new();
    block.carriers[0].drs_period = 64;
    block.carriers[0].drs_duration = 64;
    block.carriers[0].pss_threshold = 18'h3FFFF;
    block.start(4'h1);
    for (int n = 0; n < 66; n++) begin
      block.take_sample(5'd16, 16'sd0, 16'sd0, window_end, decision);
    end
    expect_equal("both windows searched", block.carriers[0].window_start.size(), 2);

    if (errors == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL %0d errors", errors);
    end
    $finish;
  end
endmodule

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int FLUSH = 256;
  localparam int LONGEST = 8192;
  localparam realtime PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  bit          inverting [CHAINS];
  bit          pattern [CHAINS][LONGEST + FLUSH];
  int unsigned wrong [CHAINS];
  int unsigned unknown [CHAINS];

  // The reset stays asserted and clk_ref stopped, so any flop that is not in shift keeps its unknown
  // start value. The synchronizer's clear is blocked by scan_mode.
  dme_top dut (
    .clk_ref       (1'b0),
    .rst_n         (1'b0),
    .smp_valid     (1'b0),
    .smp_i         (16'd0),
    .smp_q         (16'd0),
    .smp_tag       (5'd0),
    .msg_in_valid  (1'b0),
    .msg_in_data   (32'd0),
    .msg_in_ready  (),
    .msg_out_valid (),
    .msg_out_data  (),
    .msg_out_ready (1'b0),
    .ed_flag       (),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain lengths
  function automatic void read_lengths();
    string path;
    int    file;
    int    index;
    int    flops;
    int    inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, flops, inversion) != 3 || index != chain) begin
        $fatal(1, "%s holds no line for chain %0d", path, chain);
      end
      if (flops < 1 || flops > LONGEST) begin
        $fatal(1, "chain %0d has %0d flops", chain, flops);
      end
      length[chain] = flops;
      inverting[chain] = inversion != 0;
    end
    $fclose(file);
  endfunction

  // flush pattern
  // Each chain gets 0011 twice and then its own pseudo-random bits, so that a chain one flop longer or
  // shorter than traced fails as well.
  function automatic void make_pattern();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < LONGEST + FLUSH; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = bit_index < 8 ? bit_index[1] : state[0];
      end
    end
  endfunction

  initial begin
    int unsigned cycles;
    int unsigned failed;
    int unsigned expected;
    read_lengths();
    make_pattern();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = length[chain] + FLUSH > cycles ? length[chain] + FLUSH : cycles;
    end

    // shift
    // Inputs change while scan_clk is low and outputs are read just before the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + FLUSH) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverting[chain];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected[0]) begin
            wrong[chain]++;
          end
        end
      end
      #(PERIOD * 0.1);
      scan_clk = 1'b1;
      #(PERIOD * 0.5);
      scan_clk = 1'b0;
    end

    // report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits flushed, %0d wrong, %0d unknown", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", FLUSH, wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    $display("shift cycles: %0d", cycles);
    if (failed != 0) begin
      $error("scan flush: FAIL on %0d chains", failed);
    end else begin
      $display("scan flush: PASS");
    end
    $finish;
  end

endmodule

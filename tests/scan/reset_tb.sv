`timescale 1ns / 1ps

module reset_tb;

  realtime period = 0.9042;
  localparam int RESET_CYCLES = 4;
  localparam int KNOWN_BY = 16;
  localparam int RUN_CYCLES = 100;

  // release at the 13th clk_ref edge that sees rst_n high, and msg_in_ready high from the next
  localparam int RELEASE_EDGE = 13;

  logic        clk_ref = 1'b0;
  logic        rst_n = 1'b0;
  wire         msg_in_ready;
  wire         msg_out_valid;
  wire  [31:0] msg_out_data;
  wire  [15:0] ed_flag;
  wire  [15:0] scan_out;

  // The data inputs stay unknown while their valid is low, as a real sender may leave them.
  dme_top dut (
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .smp_valid     (1'b0),
    .smp_i         (16'bx),
    .smp_q         (16'bx),
    .smp_tag       (5'bx),
    .msg_in_valid  (1'b0),
    .msg_in_data   (32'bx),
    .msg_in_ready  (msg_in_ready),
    .msg_out_valid (msg_out_valid),
    .msg_out_data  (msg_out_data),
    .msg_out_ready (1'b1),
    .ed_flag       (ed_flag),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clk_ref at the grade's period
  initial void'($value$plusargs("period_ns=%f", period));
  always #(period / 2) clk_ref = ~clk_ref;

  // clk_ref edges that see rst_n high
  int high_edges = 0;
  int ready_edge = -1;

  always @(posedge clk_ref) begin
    if (rst_n) begin
      high_edges++;
    end
  end

  string names [4] = '{"msg_in_ready", "msg_out_valid", "ed_flag", "scan_out"};
  int    known_from [4] = '{-1, -1, -1, -1};
  int    faults [4];

  // check one output
  // An output that turns unknown again is known only from its last change on.
  function automatic void watch(int output_index, logic [15:0] value, int width, bit must_be_low, int cycle);
    string text;
    if ($isunknown(value)) begin
      known_from[output_index] = -1;
    end else if (known_from[output_index] < 0) begin
      known_from[output_index] = cycle;
    end
    if (cycle >= KNOWN_BY && ($isunknown(value) || (must_be_low && value != 0))) begin
      if (faults[output_index] == 0) begin
        text = $sformatf("%b", value);
        $display("cycle %0d: %s is %s", cycle, names[output_index], text.substr(16 - width, 15));
      end
      faults[output_index]++;
    end
  endfunction

  // Outputs are read at each falling edge of clk_ref, counted from the fall of rst_n.
  initial begin
    int failed;
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_ref);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      watch(0, {15'd0, msg_in_ready}, 1, 1'b0, cycle);
      watch(1, {15'd0, msg_out_valid}, 1, 1'b0, cycle);
      watch(2, ed_flag, 16, 1'b0, cycle);
      watch(3, scan_out, 16, 1'b1, cycle);
      if (rst_n && ready_edge < 0 && msg_in_ready === 1'b1) begin
        ready_edge = high_edges;
      end
    end

    // report
    $display("rst_n low for %0d cycles, then %0d cycles run, outputs checked from cycle %0d", RESET_CYCLES,
             RUN_CYCLES, KNOWN_BY);
    if (ready_edge < 0) begin
      $display("rst_n high: msg_in_ready never rose, release expected at clk_ref edge %0d", RELEASE_EDGE);
    end else begin
      $display("rst_n high: msg_in_ready rose at clk_ref edge %0d, so the release was edge %0d, expected %0d",
               ready_edge, ready_edge - 1, RELEASE_EDGE);
    end
    if (ready_edge != RELEASE_EDGE + 1) begin
      $error("release edge: FAIL");
    end else begin
      $display("release edge: PASS");
    end
    failed = 0;
    for (int output_index = 0; output_index < 4; output_index++) begin
      if (known_from[output_index] < 0) begin
        $display("%s: unknown at the end, %0d faulty cycles", names[output_index], faults[output_index]);
      end else begin
        $display("%s: known from cycle %0d, %0d faulty cycles", names[output_index], known_from[output_index],
                 faults[output_index]);
      end
      if (faults[output_index] != 0 || known_from[output_index] < 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("unknown control outputs: FAIL on %0d outputs", failed);
    end else begin
      $display("unknown control outputs: PASS");
    end
    $finish;
  end

endmodule

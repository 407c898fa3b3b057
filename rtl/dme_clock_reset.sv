module dme_clock_reset (
  input  logic clk_ref,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clock_ref,
  output logic clock_div2,
  output logic clock_div4,
  output logic reset_ref,
  output logic reset_div2,
  output logic reset_div4,
  output logic div2_last,
  output logic div4_last
);

  logic root_clock;
  logic ref_enable;
  logic [1:0] count;
  logic [1:0] count_next;
  logic div4_enable;
  logic sync_reset;
  logic hold_0;
  logic hold_1;
  logic sequence_active;
  logic sequence_next;
  logic divider_clear;
  logic [2:0] settle_cycles;
  logic release_now;

  // root mux
  dme_clock_mux u_clock_mux (
    .clock_0 (clk_ref),
    .clock_1 (scan_clk),
    .select  (scan_mode),
    .clock   (root_clock)
  );

  // Tie the clk_ref gate open. Its falling-edge arc is conditional on the enable pins in the kit's view, so
  // the flow times it from a copy of that view without the condition, as sign-off does.
  assign ref_enable = 1'b1;

  // root clock gates
  dme_clock_gate u_gate_ref (
    .clk         (root_clock),
    .enable      (ref_enable),
    .test_enable (scan_en),
    .gated_clock (clock_ref)
  );

  dme_clock_gate u_gate_div2 (
    .clk         (root_clock),
    .enable      (count[0]),
    .test_enable (scan_en),
    .gated_clock (clock_div2)
  );

  dme_clock_gate u_gate_div4 (
    .clk         (root_clock),
    .enable      (div4_enable),
    .test_enable (scan_en),
    .gated_clock (clock_div4)
  );

  // divider
  // The counter has no reset, since any count is a valid phase until the clear at the end of reset aligns it.
  // A gate passes the edge that ends a cycle in which its enable is high, so count 1 and 3 open the clk_div2
  // gate and count 3 opens the clk_div4 gate. The edge that ends count 3 is common to all three clocks.
  assign count_next = divider_clear ? 2'd0 : count + 2'd1;

  always_ff @(posedge clock_ref) begin
    count <= count_next;
    div4_enable <= (count_next == 2'd3);
  end

  // cycle markers
  // These copy the gate enables, so the wide fanout into the units stays off the gate enable nets.
  always_ff @(posedge clock_ref) begin
    div2_last <= count_next[0];
    div4_last <= (count_next == 2'd3);
  end

  // reset synchronizer
  dme_reset_sync u_reset_sync (
    .clk       (clock_ref),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (sync_reset)
  );

  // two plain stages after the synchronizer
  // Nothing reads the asynchronously cleared stage but hold_0, so every reset below changes only on a clock edge.
  always_ff @(posedge clock_ref) begin
    hold_0 <= sync_reset;
    hold_1 <= hold_0;
  end

  // sequencer
  // Clear the divider once, in the first cycle after the synchronized rst_n is released. That edge is known
  // even from an unknown power-up state, where a clear at the start of reset would leave the count unknown.
  always_ff @(posedge clock_ref) begin
    if (hold_1)
      settle_cycles <= 3'd0;
    else if (settle_cycles != 3'd7)
      settle_cycles <= settle_cycles + 3'd1;
  end

  assign divider_clear = ~hold_1 & (settle_cycles == 3'd0);

  // Release eight cycles after the clear, at the edge that ends count 3, where the three clocks rise together
  // and clk_div4 has risen twice in reset.
  assign release_now = (settle_cycles == 3'd7) & (count == 2'd3);
  assign sequence_next = hold_1 | (sequence_active & ~release_now);

  // domain resets
  always_ff @(posedge clock_ref) begin
    sequence_active <= sequence_next;
    reset_ref <= sequence_next;
    reset_div2 <= sequence_next;
    reset_div4 <= sequence_next;
  end

endmodule

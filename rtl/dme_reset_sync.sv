module dme_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic clear_n;
  logic first_n;

  // clear blocked in scan mode
  assign clear_n = reset_n | scan_mode;

  // The kit flop has only QN, so the first stage is set by the clear and the second is
  // preset, which makes the output an active-high reset with no inverter in the chain.
  DFFASRHQNx1_ASAP7_75t_L u_stage_0 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (clear_n),
    .RESETN (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
    .CLK    (clk),
    .D      (first_n),
    .SETN   (1'b1),
    .RESETN (clear_n),
    .QN     (reset)
  );

endmodule

module dme_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  logic select_n;

  // select inverter
  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // kit has no mux cell, so one AO22 forms it and its Y pin is the root of every tree
  AO22x2_ASAP7_75t_L u_and_or (
    .A1 (clock_0),
    .A2 (select_n),
    .B1 (clock_1),
    .B2 (select),
    .Y  (clock)
  );

endmodule

module dme_pss_reference (
  input  logic [6:0] tap_index,
  output logic [2:0] tap_a,
  output logic [2:0] tap_b
);

  // NR PSS m-sequence x(0) to x(126)
  function automatic logic [126:0] m_sequence();
    logic [126:0] x;
    x = '0;
    x[6:0] = 7'b1110110;
    for (int i = 0; i < 120; i++) begin
      x[i + 7] = x[i + 4] ^ x[i];
    end
    return x;
  endfunction

  // taps of the three references, 128 per reference, with a cyclic shift
  function automatic logic [383:0] reference_bits(input int shift);
    logic [126:0] x;
    logic [383:0] bits;
    x = m_sequence();
    bits = '0;
    for (int n = 0; n < 3; n++) begin
      for (int k = 0; k < 128; k++) begin
        bits[128 * n + k] = x[(k + 43 * n + shift) % 127];
      end
    end
    return bits;
  endfunction

  localparam logic [383:0] REFERENCE_A = reference_bits(0);
  localparam logic [383:0] REFERENCE_B = reference_bits(64);

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      tap_a[n] = REFERENCE_A[128 * n + int'(tap_index)];
      tap_b[n] = REFERENCE_B[128 * n + int'(tap_index)];
    end
  end

endmodule

module dme_energy_power (
  input  logic        clk_div2,
  input  logic        rst_div2,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [4:0]  sample_tag,
  output logic        power_valid,
  output logic [3:0]  power_subband,
  output logic [30:0] i_power,
  output logic [30:0] q_power
);

  logic [30:0] i_square;
  logic [30:0] q_square;

  // A square is at most 2**30, so 31 bits hold it.
  assign i_square = 31'($signed(sample_i) * $signed(sample_i));
  assign q_square = 31'($signed(sample_q) * $signed(sample_q));

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= sample_valid & ~sample_tag[4];
    end
  end

  always_ff @(posedge clk_div2) begin
    power_subband <= sample_tag[3:0];
    i_power <= i_square;
    q_power <= q_square;
  end

endmodule

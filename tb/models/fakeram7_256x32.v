module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [31:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [31:0] memory [0:255];

  // a write cycle also reads the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule

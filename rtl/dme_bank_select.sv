module dme_bank_select (
  input  logic             clk_ref,
  input  logic [7:0][63:0] read_data,
  input  logic [2:0]       select,
  output logic [63:0]      word
);

  // Keep this a plain 8:1 select into the register. The read path already spends the RAM access and the wire.
  always_ff @(posedge clk_ref) begin
    word <= read_data[select];
  end

endmodule

module dme_occupancy_bank (
  input  logic           clk_div4,
  input  logic           rst_div4,
  input  logic           hold,
  input  logic           sweep,
  input  logic [7:0]     sweep_address,
  input  logic [3:0]     pending,
  input  logic [3:0]     pending_busy,
  input  logic [3:0][4:0] pending_bin,
  input  logic           read_issue,
  input  logic [7:0]     read_address,
  input  logic [31:0]    ram_read_data,
  output logic [3:0]     taken,
  output logic           free,
  output logic           ram_enable,
  output logic           ram_write_enable,
  output logic [7:0]     ram_address,
  output logic [31:0]    ram_write_data
);

  logic       update_issue;
  logic [1:0] update_subband;
  logic [7:0] update_read_address;
  logic       update_write;
  logic [7:0] update_address;

  // update arbitration
  always_comb begin
    update_subband = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (pending[j]) begin
        update_subband = 2'(j);
      end
    end
  end

  assign update_issue = |pending & ~update_write & ~hold;
  assign update_read_address = {update_subband, pending_busy[update_subband], pending_bin[update_subband]};
  assign taken = update_issue ? 4'b0001 << update_subband : 4'b0000;
  assign free = ~|pending & ~update_write & ~hold;

  // read then write of one bin
  always_ff @(posedge clk_div4) begin
    if (rst_div4 | hold) begin
      update_write <= 1'b0;
    end else begin
      update_write <= update_issue;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (update_issue) begin
      update_address <= update_read_address;
    end
  end

  // RAM port
  always_comb begin
    ram_enable = 1'b0;
    ram_write_enable = 1'b0;
    ram_address = read_address;
    ram_write_data = '0;
    if (sweep) begin
      ram_enable = 1'b1;
      ram_write_enable = 1'b1;
      ram_address = sweep_address;
    end else if (update_write) begin
      ram_enable = 1'b1;
      ram_write_enable = 1'b1;
      ram_address = update_address;
      ram_write_data = ram_read_data + {31'd0, ~&ram_read_data};
    end else if (update_issue) begin
      ram_enable = 1'b1;
      ram_address = update_read_address;
    end else if (read_issue) begin
      ram_enable = 1'b1;
    end
  end

endmodule

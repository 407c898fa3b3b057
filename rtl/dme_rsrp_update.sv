module dme_rsrp_update (
  input  logic             clk_div2,
  input  logic             rst_div2,
  input  logic             upstream_busy,
  input  logic             power_valid,
  input  logic [7:0]       power_entry,
  input  logic [33:0]      power,
  input  logic             clear_request,
  input  logic             report_request,
  input  logic [7:0]       report_entry,
  output logic             report_accept,
  output logic [63:0]      report_data,
  output logic             clear_busy,
  output logic             update_busy,
  output logic [1:0]       read_enable,
  output logic [6:0]       read_address,
  input  logic [1:0][63:0] read_data,
  output logic [1:0]       write_enable,
  output logic [6:0]       write_address,
  output logic [63:0]      write_data
);

  // read port: updates first, then report reads
  logic [7:0] read_entry;

  assign report_accept = report_request && !power_valid;
  assign read_entry = power_valid ? power_entry : report_entry;
  assign read_enable[0] = (power_valid || report_accept) && !read_entry[7];
  assign read_enable[1] = (power_valid || report_accept) && read_entry[7];
  assign read_address = read_entry[6:0];

  // update cycle: read, forward, add, write
  logic        update_valid;
  logic [7:0]  update_entry;
  logic [33:0] update_power;
  logic        last_valid;
  logic [6:0]  last_address;
  logic [1:0]  last_banks;
  logic [63:0] last_data;
  logic [63:0] stored;
  logic [48:0] sum;
  logic [47:0] sum_saturated;
  logic [15:0] count_next;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      update_valid <= 1'b0;
      update_entry <= '0;
      update_power <= '0;
    end else begin
      update_valid <= power_valid;
      update_entry <= read_entry;
      update_power <= power;
    end
  end

  // take the word being written when the read met a write to the same entry
  assign stored = (last_valid && (last_address == update_entry[6:0]) && last_banks[update_entry[7]])
                ? last_data
                : read_data[update_entry[7]];

  assign sum = {1'b0, stored[47:0]} + {15'd0, update_power};
  assign sum_saturated = sum[48] ? 48'hffffffffffff : sum[47:0];
  assign count_next = (stored[63:48] == 16'hffff) ? 16'hffff : (stored[63:48] + 16'd1);
  assign report_data = stored;

  // clear sweep, after updates
  logic       clear_previous;
  logic       clear_active;
  logic       clear_active_next;
  logic [6:0] clear_address;
  logic       clear_write;

  assign clear_write = clear_active && !update_valid;

  always_comb begin
    clear_active_next = clear_active;
    if (clear_request && !clear_previous) begin
      clear_active_next = 1'b1;
    end else if (clear_write && (clear_address == 7'd127)) begin
      clear_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      clear_previous <= 1'b0;
      clear_active <= 1'b0;
      clear_address <= '0;
      clear_busy <= 1'b0;
    end else begin
      clear_previous <= clear_request;
      clear_active <= clear_active_next;
      clear_busy <= clear_request || clear_active_next;
      if (clear_request && !clear_previous) begin
        clear_address <= '0;
      end else if (clear_write) begin
        clear_address <= clear_address + 7'd1;
      end
    end
  end

  // write port
  always_comb begin
    write_enable = '0;
    write_address = clear_address;
    write_data = '0;
    if (update_valid) begin
      write_enable[update_entry[7]] = 1'b1;
      write_address = update_entry[6:0];
      write_data = {count_next, sum_saturated};
    end else if (clear_write) begin
      write_enable = 2'b11;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      last_valid <= 1'b0;
      last_address <= '0;
      last_banks <= '0;
      last_data <= '0;
    end else begin
      last_valid <= write_enable != 2'b00;
      last_address <= write_address;
      last_banks <= write_enable;
      last_data <= write_data;
    end
  end

  // busy levels from the next state of the pipeline
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      update_busy <= 1'b0;
    end else begin
      update_busy <= upstream_busy || power_valid;
    end
  end

endmodule

module dme_rsrp (
  input  logic             clk_div2,
  input  logic             rst_div2,
  input  logic [3:0]       handoff_valid,
  input  logic [3:0][4:0]  handoff_cell,
  input  logic [3:0][2:0]  handoff_index,
  input  logic [3:0][16:0] handoff_re,
  input  logic [3:0][16:0] handoff_im,
  input  logic [3:0]       clear_request,
  input  logic             read_request,
  input  logic [1:0]       read_carrier,
  input  logic [7:0]       read_entry,
  output logic [3:0]       clear_busy,
  output logic [3:0]       update_busy,
  output logic             read_done,
  output logic [63:0]      read_data
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_WAIT,
    READ_DONE
  } read_state_t;

  // bank ports, bank = 2 * carrier + cell[4]
  logic [7:0]        bank_read_enable;
  logic [7:0][6:0]   bank_read_address;
  logic [7:0][63:0]  bank_read_data;
  logic [7:0]        bank_write_enable;
  logic [7:0][6:0]   bank_write_address;
  logic [7:0][63:0]  bank_write_data;

  // report read
  read_state_t       read_state;
  logic [1:0]        report_carrier;
  logic [7:0]        report_entry;
  logic [3:0]        report_request;
  logic [3:0]        report_accept;
  logic [3:0][63:0]  report_data;

  always_comb begin
    report_request = '0;
    if (read_state == READ_ISSUE) begin
      report_request[report_carrier] = 1'b1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      read_state <= READ_IDLE;
      report_carrier <= '0;
      report_entry <= '0;
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_request) begin
            report_carrier <= read_carrier;
            report_entry <= read_entry;
            read_state <= READ_ISSUE;
          end
        end

        READ_ISSUE: begin
          if (report_accept[report_carrier]) begin
            read_state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          read_data <= report_data[report_carrier];
          read_done <= 1'b1;
          read_state <= READ_DONE;
        end

        READ_DONE: begin
          if (!read_request) begin
            read_done <= 1'b0;
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // input registers, loaded from the hand-off registers through one 2:1 select
  logic [3:0]       input_valid;
  logic [3:0][7:0]  input_entry;
  logic [3:0][16:0] input_re;
  logic [3:0][16:0] input_im;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      input_valid <= '0;
    end else begin
      input_valid <= handoff_valid;
    end
  end

  // datapath only, qualified by input_valid
  for (genvar c = 0; c < 4; c++) begin : gen_input
    always_ff @(posedge clk_div2) begin
      if (handoff_valid[c]) begin
        input_entry[c] <= {handoff_cell[c], handoff_index[c]};
        input_re[c] <= handoff_re[c];
        input_im[c] <= handoff_im[c];
      end
    end
  end

  // share one squaring stage, since the hand-off sets at most one carrier's
  // valid in a clk_div2 cycle
  logic [7:0]       selected_entry;
  logic [16:0]      selected_re;
  logic [16:0]      selected_im;
  logic [3:0]       power_valid;
  logic [7:0]       power_entry;
  logic [33:0]      power;

  always_comb begin
    selected_entry = '0;
    selected_re = '0;
    selected_im = '0;
    for (int c = 0; c < 4; c++) begin
      if (input_valid[c]) begin
        selected_entry = selected_entry | input_entry[c];
        selected_re = selected_re | input_re[c];
        selected_im = selected_im | input_im[c];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      power_valid <= '0;
    end else begin
      power_valid <= input_valid;
    end
  end

  // datapath only, qualified by power_valid
  always_ff @(posedge clk_div2) begin
    power_entry <= selected_entry;
    power <= 34'($signed(selected_re) * $signed(selected_re)) + 34'($signed(selected_im) * $signed(selected_im));
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2) begin
      one_update: assert ($onehot0(handoff_valid));
    end
  end

  // update pipelines
  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    dme_rsrp_update u_update (
      .clk_div2       (clk_div2),
      .rst_div2       (rst_div2),
      .upstream_busy  (handoff_valid[c] || input_valid[c]),
      .power_valid    (power_valid[c]),
      .power_entry    (power_entry),
      .power          (power),
      .clear_request  (clear_request[c]),
      .report_request (report_request[c]),
      .report_entry   (report_entry),
      .report_accept  (report_accept[c]),
      .report_data    (report_data[c]),
      .clear_busy     (clear_busy[c]),
      .update_busy    (update_busy[c]),
      .read_enable    (bank_read_enable[2*c+1:2*c]),
      .read_address   (bank_read_address[2*c]),
      .read_data      (bank_read_data[2*c+1:2*c]),
      .write_enable   (bank_write_enable[2*c+1:2*c]),
      .write_address  (bank_write_address[2*c]),
      .write_data     (bank_write_data[2*c])
    );

    // both banks of a carrier share its addresses and write data
    assign bank_read_address[2*c+1] = bank_read_address[2*c];
    assign bank_write_address[2*c+1] = bank_write_address[2*c];
    assign bank_write_data[2*c+1] = bank_write_data[2*c];
  end

  // entry memories
  dme_regfile_128x64 u_bank_0 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  dme_regfile_128x64 u_bank_1 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

  dme_regfile_128x64 u_bank_2 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2])
  );

  dme_regfile_128x64 u_bank_3 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3])
  );

  dme_regfile_128x64 u_bank_4 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[4]),
    .write_data    (bank_write_data[4]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[4]),
    .read_data     (bank_read_data[4])
  );

  dme_regfile_128x64 u_bank_5 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[5]),
    .write_data    (bank_write_data[5]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[5]),
    .read_data     (bank_read_data[5])
  );

  dme_regfile_128x64 u_bank_6 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[6]),
    .write_data    (bank_write_data[6]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[6]),
    .read_data     (bank_read_data[6])
  );

  dme_regfile_128x64 u_bank_7 (
    .wclk          (clk_div2),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[7]),
    .write_data    (bank_write_data[7]),
    .rclk          (clk_div2),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[7]),
    .read_data     (bank_read_data[7])
  );

endmodule

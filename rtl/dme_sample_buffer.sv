module dme_sample_buffer (
  input  logic                 clk_ref,
  input  logic                 clk_div2,
  input  logic                 rst_div2,

  // sample pairs, slot 0 first
  input  logic [1:0]           pair_valid,
  input  logic [1:0][15:0]     pair_i,
  input  logic [1:0][15:0]     pair_q,
  input  logic [1:0][4:0]      pair_tag,

  // reads
  input  logic [7:0]           read_enable,
  input  logic [7:0][6:0]      read_address,
  output logic [7:0][63:0]     read_data,

  output logic [3:0][23:0]     written_samples
);

  // Samples of carrier c (tag 16 + c) are paired into words of the word format, and word k goes to bank
  // 2c + k[0] at address k[7:1]. With a held even sample and two new samples a carrier completes at most one
  // word in a cycle. The count moves when the word is in the RAM, one cycle after the write register.
  logic [3:0]        held_valid;
  logic [3:0][31:0]  held_sample;
  logic [3:0][7:0]   word_index;
  logic [3:0]        write_valid;
  logic [3:0]        write_parity;
  logic [3:0][6:0]   write_address;
  logic [3:0][63:0]  write_data;

  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    logic [1:0]  taken;
    logic [31:0] sample_0;
    logic [31:0] sample_1;
    logic [31:0] first_sample;
    logic [31:0] second_sample;
    logic [1:0]  count;

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        taken[s] = pair_valid[s] && (pair_tag[s] == 5'(16 + c));
      end
      sample_0 = {pair_q[0], pair_i[0]};
      sample_1 = {pair_q[1], pair_i[1]};

      // the earlier new sample of this carrier
      first_sample = taken[0] ? sample_0 : sample_1;
      second_sample = sample_1;
      count = 2'(taken[0]) + 2'(taken[1]);
    end

    // pairing
    always_ff @(posedge clk_div2) begin
      if (rst_div2) begin
        held_valid[c] <= 1'b0;
        word_index[c] <= '0;
        write_valid[c] <= 1'b0;
      end else begin
        write_valid[c] <= 1'b0;
        if (held_valid[c] && (count != 2'd0)) begin
          write_valid[c] <= 1'b1;
          word_index[c] <= word_index[c] + 8'd1;
          held_valid[c] <= count == 2'd2;
        end else if (!held_valid[c] && (count == 2'd2)) begin
          write_valid[c] <= 1'b1;
          word_index[c] <= word_index[c] + 8'd1;
        end else if (!held_valid[c] && (count == 2'd1)) begin
          held_valid[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_div2) begin
      write_parity[c] <= word_index[c][0];
      write_address[c] <= word_index[c][7:1];
      if (held_valid[c]) begin
        write_data[c] <= {first_sample, held_sample[c]};
        if (count == 2'd2) begin
          held_sample[c] <= second_sample;
        end
      end else begin
        write_data[c] <= {second_sample, sample_0};
        if (count != 2'd0) begin
          held_sample[c] <= first_sample;
        end
      end
    end

    // samples in the RAM
    always_ff @(posedge clk_div2) begin
      if (rst_div2) begin
        written_samples[c] <= '0;
      end else if (write_valid[c]) begin
        written_samples[c] <= written_samples[c] + 24'd2;
      end
    end

    // banks
    for (genvar parity = 0; parity < 2; parity++) begin : gen_bank
      dme_regfile_128x64 u_bank (
        .wclk          (clk_div2),
        .write_enable  (write_valid[c] && (write_parity[c] == 1'(parity))),
        .write_address (write_address[c]),
        .write_data    (write_data[c]),
        .rclk          (clk_ref),
        .read_enable   (read_enable[2 * c + parity]),
        .read_address  (read_address[2 * c + parity]),
        .read_data     (read_data[2 * c + parity])
      );
    end
  end

endmodule

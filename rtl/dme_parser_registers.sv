module dme_parser_registers (
  input  logic              clk_div4,
  input  logic              rst_div4,
  input  logic              write_enable,
  input  logic [15:0]       write_address,
  input  logic [31:0]       write_data,
  output logic              mapped,
  output logic [3:0][19:0]  drs_period,
  output logic [3:0][19:0]  drs_offset,
  output logic [3:0][19:0]  drs_duration,
  output logic [3:0][19:0]  drs_jitter,
  output logic [3:0][2:0]   scale_shift,
  output logic [3:0][17:0]  pss_threshold,
  output logic [3:0][31:0]  cell_enable,
  output logic [3:0][19:0]  sss_offset,
  output logic [3:0][19:0]  candidate_spacing,
  output logic [3:0][3:0]   candidate_count,
  output logic [15:0][15:0] rssi_window,
  output logic [15:0][31:0] ed_threshold
);

  localparam logic [3:0] DRS_PERIOD = 4'h0;
  localparam logic [3:0] DRS_OFFSET = 4'h1;
  localparam logic [3:0] DRS_DURATION = 4'h2;
  localparam logic [3:0] DRS_JITTER = 4'h3;
  localparam logic [3:0] SCALE_SHIFT = 4'h4;
  localparam logic [3:0] PSS_THRESHOLD = 4'h5;
  localparam logic [3:0] CELL_ENABLE = 4'h6;
  localparam logic [3:0] SSS_OFFSET = 4'h7;
  localparam logic [3:0] CANDIDATE_SPACING = 4'h8;
  localparam logic [3:0] CANDIDATE_COUNT = 4'h9;

  logic       carrier_range;
  logic       subband_range;
  logic [1:0] carrier;
  logic [3:0] offset;
  logic [3:0] subband;
  logic [3:0] count_limited;

  // address decode
  assign carrier_range = write_address[15:6] == 10'h000;
  assign subband_range = write_address[15:5] == 11'h008;
  assign carrier = write_address[5:4];
  assign offset = write_address[3:0];
  assign subband = write_address[3:0];
  assign mapped = (carrier_range & (offset <= CANDIDATE_COUNT)) | subband_range;

  // a count above 8 is taken as 8
  assign count_limited = (write_data[3:0] > 4'd8) ? 4'd8 : write_data[3:0];

  // carrier registers
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      drs_period <= '0;
      drs_offset <= '0;
      drs_duration <= '0;
      drs_jitter <= '0;
      scale_shift <= '0;
      pss_threshold <= '0;
      cell_enable <= '0;
      sss_offset <= '0;
      candidate_spacing <= '0;
      candidate_count <= '0;
    end else if (write_enable & carrier_range) begin
      case (offset)
        DRS_PERIOD: drs_period[carrier] <= write_data[19:0];
        DRS_OFFSET: drs_offset[carrier] <= write_data[19:0];
        DRS_DURATION: drs_duration[carrier] <= write_data[19:0];
        DRS_JITTER: drs_jitter[carrier] <= write_data[19:0];
        SCALE_SHIFT: scale_shift[carrier] <= write_data[2:0];
        PSS_THRESHOLD: pss_threshold[carrier] <= write_data[17:0];
        CELL_ENABLE: cell_enable[carrier] <= write_data;
        SSS_OFFSET: sss_offset[carrier] <= write_data[19:0];
        CANDIDATE_SPACING: candidate_spacing[carrier] <= write_data[19:0];
        CANDIDATE_COUNT: candidate_count[carrier] <= count_limited;
        default: ;
      endcase
    end
  end

  // subband registers
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      rssi_window <= '0;
      ed_threshold <= '0;
    end else if (write_enable & subband_range) begin
      if (write_address[4]) begin
        ed_threshold[subband] <= write_data;
      end else begin
        rssi_window[subband] <= write_data[15:0];
      end
    end
  end

endmodule

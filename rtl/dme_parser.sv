module dme_parser
  import dme_pkg::*;
(
  input  logic              clk_div4,
  input  logic              rst_div4,

  // inbound words
  input  logic              word_valid,
  input  logic [31:0]       word_data,
  output logic              pop,

  // completion flags
  input  logic              ref_write_busy,
  input  logic [3:0]        carrier_busy,
  input  logic [3:0]        sweep_busy,
  input  logic [3:0]        rsrp_update_busy,
  input  logic [3:0]        rsrp_clear_busy,
  input  logic              histogram_clear_busy,
  input  logic              report_busy,

  // configuration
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
  output logic [15:0][31:0] ed_threshold,

  // reference table writes
  output logic              ref_write_valid,
  output logic [4:0]        ref_write_cell,
  output logic [2:0]        ref_write_word,
  output logic [31:0]       ref_write_data,

  // triggers
  output logic [3:0]        carrier_run,
  output logic [3:0]        sweep_request,
  output logic [3:0]        rsrp_clear_request,
  output logic              histogram_clear_request,
  output logic              counters_clear,
  output logic              report_request,
  output logic [7:0]        report_kind,
  output logic [1:0]        report_carrier,

  // counters
  output logic [31:0]       unknown_packets,
  output logic [31:0]       malformed_packets
);

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_DATA,
    STATE_WAIT
  } state_t;

  typedef enum logic [2:0] {
    WAIT_STOP,
    WAIT_CLEAR,
    WAIT_SWEEP,
    WAIT_REPORT,
    WAIT_REFERENCE
  } wait_t;

  // Test a busy flag only three clk_div4 cycles after the request. Each
  // receiver raises its flag within two clk_div4 cycles after the request
  // pulse ends, and the flag is seen here through a capture register.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t      state;
  state_t      resume_state;
  wait_t       wait_kind;
  logic [3:0]  wait_mask;
  logic        wait_histogram;
  logic [1:0]  settle_count;
  logic        wait_done;

  logic        held_valid;
  logic [31:0] held_data;
  logic        consume;
  logic        take;

  logic [7:0]  opcode;
  logic [3:0]  carrier_mask;
  logic [7:0]  header_kind;

  logic [16:0] write_address;
  logic [7:0]  write_remaining;
  logic        packet_malformed;
  logic        last_word;
  logic        register_write;
  logic        registers_mapped;
  logic        reference_hit;

  logic        ref_write_busy_seen;
  logic [3:0]  carrier_busy_seen;
  logic [3:0]  sweep_busy_seen;
  logic [3:0]  rsrp_update_busy_seen;
  logic [3:0]  rsrp_clear_busy_seen;

  logic        count_unknown;
  logic        count_malformed;
  logic        clear_counters;

  // word register
  // Keep the crossing from the clk_ref head register down to one AND and
  // the load select.
  assign consume = held_valid & ((state == STATE_HEADER) | ((state == STATE_DATA) & ~(reference_hit & ref_write_busy_seen)));
  assign take = word_valid & (~held_valid | consume);

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      held_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      held_valid <= take | (held_valid & ~consume);
      pop <= take;
    end
  end

  // held_data is only used while held_valid is high
  always_ff @(posedge clk_div4) begin
    if (take) begin
      held_data <= word_data;
    end
  end

  // header fields
  assign opcode = held_data[31:24];
  assign carrier_mask = held_data[3:0];
  assign header_kind = held_data[15:8];

  // busy flags from the other domains
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      ref_write_busy_seen <= 1'b0;
      carrier_busy_seen <= '0;
      sweep_busy_seen <= '0;
      rsrp_update_busy_seen <= '0;
      rsrp_clear_busy_seen <= '0;
    end else begin
      ref_write_busy_seen <= ref_write_busy;
      carrier_busy_seen <= carrier_busy;
      sweep_busy_seen <= sweep_busy;
      rsrp_update_busy_seen <= rsrp_update_busy;
      rsrp_clear_busy_seen <= rsrp_clear_busy;
    end
  end

  // completion test
  always_comb begin
    case (wait_kind)
      WAIT_STOP: wait_done = ~|((carrier_busy_seen | rsrp_update_busy_seen) & wait_mask);
      WAIT_CLEAR: wait_done = ~|(rsrp_clear_busy_seen & wait_mask) & ~(wait_histogram & histogram_clear_busy);
      WAIT_SWEEP: wait_done = ~|((sweep_busy_seen | rsrp_update_busy_seen) & wait_mask);
      WAIT_REPORT: wait_done = ~report_busy;
      WAIT_REFERENCE: wait_done = ~ref_write_busy_seen;
      default: wait_done = 1'b1;
    endcase
  end

  // write words
  assign last_word = write_remaining == 8'd1;
  assign reference_hit = ~write_address[16] & (write_address[15:8] == 8'h10);
  assign register_write = (state == STATE_DATA) & consume & ~write_address[16] & registers_mapped;

  dme_parser_registers u_registers (
    .clk_div4          (clk_div4),
    .rst_div4          (rst_div4),
    .write_enable      (register_write),
    .write_address     (write_address[15:0]),
    .write_data        (held_data),
    .mapped            (registers_mapped),
    .drs_period        (drs_period),
    .drs_offset        (drs_offset),
    .drs_duration      (drs_duration),
    .drs_jitter        (drs_jitter),
    .scale_shift       (scale_shift),
    .pss_threshold     (pss_threshold),
    .cell_enable       (cell_enable),
    .sss_offset        (sss_offset),
    .candidate_spacing (candidate_spacing),
    .candidate_count   (candidate_count),
    .rssi_window       (rssi_window),
    .ed_threshold      (ed_threshold)
  );

  // packet sequencer
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      state <= STATE_HEADER;
      resume_state <= STATE_HEADER;
      wait_kind <= WAIT_STOP;
      wait_mask <= '0;
      wait_histogram <= 1'b0;
      settle_count <= '0;
      write_address <= '0;
      write_remaining <= '0;
      packet_malformed <= 1'b0;
      carrier_run <= '0;
      sweep_request <= '0;
      rsrp_clear_request <= '0;
      histogram_clear_request <= 1'b0;
      counters_clear <= 1'b0;
      report_request <= 1'b0;
      report_kind <= '0;
      report_carrier <= '0;
      ref_write_valid <= 1'b0;
      ref_write_cell <= '0;
      ref_write_word <= '0;
      ref_write_data <= '0;
    end else begin
      sweep_request <= '0;
      rsrp_clear_request <= '0;
      histogram_clear_request <= 1'b0;
      counters_clear <= 1'b0;
      report_request <= 1'b0;
      ref_write_valid <= 1'b0;
      if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end

      case (state)
        STATE_HEADER: begin
          if (consume) begin
            resume_state <= STATE_HEADER;
            wait_mask <= carrier_mask;
            wait_histogram <= held_data[8];
            settle_count <= SETTLE_CYCLES;
            case (opcode)
              OPCODE_WRITE: begin
                write_address <= {1'b0, held_data[15:0]};
                write_remaining <= held_data[23:16];
                packet_malformed <= 1'b0;
                if (held_data[23:16] != '0) begin
                  state <= STATE_DATA;
                end
              end
              OPCODE_START: begin
                carrier_run <= carrier_run | carrier_mask;
              end
              OPCODE_STOP: begin
                carrier_run <= carrier_run & ~carrier_mask;
                wait_kind <= WAIT_STOP;
                state <= STATE_WAIT;
              end
              OPCODE_CLEAR: begin
                rsrp_clear_request <= carrier_mask;
                histogram_clear_request <= held_data[8];
                counters_clear <= held_data[9];
                wait_kind <= WAIT_CLEAR;
                state <= STATE_WAIT;
              end
              OPCODE_SWEEP: begin
                sweep_request <= carrier_mask;
                wait_kind <= WAIT_SWEEP;
                state <= STATE_WAIT;
              end
              OPCODE_REPORT: begin
                if (header_kind <= REPORT_STATUS) begin
                  report_request <= 1'b1;
                  report_kind <= header_kind;
                  report_carrier <= held_data[1:0];
                  wait_kind <= WAIT_REPORT;
                  state <= STATE_WAIT;
                end
              end
              default: ;
            endcase
          end
        end

        STATE_DATA: begin
          if (consume) begin
            write_address <= write_address + 1'b1;
            write_remaining <= write_remaining - 1'b1;
            if (~register_write & ~reference_hit) begin
              packet_malformed <= 1'b1;
            end
            if (reference_hit) begin
              ref_write_valid <= 1'b1;
              ref_write_cell <= write_address[7:3];
              ref_write_word <= write_address[2:0];
              ref_write_data <= held_data;
              wait_kind <= WAIT_REFERENCE;
              settle_count <= SETTLE_CYCLES;
              resume_state <= last_word ? STATE_HEADER : STATE_DATA;
              state <= STATE_WAIT;
            end else if (last_word) begin
              state <= STATE_HEADER;
            end
          end
        end

        STATE_WAIT: begin
          if ((settle_count == '0) & wait_done) begin
            state <= resume_state;
          end
        end

        default: state <= STATE_HEADER;
      endcase
    end
  end

  // packet counters
  always_comb begin
    count_unknown = 1'b0;
    count_malformed = 1'b0;
    clear_counters = 1'b0;
    if (consume & (state == STATE_HEADER)) begin
      case (opcode)
        OPCODE_WRITE: count_malformed = held_data[23:16] == '0;
        OPCODE_START: ;
        OPCODE_STOP: ;
        OPCODE_CLEAR: clear_counters = held_data[9];
        OPCODE_SWEEP: ;
        OPCODE_REPORT: count_malformed = header_kind > REPORT_STATUS;
        default: count_unknown = 1'b1;
      endcase
    end
    if (consume & (state == STATE_DATA) & ~register_write & ~reference_hit & ~packet_malformed) begin
      count_malformed = 1'b1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4 | clear_counters) begin
      unknown_packets <= '0;
      malformed_packets <= '0;
    end else begin
      if (count_unknown & (unknown_packets != '1)) begin
        unknown_packets <= unknown_packets + 1'b1;
      end
      if (count_malformed & (malformed_packets != '1)) begin
        malformed_packets <= malformed_packets + 1'b1;
      end
    end
  end

endmodule

module dme_top #(
  parameter int LANE_COUNT = 6
) (
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [4:0]  smp_tag,
  input  logic        msg_in_valid,
  input  logic [31:0] msg_in_data,
  output logic        msg_in_ready,
  output logic        msg_out_valid,
  output logic [31:0] msg_out_data,
  input  logic        msg_out_ready,
  output logic [15:0] ed_flag,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clock_ref;
  logic clock_div2;
  logic clock_div4;
  logic reset_ref;
  logic reset_div2;
  logic reset_div4;
  logic div2_last;
  logic div4_last;

  // sample pairs
  logic [1:0]       pair_valid;
  logic [1:0][15:0] pair_i;
  logic [1:0][15:0] pair_q;
  logic [1:0][4:0]  pair_tag;
  logic [31:0]      dropped_samples;

  // energy
  logic [15:0][47:0] rssi_sum;
  logic [15:0][15:0] rssi_count;
  logic [15:0]       ed_event;
  logic [15:0]       ed_busy;

  // sample buffers
  logic [7:0]        buffer_read_enable;
  logic [7:0][6:0]   buffer_read_address;
  logic [7:0][63:0]  buffer_read_data;
  logic [3:0][23:0]  written_samples;

  // configuration
  logic [3:0][19:0]  drs_period;
  logic [3:0][19:0]  drs_offset;
  logic [3:0][19:0]  drs_duration;
  logic [3:0][19:0]  drs_jitter;
  logic [3:0][2:0]   scale_shift;
  logic [3:0][17:0]  pss_threshold;
  logic [3:0][31:0]  cell_enable;
  logic [3:0][19:0]  sss_offset;
  logic [3:0][19:0]  candidate_spacing;
  logic [3:0][3:0]   candidate_count;
  logic [15:0][15:0] rssi_window;
  logic [15:0][31:0] ed_threshold;
  logic [15:0]       align_mask;

  // reference writes
  logic        ref_write_valid;
  logic [4:0]  ref_write_cell;
  logic [2:0]  ref_write_word;
  logic [31:0] ref_write_data;
  logic        ref_write_busy;

  // jobs and results
  logic [6:0]                  round_cycle;
  logic                        round_start;
  logic [LANE_COUNT-1:0]       job_valid;
  logic [LANE_COUNT-1:0]       job_kind;
  logic [LANE_COUNT-1:0][4:0]  job_hypothesis;
  logic [LANE_COUNT-1:0][1:0]  job_carrier;
  logic [LANE_COUNT-1:0][23:0] job_span;
  logic [LANE_COUNT-1:0][7:0]  job_tag;
  logic [LANE_COUNT-1:0]       result_take;
  logic [LANE_COUNT-1:0]       result_valid;
  logic [LANE_COUNT-1:0]       result_kind;
  logic [LANE_COUNT-1:0][4:0]  result_hypothesis;
  logic [LANE_COUNT-1:0][1:0]  result_carrier;
  logic [LANE_COUNT-1:0][23:0] result_span;
  logic [LANE_COUNT-1:0][7:0]  result_tag;
  logic [LANE_COUNT-1:0][3:0]  result_lag;
  logic [LANE_COUNT-1:0][16:0] result_re;
  logic [LANE_COUNT-1:0][16:0] result_im;
  logic [LANE_COUNT-1:0][17:0] result_metric;

  // hand-off to the accumulators
  logic [3:0]       handoff_valid;
  logic [3:0][4:0]  handoff_cell;
  logic [3:0][2:0]  handoff_index;
  logic [3:0][16:0] handoff_re;
  logic [3:0][16:0] handoff_im;

  // scheduler status
  logic [3:0]       carrier_busy;
  logic [3:0]       sweep_busy;
  logic [3:0][31:0] late_jobs;
  logic [3:0]       peak_found;
  logic [3:0][1:0]  peak_reference;
  logic [3:0][23:0] peak_lag;
  logic [3:0][17:0] peak_metric;
  logic [3:0][31:0] windows_opened;

  // triggers
  logic [3:0] carrier_run;
  logic [3:0] sweep_request;
  logic [3:0] rsrp_clear_request;
  logic       histogram_clear_request;
  logic       counters_clear;
  logic       report_request;
  logic [7:0] report_kind;
  logic [1:0] report_carrier;
  logic       report_busy;

  // counters
  logic [31:0] unknown_packets;
  logic [31:0] malformed_packets;

  // accumulator and histogram read ports
  logic [3:0]  rsrp_clear_busy;
  logic [3:0]  rsrp_update_busy;
  logic        rsrp_read_request;
  logic [1:0]  rsrp_read_carrier;
  logic [7:0]  rsrp_read_entry;
  logic        rsrp_read_done;
  logic [63:0] rsrp_read_data;
  logic        histogram_clear_busy;
  logic        occupancy_read_request;
  logic [9:0]  occupancy_read_address;
  logic        occupancy_read_done;
  logic [31:0] occupancy_read_data;

  // message queues
  logic        pop;
  logic        word_valid;
  logic [31:0] word_data;
  logic        push;
  logic [31:0] push_data;
  logic        out_space;

  // scan chains are stitched after placement
  assign scan_out = '0;

  dme_clock_reset u_clock_reset (
    .clk_ref    (clk_ref),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .clock_ref  (clock_ref),
    .clock_div2 (clock_div2),
    .clock_div4 (clock_div4),
    .reset_ref  (reset_ref),
    .reset_div2 (reset_div2),
    .reset_div4 (reset_div4),
    .div2_last  (div2_last),
    .div4_last  (div4_last)
  );

  dme_ingress u_ingress (
    .clk_ref         (clock_ref),
    .clk_div2        (clock_div2),
    .rst_ref         (reset_ref),
    .rst_div2        (reset_div2),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_tag         (smp_tag),
    .div2_last       (div2_last),
    .counters_clear  (counters_clear),
    .pair_valid      (pair_valid),
    .pair_i          (pair_i),
    .pair_q          (pair_q),
    .pair_tag        (pair_tag),
    .dropped_samples (dropped_samples)
  );

  dme_energy u_energy (
    .clk_ref      (clock_ref),
    .clk_div2     (clock_div2),
    .rst_ref      (reset_ref),
    .rst_div2     (reset_div2),
    .pair_valid   (pair_valid),
    .pair_i       (pair_i),
    .pair_q       (pair_q),
    .pair_tag     (pair_tag),
    .rssi_window  (rssi_window),
    .ed_threshold (ed_threshold),
    .align_mask   (align_mask),
    .ed_flag      (ed_flag),
    .rssi_sum     (rssi_sum),
    .rssi_count   (rssi_count),
    .ed_event     (ed_event),
    .ed_busy      (ed_busy)
  );

  dme_occupancy u_occupancy (
    .clk_div4      (clock_div4),
    .rst_div4      (reset_div4),
    .ed_event      (ed_event),
    .ed_busy       (ed_busy),
    .clear_request (histogram_clear_request),
    .read_request  (occupancy_read_request),
    .read_address  (occupancy_read_address),
    .clear_busy    (histogram_clear_busy),
    .read_done     (occupancy_read_done),
    .read_data     (occupancy_read_data)
  );

  dme_sample_buffer u_sample_buffer (
    .clk_ref         (clock_ref),
    .clk_div2        (clock_div2),
    .rst_div2        (reset_div2),
    .pair_valid      (pair_valid),
    .pair_i          (pair_i),
    .pair_q          (pair_q),
    .pair_tag        (pair_tag),
    .read_enable     (buffer_read_enable),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data),
    .written_samples (written_samples)
  );

  dme_pool #(
    .LANE_COUNT (LANE_COUNT)
  ) u_pool (
    .clk_ref           (clock_ref),
    .rst_ref           (reset_ref),
    .scan_en           (scan_en),
    .div4_last         (div4_last),
    .read_data         (buffer_read_data),
    .read_enable       (buffer_read_enable),
    .read_address      (buffer_read_address),
    .scale_shift       (scale_shift),
    .ref_write_valid   (ref_write_valid),
    .ref_write_cell    (ref_write_cell),
    .ref_write_word    (ref_write_word),
    .ref_write_data    (ref_write_data),
    .ref_write_busy    (ref_write_busy),
    .round_cycle       (round_cycle),
    .round_start       (round_start),
    .job_valid         (job_valid),
    .job_kind          (job_kind),
    .job_hypothesis    (job_hypothesis),
    .job_carrier       (job_carrier),
    .job_span          (job_span),
    .job_tag           (job_tag),
    .result_take       (result_take),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_hypothesis (result_hypothesis),
    .result_carrier    (result_carrier),
    .result_span       (result_span),
    .result_tag        (result_tag),
    .result_lag        (result_lag),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_metric     (result_metric)
  );

  dme_scheduler #(
    .LANE_COUNT (LANE_COUNT)
  ) u_scheduler (
    .clk_ref           (clock_ref),
    .rst_ref           (reset_ref),
    .drs_period        (drs_period),
    .drs_offset        (drs_offset),
    .drs_duration      (drs_duration),
    .drs_jitter        (drs_jitter),
    .pss_threshold     (pss_threshold),
    .cell_enable       (cell_enable),
    .sss_offset        (sss_offset),
    .candidate_spacing (candidate_spacing),
    .candidate_count   (candidate_count),
    .carrier_run       (carrier_run),
    .sweep_request     (sweep_request),
    .counters_clear    (counters_clear),
    .written_samples   (written_samples),
    .round_cycle       (round_cycle),
    .round_start       (round_start),
    .result_valid      (result_valid),
    .result_kind       (result_kind),
    .result_hypothesis (result_hypothesis),
    .result_carrier    (result_carrier),
    .result_span       (result_span),
    .result_tag        (result_tag),
    .result_lag        (result_lag),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_metric     (result_metric),
    .div2_last         (div2_last),
    .div4_last         (div4_last),
    .job_valid         (job_valid),
    .job_kind          (job_kind),
    .job_hypothesis    (job_hypothesis),
    .job_carrier       (job_carrier),
    .job_span          (job_span),
    .job_tag           (job_tag),
    .result_take       (result_take),
    .handoff_valid     (handoff_valid),
    .handoff_cell      (handoff_cell),
    .handoff_index     (handoff_index),
    .handoff_re        (handoff_re),
    .handoff_im        (handoff_im),
    .carrier_busy      (carrier_busy),
    .sweep_busy        (sweep_busy),
    .late_jobs         (late_jobs),
    .peak_found        (peak_found),
    .peak_reference    (peak_reference),
    .peak_lag          (peak_lag),
    .peak_metric       (peak_metric),
    .windows_opened    (windows_opened)
  );

  dme_rsrp u_rsrp (
    .clk_div2      (clock_div2),
    .rst_div2      (reset_div2),
    .handoff_valid (handoff_valid),
    .handoff_cell  (handoff_cell),
    .handoff_index (handoff_index),
    .handoff_re    (handoff_re),
    .handoff_im    (handoff_im),
    .clear_request (rsrp_clear_request),
    .read_request  (rsrp_read_request),
    .read_carrier  (rsrp_read_carrier),
    .read_entry    (rsrp_read_entry),
    .clear_busy    (rsrp_clear_busy),
    .update_busy   (rsrp_update_busy),
    .read_done     (rsrp_read_done),
    .read_data     (rsrp_read_data)
  );

  dme_msg_in u_msg_in (
    .clk_ref      (clock_ref),
    .rst_ref      (reset_ref),
    .div2_last    (div2_last),
    .div4_last    (div4_last),
    .msg_in_valid (msg_in_valid),
    .msg_in_data  (msg_in_data),
    .msg_in_ready (msg_in_ready),
    .pop          (pop),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .align_mask   (align_mask)
  );

  dme_parser u_parser (
    .clk_div4                (clock_div4),
    .rst_div4                (reset_div4),
    .word_valid              (word_valid),
    .word_data               (word_data),
    .pop                     (pop),
    .ref_write_busy          (ref_write_busy),
    .carrier_busy            (carrier_busy),
    .sweep_busy              (sweep_busy),
    .rsrp_update_busy        (rsrp_update_busy),
    .rsrp_clear_busy         (rsrp_clear_busy),
    .histogram_clear_busy    (histogram_clear_busy),
    .report_busy             (report_busy),
    .drs_period              (drs_period),
    .drs_offset              (drs_offset),
    .drs_duration            (drs_duration),
    .drs_jitter              (drs_jitter),
    .scale_shift             (scale_shift),
    .pss_threshold           (pss_threshold),
    .cell_enable             (cell_enable),
    .sss_offset              (sss_offset),
    .candidate_spacing       (candidate_spacing),
    .candidate_count         (candidate_count),
    .rssi_window             (rssi_window),
    .ed_threshold            (ed_threshold),
    .ref_write_valid         (ref_write_valid),
    .ref_write_cell          (ref_write_cell),
    .ref_write_word          (ref_write_word),
    .ref_write_data          (ref_write_data),
    .carrier_run             (carrier_run),
    .sweep_request           (sweep_request),
    .rsrp_clear_request      (rsrp_clear_request),
    .histogram_clear_request (histogram_clear_request),
    .counters_clear          (counters_clear),
    .report_request          (report_request),
    .report_kind             (report_kind),
    .report_carrier          (report_carrier),
    .unknown_packets         (unknown_packets),
    .malformed_packets       (malformed_packets)
  );

  dme_report u_report (
    .clk_div4               (clock_div4),
    .rst_div4               (reset_div4),
    .report_request         (report_request),
    .report_kind            (report_kind),
    .report_carrier         (report_carrier),
    .report_busy            (report_busy),
    .rsrp_read_request      (rsrp_read_request),
    .rsrp_read_carrier      (rsrp_read_carrier),
    .rsrp_read_entry        (rsrp_read_entry),
    .rsrp_read_done         (rsrp_read_done),
    .rsrp_read_data         (rsrp_read_data),
    .occupancy_read_request (occupancy_read_request),
    .occupancy_read_address (occupancy_read_address),
    .occupancy_read_done    (occupancy_read_done),
    .occupancy_read_data    (occupancy_read_data),
    .rssi_sum               (rssi_sum),
    .rssi_count             (rssi_count),
    .dropped_samples        (dropped_samples),
    .unknown_packets        (unknown_packets),
    .malformed_packets      (malformed_packets),
    .late_jobs              (late_jobs),
    .peak_found             (peak_found),
    .peak_reference         (peak_reference),
    .peak_lag               (peak_lag),
    .peak_metric            (peak_metric),
    .windows_opened         (windows_opened),
    .out_space              (out_space),
    .push                   (push),
    .push_data              (push_data)
  );

  dme_msg_out u_msg_out (
    .clk_ref       (clock_ref),
    .rst_ref       (reset_ref),
    .div4_last     (div4_last),
    .push          (push),
    .push_data     (push_data),
    .out_space     (out_space),
    .msg_out_valid (msg_out_valid),
    .msg_out_data  (msg_out_data),
    .msg_out_ready (msg_out_ready)
  );

endmodule

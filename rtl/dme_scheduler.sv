module dme_scheduler #(
  parameter int LANE_COUNT = 8
) (
  input  logic                        clk_ref,
  input  logic                        rst_ref,
  input  logic [3:0][19:0]            drs_period,
  input  logic [3:0][19:0]            drs_offset,
  input  logic [3:0][19:0]            drs_duration,
  input  logic [3:0][19:0]            drs_jitter,
  input  logic [3:0][17:0]            pss_threshold,
  input  logic [3:0][31:0]            cell_enable,
  input  logic [3:0][19:0]            sss_offset,
  input  logic [3:0][19:0]            candidate_spacing,
  input  logic [3:0][3:0]             candidate_count,
  input  logic [3:0]                  carrier_run,
  input  logic [3:0]                  sweep_request,
  input  logic                        counters_clear,
  input  logic [3:0][23:0]            written_samples,
  input  logic [6:0]                  round_cycle,
  input  logic                        round_start,
  input  logic [LANE_COUNT-1:0]       result_valid,
  input  logic [LANE_COUNT-1:0]       result_kind,
  input  logic [LANE_COUNT-1:0][4:0]  result_hypothesis,
  input  logic [LANE_COUNT-1:0][1:0]  result_carrier,
  input  logic [LANE_COUNT-1:0][23:0] result_span,
  input  logic [LANE_COUNT-1:0][7:0]  result_tag,
  input  logic [LANE_COUNT-1:0][3:0]  result_lag,
  input  logic [LANE_COUNT-1:0][16:0] result_re,
  input  logic [LANE_COUNT-1:0][16:0] result_im,
  input  logic [LANE_COUNT-1:0][17:0] result_metric,
  input  logic                        div2_last,
  input  logic                        div4_last,
  output logic [LANE_COUNT-1:0]       job_valid,
  output logic [LANE_COUNT-1:0]       job_kind,
  output logic [LANE_COUNT-1:0][4:0]  job_hypothesis,
  output logic [LANE_COUNT-1:0][1:0]  job_carrier,
  output logic [LANE_COUNT-1:0][23:0] job_span,
  output logic [LANE_COUNT-1:0][7:0]  job_tag,
  output logic [LANE_COUNT-1:0]       result_take,
  output logic [3:0]                  handoff_valid,
  output logic [3:0][4:0]             handoff_cell,
  output logic [3:0][2:0]             handoff_index,
  output logic [3:0][16:0]            handoff_re,
  output logic [3:0][16:0]            handoff_im,
  output logic [3:0]                  carrier_busy,
  output logic [3:0]                  sweep_busy,
  output logic [3:0][31:0]            late_jobs,
  output logic [3:0]                  peak_found,
  output logic [3:0][1:0]             peak_reference,
  output logic [3:0][23:0]            peak_lag,
  output logic [3:0][17:0]            peak_metric,
  output logic [3:0][31:0]            windows_opened
);

  // crossings into clk_ref
  logic [3:0][23:0] written;
  logic [3:0]       run;
  logic [3:0]       sweep_start;
  logic             clear_counters;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      written <= '0;
      run <= '0;
      sweep_start <= '0;
      clear_counters <= 1'b0;
    end else begin
      written <= written_samples;
      run <= carrier_run;
      sweep_start <= div4_last ? sweep_request : 4'd0;
      clear_counters <= div4_last && counters_clear;
    end
  end

  // carrier views
  logic [3:0]       pss_ready;
  logic [3:0][23:0] pss_next_span;
  logic [3:0][7:0]  generation;
  logic [3:0]       candidate_ready;
  logic [3:0][4:0]  candidate_cell;
  logic [3:0][23:0] candidate_span;
  logic [3:0][2:0]  candidate_index;
  logic [3:0]       sweep_ready;
  logic [3:0][4:0]  sweep_cell;
  logic [3:0][23:0] sweep_span;
  logic [3:0][2:0]  sweep_index;
  logic [3:0]       pss_take;
  logic [3:0]       candidate_take;
  logic [3:0]       sweep_take;
  logic [3:0][3:0]  staged_all;
  logic [3:0][3:0]  staged_pss;
  logic [3:0][3:0]  staged_sweep;
  logic [3:0]       work_pending;
  logic [3:0]       sweep_pending;
  logic [3:0]       outstanding_any;
  logic [3:0]       outstanding_sweep_any;

  // result events
  logic [3:0]       taken;
  logic [3:0]       taken_pss;
  logic [3:0]       taken_sweep;
  logic [3:0]       taken_late;
  logic [3:0]       pss_valid;
  logic [23:0]      pss_span;
  logic [3:0]       pss_lag;
  logic [17:0]      pss_metric;
  logic [1:0]       pss_reference;
  logic [7:0]       pss_generation;

  // one hand-off data register serves the four carriers, each with its own valid
  logic [4:0]       handoff_data_cell;
  logic [2:0]       handoff_data_index;
  logic [16:0]      handoff_data_re;
  logic [16:0]      handoff_data_im;

  assign handoff_cell = {4{handoff_data_cell}};
  assign handoff_index = {4{handoff_data_index}};
  assign handoff_re = {4{handoff_data_re}};
  assign handoff_im = {4{handoff_data_im}};

  for (genvar c = 0; c < 4; c++) begin : gen_carrier
    dme_scheduler_carrier u_carrier (
      .clk_ref               (clk_ref),
      .rst_ref               (rst_ref),
      .written               (written[c]),
      .run                   (run[c]),
      .sweep_start           (sweep_start[c]),
      .counters_clear        (clear_counters),
      .drs_period            (drs_period[c]),
      .drs_offset            (drs_offset[c]),
      .drs_duration          (drs_duration[c]),
      .drs_jitter            (drs_jitter[c]),
      .pss_threshold         (pss_threshold[c]),
      .cell_enable           (cell_enable[c]),
      .sss_offset            (sss_offset[c]),
      .candidate_spacing     (candidate_spacing[c]),
      .candidate_count       (candidate_count[c]),
      .pss_take              (pss_take[c]),
      .candidate_take        (candidate_take[c]),
      .sweep_take            (sweep_take[c]),
      .issue                 (round_start),
      .issue_all             (staged_all[c]),
      .issue_pss             (staged_pss[c]),
      .issue_sweep           (staged_sweep[c]),
      .taken                 (taken[c]),
      .taken_pss             (taken_pss[c]),
      .taken_sweep           (taken_sweep[c]),
      .taken_late            (taken_late[c]),
      .pss_valid             (pss_valid[c]),
      .pss_span              (pss_span),
      .pss_lag               (pss_lag),
      .pss_metric            (pss_metric),
      .pss_reference         (pss_reference),
      .pss_generation        (pss_generation),
      .pss_ready             (pss_ready[c]),
      .pss_next_span         (pss_next_span[c]),
      .generation            (generation[c]),
      .candidate_ready       (candidate_ready[c]),
      .candidate_cell        (candidate_cell[c]),
      .candidate_span        (candidate_span[c]),
      .candidate_index       (candidate_index[c]),
      .sweep_ready           (sweep_ready[c]),
      .sweep_cell            (sweep_cell[c]),
      .sweep_span            (sweep_span[c]),
      .sweep_index           (sweep_index[c]),
      .work_pending          (work_pending[c]),
      .sweep_pending         (sweep_pending[c]),
      .outstanding_any       (outstanding_any[c]),
      .outstanding_sweep_any (outstanding_sweep_any[c]),
      .late_jobs             (late_jobs[c]),
      .peak_found            (peak_found[c]),
      .peak_reference        (peak_reference[c]),
      .peak_lag              (peak_lag[c]),
      .peak_metric           (peak_metric[c]),
      .windows_opened        (windows_opened[c])
    );
  end

  // job assignment
  dme_scheduler_allocator #(
    .LANE_COUNT (LANE_COUNT)
  ) u_allocator (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .round_cycle     (round_cycle),
    .round_start     (round_start),
    .pss_ready       (pss_ready),
    .pss_span        (pss_next_span),
    .pss_generation  (generation),
    .candidate_ready (candidate_ready),
    .candidate_cell  (candidate_cell),
    .candidate_span  (candidate_span),
    .candidate_index (candidate_index),
    .sweep_ready     (sweep_ready),
    .sweep_cell      (sweep_cell),
    .sweep_span      (sweep_span),
    .sweep_index     (sweep_index),
    .pss_take        (pss_take),
    .candidate_take  (candidate_take),
    .sweep_take      (sweep_take),
    .staged_all      (staged_all),
    .staged_pss      (staged_pss),
    .staged_sweep    (staged_sweep),
    .job_valid       (job_valid),
    .job_kind        (job_kind),
    .job_hypothesis  (job_hypothesis),
    .job_carrier     (job_carrier),
    .job_span        (job_span),
    .job_tag         (job_tag)
  );

  // results and hand-off
  dme_handoff #(
    .LANE_COUNT (LANE_COUNT)
  ) u_handoff (
    .clk_ref           (clk_ref),
    .rst_ref           (rst_ref),
    .div2_last         (div2_last),
    .written           (written),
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
    .result_take       (result_take),
    .handoff_valid     (handoff_valid),
    .handoff_cell      (handoff_data_cell),
    .handoff_index     (handoff_data_index),
    .handoff_re        (handoff_data_re),
    .handoff_im        (handoff_data_im),
    .taken             (taken),
    .taken_pss         (taken_pss),
    .taken_sweep       (taken_sweep),
    .taken_late        (taken_late),
    .pss_valid         (pss_valid),
    .pss_span          (pss_span),
    .pss_lag           (pss_lag),
    .pss_metric        (pss_metric),
    .pss_reference     (pss_reference),
    .pss_generation    (pss_generation)
  );

  // busy levels; a request raises them at once, so the parser never sees a
  // gap between its trigger and the work it starts
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      carrier_busy <= '0;
      sweep_busy <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        carrier_busy[c] <= work_pending[c] || outstanding_any[c] || (staged_all[c] != 4'd0) || handoff_valid[c] || sweep_request[c] || sweep_start[c];
        sweep_busy[c] <= sweep_pending[c] || outstanding_sweep_any[c] || (staged_sweep[c] != 4'd0) || handoff_valid[c] || sweep_request[c] || sweep_start[c];
      end
    end
  end

endmodule

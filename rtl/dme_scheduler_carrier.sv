module dme_scheduler_carrier (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic [23:0] written,
  input  logic        run,
  input  logic        sweep_start,
  input  logic        counters_clear,
  input  logic [19:0] drs_period,
  input  logic [19:0] drs_offset,
  input  logic [19:0] drs_duration,
  input  logic [19:0] drs_jitter,
  input  logic [17:0] pss_threshold,
  input  logic [31:0] cell_enable,
  input  logic [19:0] sss_offset,
  input  logic [19:0] candidate_spacing,
  input  logic [3:0]  candidate_count,
  input  logic        pss_take,
  input  logic        candidate_take,
  input  logic        sweep_take,
  input  logic        issue,
  input  logic [3:0]  issue_all,
  input  logic [3:0]  issue_pss,
  input  logic [3:0]  issue_sweep,
  input  logic        taken,
  input  logic        taken_pss,
  input  logic        taken_sweep,
  input  logic        taken_late,
  input  logic        pss_valid,
  input  logic [23:0] pss_span,
  input  logic [3:0]  pss_lag,
  input  logic [17:0] pss_metric,
  input  logic [1:0]  pss_reference,
  input  logic [7:0]  pss_generation,
  output logic        pss_ready,
  output logic [23:0] pss_next_span,
  output logic [7:0]  generation,
  output logic        candidate_ready,
  output logic [4:0]  candidate_cell,
  output logic [23:0] candidate_span,
  output logic [2:0]  candidate_index,
  output logic        sweep_ready,
  output logic [4:0]  sweep_cell,
  output logic [23:0] sweep_span,
  output logic [2:0]  sweep_index,
  output logic        work_pending,
  output logic        sweep_pending,
  output logic        outstanding_any,
  output logic        outstanding_sweep_any,
  output logic [31:0] late_jobs,
  output logic        peak_found,
  output logic [1:0]  peak_reference,
  output logic [23:0] peak_lag,
  output logic [17:0] peak_metric,
  output logic [31:0] windows_opened
);

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_ORIGIN,
    SWEEP_RUN
  } sweep_state_t;

  // run edge and history
  logic run_previous;
  logic run_fall;
  logic history_full;

  assign run_fall = run_previous && !run;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      run_previous <= 1'b0;
      history_full <= 1'b0;
    end else begin
      run_previous <= run;
      if (written[23:9] != 15'd0) begin
        history_full <= 1'b1;
      end
    end
  end

  // window tracker
  logic        window_open;
  logic [23:0] window_open_sample;

  dme_scheduler_window u_window (
    .clk_ref     (clk_ref),
    .rst_ref     (rst_ref),
    .written     (written),
    .run         (run),
    .drs_period  (drs_period),
    .drs_offset  (drs_offset),
    .open        (window_open),
    .open_sample (window_open_sample)
  );

  // pss search state
  logic        search;
  logic        window_live;
  logic [23:0] window_start;
  logic [20:0] window_length;
  logic        pss_fresh;
  logic        pss_in_window;
  logic        pss_written;
  logic        pss_late;
  logic        pss_skip;
  logic        pss_end;
  logic [21:0] span_offset;
  logic [23:0] pss_distance;

  // peak candidate
  logic        found;
  logic [23:0] best_offset;
  logic [17:0] best_metric;
  logic [1:0]  best_reference;
  logic [23:0] best_position;

  // result stage
  logic        stage_valid;
  logic        stage_pass;
  logic [23:0] stage_offset;
  logic [23:0] stage_position;
  logic [17:0] stage_metric;
  logic [1:0]  stage_reference;
  logic        stage_better;
  logic        stage_accept;
  logic        commit;

  // outstanding jobs
  logic [5:0]  outstanding_all;
  logic [5:0]  outstanding_pss;
  logic [5:0]  outstanding_sweep;

  // span flags
  assign pss_distance = written - pss_next_span;

  assign pss_ready = search && run && pss_fresh && pss_in_window && pss_written && !pss_late;
  assign pss_skip = search && pss_fresh && pss_in_window && pss_late;
  assign pss_end = search && pss_fresh && !pss_in_window;

  // best over the three references of the first passing span
  assign stage_better = !found
                     || (stage_offset < best_offset)
                     || ((stage_offset == best_offset) && (stage_metric > best_metric))
                     || ((stage_offset == best_offset) && (stage_metric == best_metric) && (stage_reference < best_reference));
  assign stage_accept = stage_valid && stage_pass && stage_better;

  // the peak is taken once no pss job of the carrier is in flight, so an
  // earlier span of the same assignment cannot return after a later one
  assign commit = window_live && found && (outstanding_pss == 6'd0) && !pss_valid && !stage_valid;

  // datapath only, qualified by search
  always_ff @(posedge clk_ref) begin
    window_length <= {1'b0, drs_duration} + {1'b0, drs_jitter};
    pss_in_window <= span_offset < {1'b0, window_length};
    pss_written <= !pss_distance[23] && (pss_distance >= 24'd143);
    pss_late <= !pss_distance[23] && (pss_distance > 24'd512);
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      search <= 1'b0;
      window_live <= 1'b0;
      pss_fresh <= 1'b0;
      generation <= '0;
      found <= 1'b0;
    end else if (run_fall) begin
      search <= 1'b0;
      window_live <= 1'b0;
      found <= 1'b0;
    end else if (window_open) begin
      search <= 1'b1;
      window_live <= 1'b1;
      pss_fresh <= 1'b0;
      generation <= generation + 8'd1;
      found <= 1'b0;
    end else begin
      pss_fresh <= 1'b1;
      if (pss_take || pss_skip) begin
        pss_fresh <= 1'b0;
      end
      if (pss_end) begin
        search <= 1'b0;
      end
      if (stage_accept) begin
        found <= 1'b1;
        search <= 1'b0;
      end
      if (commit) begin
        found <= 1'b0;
        window_live <= 1'b0;
      end
    end
  end

  // datapath only: span cursor and peak candidate, qualified by search and found
  always_ff @(posedge clk_ref) begin
    if (!run_fall && window_open) begin
      window_start <= window_open_sample;
      pss_next_span <= window_open_sample;
      span_offset <= '0;
    end else if (!run_fall && (pss_take || pss_skip)) begin
      pss_next_span <= pss_next_span + 24'd16;
      span_offset <= span_offset + 22'd16;
    end
    if (!run_fall && !window_open && stage_accept) begin
      best_offset <= stage_offset;
      best_metric <= stage_metric;
      best_reference <= stage_reference;
      best_position <= stage_position;
    end
  end

  // pss result stage
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pss_valid && window_live && (pss_generation == generation) && !window_open && !run_fall;
    end
  end

  // datapath only, qualified by stage_valid
  always_ff @(posedge clk_ref) begin
    stage_pass <= pss_metric >= pss_threshold;
    stage_offset <= pss_span - window_start;
    stage_position <= pss_span + {20'd0, pss_lag};
    stage_metric <= pss_metric;
    stage_reference <= pss_reference;
  end

  // ssb candidates
  logic        candidate_active;
  logic [3:0]  candidate_step;
  logic [3:0]  candidate_total;
  logic [23:0] candidate_position;
  logic        candidate_empty;
  logic        candidate_drain;
  logic        candidate_load;

  assign candidate_load = candidate_active && candidate_empty && (candidate_step != candidate_total) && !commit && !run_fall;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      candidate_active <= 1'b0;
    end else if (run_fall) begin
      candidate_active <= 1'b0;
    end else if (commit) begin
      candidate_active <= 1'b1;
    end else if (candidate_active && candidate_empty && !candidate_load) begin
      candidate_active <= 1'b0;
    end
  end

  // datapath only, qualified by candidate_active
  always_ff @(posedge clk_ref) begin
    if (commit) begin
      candidate_step <= '0;
      candidate_total <= (candidate_count > 4'd8) ? 4'd8 : candidate_count;
      candidate_position <= best_position + {4'd0, sss_offset} - 24'd8;
    end else if (candidate_load) begin
      candidate_step <= candidate_step + 4'd1;
      candidate_position <= candidate_position + {4'd0, candidate_spacing};
    end
  end

  dme_scheduler_cursor u_candidate (
    .clk_ref      (clk_ref),
    .rst_ref      (rst_ref),
    .clear        (commit || run_fall),
    .load         (candidate_load),
    .load_span    ({candidate_position[23:2], 2'b00}),
    .load_index   (candidate_step[2:0]),
    .load_mask    (cell_enable),
    .take         (candidate_take),
    .written      (written),
    .history_full (history_full),
    .ready        (candidate_ready),
    .empty        (candidate_empty),
    .drain        (candidate_drain),
    .lowest_cell  (candidate_cell),
    .span         (candidate_span),
    .index        (candidate_index)
  );

  // sweep
  sweep_state_t sweep_state;
  logic [23:0]  sweep_total;
  logic [23:0]  sweep_origin;
  logic [9:0]   sweep_remaining;
  logic [2:0]   sweep_step;
  logic [23:0]  sweep_position;
  logic         sweep_empty;
  logic         sweep_drain;
  logic         sweep_load;

  assign sweep_origin = history_full ? ((sweep_total - 24'd509) & 24'hfffffc) : 24'd0;
  assign sweep_load = (sweep_state == SWEEP_RUN) && sweep_empty && (sweep_remaining >= 10'd143) && !sweep_start && !run_fall;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      sweep_state <= SWEEP_IDLE;
    end else if (run_fall) begin
      sweep_state <= SWEEP_IDLE;
    end else if (sweep_start) begin
      sweep_state <= SWEEP_ORIGIN;
    end else begin
      case (sweep_state)
        SWEEP_ORIGIN: begin
          sweep_state <= SWEEP_RUN;
        end

        SWEEP_RUN: begin
          if (!sweep_load && sweep_empty) begin
            sweep_state <= SWEEP_IDLE;
          end
        end

        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // datapath only, qualified by sweep_state
  always_ff @(posedge clk_ref) begin
    if (sweep_start) begin
      sweep_total <= written;
    end
    if (sweep_state == SWEEP_ORIGIN) begin
      sweep_position <= sweep_origin;
      sweep_remaining <= sweep_total[9:0] - sweep_origin[9:0];
      sweep_step <= '0;
    end else if (sweep_load) begin
      sweep_position <= sweep_position + 24'd16;
      sweep_remaining <= sweep_remaining - 10'd16;
      sweep_step <= sweep_step + 3'd1;
    end
  end

  dme_scheduler_cursor u_sweep (
    .clk_ref      (clk_ref),
    .rst_ref      (rst_ref),
    .clear        (sweep_start || run_fall),
    .load         (sweep_load),
    .load_span    (sweep_position),
    .load_index   (sweep_step),
    .load_mask    (cell_enable),
    .take         (sweep_take),
    .written      (written),
    .history_full (history_full),
    .ready        (sweep_ready),
    .empty        (sweep_empty),
    .drain        (sweep_drain),
    .lowest_cell  (sweep_cell),
    .span         (sweep_span),
    .index        (sweep_index)
  );

  // outstanding jobs
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      outstanding_all <= '0;
      outstanding_pss <= '0;
      outstanding_sweep <= '0;
    end else begin
      outstanding_all <= outstanding_all + (issue ? {2'd0, issue_all} : 6'd0) - {5'd0, taken};
      outstanding_pss <= outstanding_pss + (issue ? {2'd0, issue_pss} : 6'd0) - {5'd0, taken_pss};
      outstanding_sweep <= outstanding_sweep + (issue ? {2'd0, issue_sweep} : 6'd0) - {5'd0, taken_sweep};
    end
  end

  assign outstanding_any = outstanding_all != 6'd0;
  assign outstanding_sweep_any = outstanding_sweep != 6'd0;
  assign work_pending = search || found || pss_valid || stage_valid || candidate_active || (sweep_state != SWEEP_IDLE);
  assign sweep_pending = sweep_state != SWEEP_IDLE;

  // late jobs
  logic [2:0]  late_increment;
  logic [32:0] late_sum;

  assign late_sum = {1'b0, late_jobs} + {30'd0, late_increment};

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      late_increment <= '0;
      late_jobs <= '0;
    end else begin
      late_increment <= (pss_skip ? 3'd3 : 3'd0) + {2'd0, candidate_drain} + {2'd0, sweep_drain} + {2'd0, taken_late};
      if (counters_clear) begin
        late_jobs <= '0;
      end else if (late_sum[32]) begin
        late_jobs <= '1;
      end else begin
        late_jobs <= late_sum[31:0];
      end
    end
  end

  // window count and peak
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      windows_opened <= '0;
      peak_found <= 1'b0;
      peak_reference <= '0;
      peak_lag <= '0;
      peak_metric <= '0;
    end else begin
      if (counters_clear) begin
        windows_opened <= '0;
      end else if (window_open && (windows_opened != 32'hffffffff)) begin
        windows_opened <= windows_opened + 32'd1;
      end
      if (commit) begin
        peak_found <= 1'b1;
        peak_reference <= best_reference;
        peak_lag <= best_position;
        peak_metric <= best_metric;
      end else if (counters_clear) begin
        peak_found <= 1'b0;
        peak_reference <= '0;
        peak_lag <= '0;
        peak_metric <= '0;
      end
    end
  end

endmodule

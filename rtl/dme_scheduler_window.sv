module dme_scheduler_window (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic [23:0] written,
  input  logic        run,
  input  logic [19:0] drs_period,
  input  logic [19:0] drs_offset,
  output logic        open,
  output logic [23:0] open_sample
);

  typedef enum logic [1:0] {
    TRACK,
    PREPARE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [23:0] tracked;
  logic        wrapped;
  logic        reached;
  logic [19:0] phase;
  logic [19:0] period;
  logic [19:0] offset;
  logic [19:0] period_less_two;
  logic [23:0] dividend;
  logic [19:0] remainder;
  logic [4:0]  step;

  logic        config_changed;
  logic        pair_ready;
  logic        advance;
  logic        at_offset;
  logic        reached_now;
  logic [19:0] phase_now;
  logic        phase_wrap;
  logic [19:0] phase_next;
  logic [20:0] trial;
  logic        trial_below;
  logic [19:0] trial_less_period;
  logic [19:0] remainder_next;

  // configuration change
  assign config_changed = (drs_period != period) || (drs_offset != offset);

  // pair at the tracked sample
  assign pair_ready = written != tracked;
  assign advance = (state == TRACK) && pair_ready && !config_changed;
  assign at_offset = tracked == {4'd0, offset};
  assign reached_now = reached || at_offset;
  assign phase_now = reached ? phase : 20'd0;

  // phase step, without a divider; phase, period and offset are even
  assign phase_wrap = phase_now >= period_less_two;
  assign phase_next = phase_wrap ? 20'd0 : (phase_now + 20'd2);

  // window opening
  assign open = advance && run && reached_now && (phase_now == 20'd0) && (period != 20'd0);
  assign open_sample = tracked;

  // restoring remainder step
  assign trial = {remainder, dividend[23]};
  assign trial_below = trial < {1'b0, period};
  assign trial_less_period = trial[19:0] - period;
  assign remainder_next = trial_below ? trial[19:0] : trial_less_period;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      state <= TRACK;
      tracked <= '0;
      wrapped <= 1'b0;
      reached <= 1'b0;
      phase <= '0;
      period <= '0;
      offset <= '0;
      period_less_two <= 20'hffffe;
    end else if (config_changed) begin
      period <= drs_period;
      offset <= drs_offset;
      period_less_two <= drs_period - 20'd2;
      state <= PREPARE;
    end else begin
      case (state)
        TRACK: begin
          if (pair_ready) begin
            tracked <= tracked + 24'd2;
            reached <= reached_now;
            if (reached_now) begin
              phase <= phase_next;
            end
            if (tracked == 24'hfffffe) begin
              wrapped <= 1'b1;
            end
          end
        end

        // the phase is recomputed in 24 steps after a change of period or offset,
        // while tracking waits; tracking then catches up at one pair per cycle
        PREPARE: begin
          reached <= wrapped || (tracked >= {4'd0, offset});
          phase <= '0;
          if ((period == 20'd0) || !(wrapped || (tracked >= {4'd0, offset}))) begin
            state <= TRACK;
          end else begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (step == 5'd23) begin
            phase <= remainder_next;
            state <= TRACK;
          end
        end

        default: begin
          state <= TRACK;
        end
      endcase
    end
  end

  // division datapath, loaded in PREPARE
  always_ff @(posedge clk_ref) begin
    if (state == PREPARE) begin
      dividend <= tracked - {4'd0, offset};
      remainder <= '0;
      step <= '0;
    end else if (state == DIVIDE) begin
      dividend <= {dividend[22:0], 1'b0};
      remainder <= remainder_next;
      step <= step + 5'd1;
    end
  end

endmodule

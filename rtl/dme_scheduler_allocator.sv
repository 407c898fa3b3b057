module dme_scheduler_allocator
  import dme_pkg::*;
#(
  parameter int LANE_COUNT = 8
) (
  input  logic                        clk_ref,
  input  logic                        rst_ref,
  input  logic [6:0]                  round_cycle,
  input  logic                        round_start,
  input  logic [3:0]                  pss_ready,
  input  logic [3:0][23:0]            pss_span,
  input  logic [3:0][7:0]             pss_generation,
  input  logic [3:0]                  candidate_ready,
  input  logic [3:0][4:0]             candidate_cell,
  input  logic [3:0][23:0]            candidate_span,
  input  logic [3:0][2:0]             candidate_index,
  input  logic [3:0]                  sweep_ready,
  input  logic [3:0][4:0]             sweep_cell,
  input  logic [3:0][23:0]            sweep_span,
  input  logic [3:0][2:0]             sweep_index,
  output logic [3:0]                  pss_take,
  output logic [3:0]                  candidate_take,
  output logic [3:0]                  sweep_take,
  output logic [3:0][3:0]             staged_all,
  output logic [3:0][3:0]             staged_pss,
  output logic [3:0][3:0]             staged_sweep,
  output logic [LANE_COUNT-1:0]       job_valid,
  output logic [LANE_COUNT-1:0]       job_kind,
  output logic [LANE_COUNT-1:0][4:0]  job_hypothesis,
  output logic [LANE_COUNT-1:0][1:0]  job_carrier,
  output logic [LANE_COUNT-1:0][23:0] job_span,
  output logic [LANE_COUNT-1:0][7:0]  job_tag
);

  // a pass takes at most 8 visits plus, for each of at most LANE_COUNT groups,
  // a pick, a closing cycle, two settle cycles and its fills; no pass starts
  // later than this, so the staging is still when the round starts
  localparam int PASS_LIMIT = 127 - 8 - (5 * LANE_COUNT) - 2;
  localparam int LANE_BITS = $clog2(LANE_COUNT + 1);

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    FILL_PSS,
    FILL_CANDIDATE,
    FILL_SWEEP,
    SETTLE
  } state_t;

  state_t                 state;
  logic [1:0]             rotate;
  logic [1:0]             first_served;
  logic                   served;
  logic [1:0]             visit;
  logic                   sweep_class;
  logic [LANE_BITS-1:0]   lane_next;
  logic [3:0][1:0]        groups_used;
  logic [1:0]             reference;
  logic                   settle_second;
  logic [23:0]            group_span;
  logic [7:0]             group_tag;

  logic [1:0]             carrier;
  logic                   lanes_full;
  logic                   room_for_pss;
  logic                   pass_allowed;
  logic                   last_visit;
  logic                   write_lane;
  logic                   write_kind;
  logic [4:0]             write_hypothesis;
  logic                   write_sweep;

  // carrier under visit; the next assignment starts after the carrier that
  // took the first lane of this one, so two busy carriers alternate
  assign carrier = rotate + visit;
  assign lanes_full = lane_next == LANE_BITS'(LANE_COUNT);
  assign room_for_pss = lane_next <= LANE_BITS'(LANE_COUNT - 3);
  assign pass_allowed = (round_cycle != 7'd0) && (round_cycle <= 7'(PASS_LIMIT)) && !lanes_full;
  assign last_visit = visit == 2'd3;

  // lane write and work taken
  always_comb begin
    write_lane = 1'b0;
    write_kind = JOB_SSS;
    write_hypothesis = '0;
    write_sweep = 1'b0;
    pss_take = '0;
    candidate_take = '0;
    sweep_take = '0;
    case (state)
      PICK: begin
        if (!lanes_full && (groups_used[carrier] != 2'd2) && !sweep_class && pss_ready[carrier] && room_for_pss) begin
          pss_take[carrier] = 1'b1;
        end
      end

      FILL_PSS: begin
        write_lane = 1'b1;
        write_kind = JOB_PSS;
        write_hypothesis = {3'd0, reference};
      end

      FILL_CANDIDATE: begin
        if (candidate_ready[carrier] && !lanes_full) begin
          write_lane = 1'b1;
          write_hypothesis = candidate_cell[carrier];
          candidate_take[carrier] = 1'b1;
        end
      end

      FILL_SWEEP: begin
        if (sweep_ready[carrier] && !lanes_full) begin
          write_lane = 1'b1;
          write_hypothesis = sweep_cell[carrier];
          write_sweep = 1'b1;
          sweep_take[carrier] = 1'b1;
        end
      end

      default: begin
        write_lane = 1'b0;
      end
    endcase
  end

  // pass sequencing
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      state <= IDLE;
      rotate <= '0;
      first_served <= '0;
      served <= 1'b0;
      visit <= '0;
      sweep_class <= 1'b0;
      lane_next <= '0;
      groups_used <= '0;
      reference <= '0;
      settle_second <= 1'b0;
      group_span <= '0;
      group_tag <= '0;
    end else if (round_start) begin
      state <= IDLE;
      rotate <= served ? (first_served + 2'd1) : (rotate + 2'd1);
      served <= 1'b0;
      lane_next <= '0;
      groups_used <= '0;
    end else begin
      if (write_lane) begin
        lane_next <= lane_next + LANE_BITS'(1);
      end
      if (write_lane && !served) begin
        first_served <= carrier;
        served <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (pass_allowed) begin
            visit <= '0;
            sweep_class <= 1'b0;
            state <= PICK;
          end
        end

        PICK: begin
          if (lanes_full) begin
            state <= IDLE;
          end else if ((groups_used[carrier] != 2'd2) && !sweep_class && pss_ready[carrier] && room_for_pss) begin
            group_span <= pss_span[carrier];
            group_tag <= pss_generation[carrier];
            reference <= '0;
            state <= FILL_PSS;
          end else if ((groups_used[carrier] != 2'd2) && !sweep_class && candidate_ready[carrier]) begin
            group_span <= candidate_span[carrier];
            group_tag <= {5'd0, candidate_index[carrier]};
            state <= FILL_CANDIDATE;
          end else if ((groups_used[carrier] != 2'd2) && sweep_class && sweep_ready[carrier]) begin
            group_span <= sweep_span[carrier];
            group_tag <= {4'd0, 1'b1, sweep_index[carrier]};
            state <= FILL_SWEEP;
          end else if (last_visit && sweep_class) begin
            state <= IDLE;
          end else if (last_visit) begin
            visit <= '0;
            sweep_class <= 1'b1;
          end else begin
            visit <= visit + 2'd1;
          end
        end

        FILL_PSS: begin
          reference <= reference + 2'd1;
          if (reference == 2'd2) begin
            groups_used[carrier] <= groups_used[carrier] + 2'd1;
            settle_second <= 1'b0;
            state <= SETTLE;
          end
        end

        FILL_CANDIDATE,
        FILL_SWEEP: begin
          if (!write_lane) begin
            groups_used[carrier] <= groups_used[carrier] + 2'd1;
            settle_second <= 1'b0;
            state <= SETTLE;
          end
        end

        // the carrier's flags need two cycles to follow a take
        SETTLE: begin
          settle_second <= 1'b1;
          if (settle_second) begin
            state <= PICK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // staging registers, read by the pool at round start
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      job_valid <= '0;
      job_kind <= '0;
      job_hypothesis <= '0;
      job_carrier <= '0;
      job_span <= '0;
      job_tag <= '0;
      staged_all <= '0;
      staged_pss <= '0;
      staged_sweep <= '0;
    end else if (round_start) begin
      job_valid <= '0;
      staged_all <= '0;
      staged_pss <= '0;
      staged_sweep <= '0;
    end else if (write_lane) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (lane_next == LANE_BITS'(lane)) begin
          job_valid[lane] <= 1'b1;
          job_kind[lane] <= write_kind;
          job_hypothesis[lane] <= write_hypothesis;
          job_carrier[lane] <= carrier;
          job_span[lane] <= group_span;
          job_tag[lane] <= group_tag;
        end
      end
      staged_all[carrier] <= staged_all[carrier] + 4'd1;
      if (write_kind == JOB_PSS) begin
        staged_pss[carrier] <= staged_pss[carrier] + 4'd1;
      end
      if (write_sweep) begin
        staged_sweep[carrier] <= staged_sweep[carrier] + 4'd1;
      end
    end
  end

  // lane count in range
  always_ff @(posedge clk_ref) begin
    if (!rst_ref) begin
      lane_in_range: assert (lane_next <= LANE_BITS'(LANE_COUNT));
    end
  end

  // staging is complete at round start
  always_ff @(posedge clk_ref) begin
    if (!rst_ref && round_start) begin
      pass_finished: assert (state == IDLE);
    end
  end

  // at most two spans of one carrier in an assignment
  always_ff @(posedge clk_ref) begin
    if (!rst_ref && round_start) begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        for (int j = i + 1; j < LANE_COUNT; j++) begin
          for (int k = j + 1; k < LANE_COUNT; k++) begin
            two_spans: assert (!(job_valid[i] && job_valid[j] && job_valid[k]
                                 && (job_carrier[i] == job_carrier[j]) && (job_carrier[i] == job_carrier[k])
                                 && (job_span[i] != job_span[j]) && (job_span[i] != job_span[k])
                                 && (job_span[j] != job_span[k])));
          end
        end
      end
    end
  end

endmodule

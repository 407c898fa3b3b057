module dme_energy (
  input  logic              clk_ref,
  input  logic              clk_div2,
  input  logic              rst_ref,
  input  logic              rst_div2,
  input  logic [1:0]        pair_valid,
  input  logic [1:0][15:0]  pair_i,
  input  logic [1:0][15:0]  pair_q,
  input  logic [1:0][4:0]   pair_tag,
  input  logic [15:0][15:0] rssi_window,
  input  logic [15:0][31:0] ed_threshold,
  input  logic [15:0]       align_mask,
  output logic [15:0]       ed_flag,
  output logic [15:0][47:0] rssi_sum,
  output logic [15:0][15:0] rssi_count,
  output logic [15:0]       ed_event,
  output logic [15:0]       ed_busy
);

  localparam int SUBBANDS = dme_pkg::SUBBANDS;

  logic [1:0]       power_valid;
  logic [1:0][3:0]  power_subband;
  logic [1:0][30:0] i_power;
  logic [1:0][30:0] q_power;

  logic [1:0]        sum_valid;
  logic              sum_same;
  logic [1:0][15:0]  sum_select;
  logic [1:0][31:0]  sum_power;
  logic [32:0]       sum_both;

  logic [SUBBANDS-1:0][15:0] window_copy;
  logic [SUBBANDS-1:0]       window_changed;
  logic [SUBBANDS-1:0]       restart_pending;
  logic [SUBBANDS-1:0]       align_restart;

  logic [SUBBANDS-1:0][47:0] rssi_accumulator;
  logic [SUBBANDS-1:0][15:0] rssi_position;
  logic [SUBBANDS-1:0][40:0] ed_accumulator;
  logic [SUBBANDS-1:0][8:0]  ed_position;

  logic [1:0]       lane_active;
  logic [1:0]       lane_two;
  logic [1:0][31:0] lane_first;
  logic [1:0][31:0] lane_second;
  logic [1:0][15:0] lane_window;
  logic [1:0]       lane_restart;
  logic [1:0][47:0] lane_rssi_accumulator;
  logic [1:0][15:0] lane_rssi_position;
  logic [1:0][40:0] lane_ed_accumulator;
  logic [1:0][8:0]  lane_ed_position;
  logic [1:0][31:0] lane_threshold;

  logic [1:0][47:0] next_rssi_accumulator;
  logic [1:0][15:0] next_rssi_position;
  logic [1:0][1:0]  next_rssi_windows;
  logic [1:0][47:0] next_rssi_sum;
  logic [1:0][40:0] next_ed_accumulator;
  logic [1:0][8:0]  next_ed_position;
  logic [1:0]       next_ed_close;
  logic [1:0][31:0] next_ed_energy;

  logic [1:0]       close_valid;
  logic [1:0][15:0] close_select;
  logic [1:0][31:0] close_energy;
  logic [1:0][31:0] close_threshold;
  logic [1:0]       close_busy;
  logic [1:0][1:0]  close_windows;
  logic [1:0][47:0] close_sum;

  // square
  for (genvar k = 0; k < 2; k++) begin : gen_power
    dme_energy_power u_power (
      .clk_div2      (clk_div2),
      .rst_div2      (rst_div2),
      .sample_valid  (pair_valid[k]),
      .sample_i      (pair_i[k]),
      .sample_q      (pair_q[k]),
      .sample_tag    (pair_tag[k]),
      .power_valid   (power_valid[k]),
      .power_subband (power_subband[k]),
      .i_power       (i_power[k]),
      .q_power       (q_power[k])
    );
  end

  // sum
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      sum_valid <= '0;
      sum_same <= 1'b0;
    end else begin
      sum_valid <= power_valid;
      sum_same <= &power_valid & (power_subband[0] == power_subband[1]);
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int k = 0; k < 2; k++) begin
      sum_select[k] <= 16'd1 << power_subband[k];
    end
    sum_power[0] <= {1'b0, i_power[0]} + {1'b0, q_power[0]};
    sum_power[1] <= {1'b0, i_power[1]} + {1'b0, q_power[1]};
    sum_both <= {2'b0, i_power[0]} + {2'b0, q_power[0]} + {2'b0, i_power[1]} + {2'b0, q_power[1]};
  end

  // rssi window changes
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      window_copy <= '0;
    end else begin
      window_copy <= rssi_window;
    end
  end

  // A window change is found by comparing the configuration with its copy one cycle older, so
  // the restart flag rises at the edge where the copy takes the new length.
  always_comb begin
    for (int s = 0; s < SUBBANDS; s++) begin
      window_changed[s] = rssi_window[s] != window_copy[s];
    end
  end

  // align requests from the inbound port
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      align_restart <= '0;
    end else begin
      align_restart <= align_mask;
    end
  end

  // Lane 0 takes slot 0 and also slot 1 when both carry one subband, in order. Lane 1 takes
  // slot 1 otherwise, so the two lanes never meet on one subband.
  assign lane_active[0] = sum_valid[0];
  assign lane_active[1] = sum_valid[1] & ~sum_same;
  assign lane_two[0] = sum_same;
  assign lane_two[1] = 1'b0;
  assign lane_first[0] = sum_power[0];
  assign lane_first[1] = sum_power[1];
  assign lane_second[0] = sum_power[1];
  assign lane_second[1] = sum_power[1];

  // lanes on distinct subbands
  always_ff @(posedge clk_div2) begin
    if (!rst_div2) begin
      assert (!(&lane_active && (sum_select[0] == sum_select[1])));
    end
  end

  // subband state read
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lane_window[k] = '0;
      lane_restart[k] = 1'b0;
      lane_rssi_accumulator[k] = '0;
      lane_rssi_position[k] = '0;
      lane_ed_accumulator[k] = '0;
      lane_ed_position[k] = '0;
      lane_threshold[k] = '0;
      for (int s = 0; s < SUBBANDS; s++) begin
        if (sum_select[k][s]) begin
          lane_window[k] = lane_window[k] | window_copy[s];
          lane_restart[k] = lane_restart[k] | restart_pending[s];
          lane_rssi_accumulator[k] = lane_rssi_accumulator[k] | rssi_accumulator[s];
          lane_rssi_position[k] = lane_rssi_position[k] | rssi_position[s];
          lane_ed_accumulator[k] = lane_ed_accumulator[k] | ed_accumulator[s];
          lane_ed_position[k] = lane_ed_position[k] | ed_position[s];
          lane_threshold[k] = lane_threshold[k] | ed_threshold[s];
        end
      end
    end
  end

  // accumulate
  for (genvar k = 0; k < 2; k++) begin : gen_lane
    dme_energy_lane u_lane (
      .two                   (lane_two[k]),
      .first                 (lane_first[k]),
      .second                (lane_second[k]),
      .both                  (sum_both),
      .rssi_window           (lane_window[k]),
      .rssi_restart          (lane_restart[k]),
      .rssi_accumulator      (lane_rssi_accumulator[k]),
      .rssi_position         (lane_rssi_position[k]),
      .ed_accumulator        (lane_ed_accumulator[k]),
      .ed_position           (lane_ed_position[k]),
      .rssi_accumulator_next (next_rssi_accumulator[k]),
      .rssi_position_next    (next_rssi_position[k]),
      .rssi_windows          (next_rssi_windows[k]),
      .rssi_sum_next         (next_rssi_sum[k]),
      .ed_accumulator_next   (next_ed_accumulator[k]),
      .ed_position_next      (next_ed_position[k]),
      .ed_close              (next_ed_close[k]),
      .ed_energy             (next_ed_energy[k])
    );
  end

  // subband state write
  for (genvar s = 0; s < SUBBANDS; s++) begin : gen_subband
    logic hit_0;
    logic hit_1;

    assign hit_0 = lane_active[0] & sum_select[0][s];
    assign hit_1 = lane_active[1] & sum_select[1][s];

    // Clear the accumulators through the restart flag and the ED position instead of the reset,
    // so the first sample after reset starts both windows from zero.
    always_ff @(posedge clk_div2) begin
      if (rst_div2) begin
        restart_pending[s] <= 1'b1;
        ed_position[s] <= '0;
      end else begin
        restart_pending[s] <= window_changed[s] | (restart_pending[s] & ~hit_0 & ~hit_1);
        // An align drops the window in progress, and with it any sample that reaches the lane in the
        // same cycle. Position 0 reads the sum as empty, so the accumulator needs no clear.
        if (align_restart[s]) begin
          ed_position[s] <= '0;
        end else if (hit_0) begin
          ed_position[s] <= next_ed_position[0];
        end else if (hit_1) begin
          ed_position[s] <= next_ed_position[1];
        end
      end
    end

    always_ff @(posedge clk_div2) begin
      if (hit_0) begin
        rssi_accumulator[s] <= next_rssi_accumulator[0];
        rssi_position[s] <= next_rssi_position[0];
        ed_accumulator[s] <= next_ed_accumulator[0];
      end else if (hit_1) begin
        rssi_accumulator[s] <= next_rssi_accumulator[1];
        rssi_position[s] <= next_rssi_position[1];
        ed_accumulator[s] <= next_ed_accumulator[1];
      end
    end
  end

  // window results
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      close_valid <= '0;
      close_windows <= '0;
    end else begin
      close_valid <= lane_active & next_ed_close;
      close_windows[0] <= lane_active[0] ? next_rssi_windows[0] : 2'd0;
      close_windows[1] <= lane_active[1] ? next_rssi_windows[1] : 2'd0;
    end
  end

  // The threshold comes from a clk_div4 register, so only the subband select lies on that
  // crossing and the compare waits for the next stage.
  always_ff @(posedge clk_div2) begin
    close_select <= sum_select;
    close_energy <= next_ed_energy;
    close_threshold <= lane_threshold;
    close_sum <= next_rssi_sum;
  end

  // rssi result
  for (genvar s = 0; s < SUBBANDS; s++) begin : gen_rssi
    logic [1:0]  windows;
    logic [47:0] sum;
    logic [16:0] count_total;

    always_comb begin
      windows = 2'd0;
      sum = close_sum[1];
      if (close_select[0][s] & (close_windows[0] != 2'd0)) begin
        windows = close_windows[0];
        sum = close_sum[0];
      end else if (close_select[1][s]) begin
        windows = close_windows[1];
      end
    end

    assign count_total = {1'b0, rssi_count[s]} + {15'd0, windows};

    always_ff @(posedge clk_div2) begin
      if (rst_div2) begin
        rssi_sum[s] <= '0;
        rssi_count[s] <= '0;
      end else if (windows != 2'd0) begin
        rssi_sum[s] <= sum;
        rssi_count[s] <= count_total[16] ? 16'hFFFF : count_total[15:0];
      end
    end
  end

  // decide
  assign close_busy[0] = close_energy[0] >= close_threshold[0];
  assign close_busy[1] = close_energy[1] >= close_threshold[1];

  for (genvar s = 0; s < SUBBANDS; s++) begin : gen_decision
    logic decided_0;
    logic decided_1;

    assign decided_0 = close_valid[0] & close_select[0][s];
    assign decided_1 = close_valid[1] & close_select[1][s];

    always_ff @(posedge clk_div2) begin
      if (rst_div2) begin
        ed_busy[s] <= 1'b0;
        ed_event[s] <= 1'b0;
      end else if (decided_0) begin
        ed_busy[s] <= close_busy[0];
        ed_event[s] <= ~ed_event[s];
      end else if (decided_1) begin
        ed_busy[s] <= close_busy[1];
        ed_event[s] <= ~ed_event[s];
      end
    end
  end

  // ED output registers
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      ed_flag <= '0;
    end else begin
      ed_flag <= ed_busy;
    end
  end

endmodule

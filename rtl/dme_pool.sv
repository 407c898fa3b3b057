module dme_pool
  import dme_pkg::*;
#(
  parameter int LANE_COUNT = 8
) (
  input  logic                         clk_ref,
  input  logic                         rst_ref,
  input  logic                         scan_en,
  input  logic                         div4_last,

  // sample buffers
  input  logic [7:0][63:0]             read_data,
  output logic [7:0]                   read_enable,
  output logic [7:0][6:0]              read_address,

  // configuration
  input  logic [3:0][2:0]              scale_shift,
  input  logic                         ref_write_valid,
  input  logic [4:0]                   ref_write_cell,
  input  logic [2:0]                   ref_write_word,
  input  logic [31:0]                  ref_write_data,
  output logic                         ref_write_busy,

  // rounds and jobs
  output logic [6:0]                   round_cycle,
  output logic                         round_start,
  input  logic [LANE_COUNT-1:0]        job_valid,
  input  logic [LANE_COUNT-1:0]        job_kind,
  input  logic [LANE_COUNT-1:0][4:0]   job_hypothesis,
  input  logic [LANE_COUNT-1:0][1:0]   job_carrier,
  input  logic [LANE_COUNT-1:0][23:0]  job_span,
  input  logic [LANE_COUNT-1:0][7:0]   job_tag,

  // results
  input  logic [LANE_COUNT-1:0]        result_take,
  output logic [LANE_COUNT-1:0]        result_valid,
  output logic [LANE_COUNT-1:0]        result_kind,
  output logic [LANE_COUNT-1:0][4:0]   result_hypothesis,
  output logic [LANE_COUNT-1:0][1:0]   result_carrier,
  output logic [LANE_COUNT-1:0][23:0]  result_span,
  output logic [LANE_COUNT-1:0][7:0]   result_tag,
  output logic [LANE_COUNT-1:0][3:0]   result_lag,
  output logic [LANE_COUNT-1:0][16:0]  result_re,
  output logic [LANE_COUNT-1:0][16:0]  result_im,
  output logic [LANE_COUNT-1:0][17:0]  result_metric
);

  // round counter
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      round_cycle <= '0;
      round_start <= 1'b1;
    end else begin
      round_cycle <= round_cycle + 7'd1;
      round_start <= round_cycle == 7'd127;
    end
  end

  // scale shifts on clk_ref
  logic [3:0][2:0] shift;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      shift <= '0;
    end else begin
      shift <= scale_shift;
    end
  end

  // reference taps of index round_cycle + 1, registered
  logic [31:0] column_a;
  logic [31:0] column_b;
  logic [6:0]  pss_index;
  logic [2:0]  pss_next_a;
  logic [2:0]  pss_next_b;
  logic [2:0]  pss_a;
  logic [2:0]  pss_b;

  dme_reference_table u_reference_table (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .scan_en         (scan_en),
    .div4_last       (div4_last),
    .round_cycle     (round_cycle),
    .ref_write_valid (ref_write_valid),
    .ref_write_cell  (ref_write_cell),
    .ref_write_word  (ref_write_word),
    .ref_write_data  (ref_write_data),
    .ref_write_busy  (ref_write_busy),
    .column_a        (column_a),
    .column_b        (column_b)
  );

  assign pss_index = round_cycle + 7'd2;

  dme_pss_reference u_pss_reference (
    .tap_index (pss_index),
    .tap_a     (pss_next_a),
    .tap_b     (pss_next_b)
  );

  always_ff @(posedge clk_ref) begin
    pss_a <= pss_next_a;
    pss_b <= pss_next_b;
  end

  // read schedule
  // Each carrier runs two streams, slot 0 on bank parity round_cycle[0] and slot 1 on the other bank, so no
  // bank gets two addresses. Word pairs start in odd cycles. In every four cycles a stream reads a pair of the
  // running jobs (cycles 3 and 0, words 8 to 71 from cycle 11 on) and, near the round boundary, a pair of the
  // next jobs' first eight words (cycles 1 and 2).
  logic       read_stream;
  logic       read_tail;
  logic       read_near_boundary;
  logic       read_preload;
  logic       read_preload_next;
  logic [4:0] stream_pair;
  logic [4:0] preload_pair;
  logic [6:0] read_offset;

  assign read_stream = round_cycle[1] == round_cycle[0];
  assign read_tail = round_cycle < 7'd11;
  assign read_near_boundary = (round_cycle[6:3] == 4'b1111) || (round_cycle[6:3] == 4'b0000);
  assign read_preload = (round_cycle[1] != round_cycle[0]) && read_near_boundary;
  assign read_preload_next = round_cycle[6];
  assign stream_pair = 5'((round_cycle - 7'd11) >> 2);
  assign preload_pair = 5'((round_cycle + 7'd7) >> 2);
  assign read_offset = read_stream ? 7'(stream_pair) + 7'd4 : 7'(preload_pair);

  // stream groups
  // Lanes of one assignment with one carrier and span share a stream. Slot 0 takes the span of the lowest
  // lane of the carrier, slot 1 the span of the lowest lane with another span. The steps run in round cycles
  // 2 to 4 from registered matches and step flags, and the groups are ready long before the first preload.
  logic [LANE_COUNT-1:0]      assigned_valid;
  logic [LANE_COUNT-1:0][1:0] assigned_carrier;
  logic [LANE_COUNT-1:0][6:0] assigned_base;
  logic [LANE_COUNT-1:0]      assigned_slot;
  logic [3:0][LANE_COUNT-1:0] carrier_match;
  logic [2:0]                 group_step;
  logic [6:0]                 next_cycle;
  logic [3:0][1:0]            next_active;
  logic [3:0][1:0][6:0]       next_base;
  logic [3:0][1:0]            running_active;
  logic [3:0][1:0][6:0]       running_base;
  logic [3:0][1:0]            done_active;
  logic [3:0][1:0][6:0]       done_base;
  logic [3:0]                 lowest_found;
  logic [3:0][6:0]            lowest_base;

  assign next_cycle = round_cycle + 7'd1;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      group_step <= '0;
    end else begin
      group_step[0] <= next_cycle == 7'd2;
      group_step[1] <= next_cycle == 7'd3;
      group_step[2] <= next_cycle == 7'd4;
    end
  end

  always_ff @(posedge clk_ref) begin
    for (int c = 0; c < 4; c++) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        carrier_match[c][lane] <= assigned_valid[lane] && (assigned_carrier[lane] == 2'(c));
      end
    end
  end

  // lowest lane of each carrier, of all lanes in step 0 and of slot 1 lanes in step 2
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [LANE_COUNT-1:0] candidate;
      candidate = group_step[2] ? (carrier_match[c] & assigned_slot) : carrier_match[c];
      lowest_found[c] = 1'b0;
      lowest_base[c] = '0;
      for (int lane = LANE_COUNT - 1; lane >= 0; lane--) begin
        if (candidate[lane]) begin
          lowest_found[c] = 1'b1;
          lowest_base[c] = assigned_base[lane];
        end
      end
    end
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      next_active <= '0;
      running_active <= '0;
      done_active <= '0;
      assigned_slot <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (group_step[0]) begin
          next_active[c][0] <= lowest_found[c];
        end
        if (group_step[2]) begin
          next_active[c][1] <= lowest_found[c];
        end
      end
      if (group_step[1]) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          assigned_slot[lane] <= assigned_base[lane] != next_base[assigned_carrier[lane]][0];
        end
      end
      if (round_cycle == 7'd127) begin
        running_active <= next_active;
        done_active <= running_active;
      end
    end
  end

  always_ff @(posedge clk_ref) begin
    for (int c = 0; c < 4; c++) begin
      if (group_step[0]) begin
        next_base[c][0] <= lowest_base[c];
      end
      if (group_step[2]) begin
        next_base[c][1] <= lowest_base[c];
      end
    end
    if (round_cycle == 7'd127) begin
      running_base <= next_base;
      done_base <= running_base;
    end
  end

  // stream requests
  logic [3:0][1:0]      request_enable;
  logic [3:0][1:0]      request_parity;
  logic [3:0][1:0][6:0] request_address;
  logic [7:0]           bank_enable;
  logic [7:0][6:0]      bank_address;
  logic                 bank_conflict;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [6:0] base;
        logic       preload_active;
        request_parity[c][slot] = round_cycle[0] ^ slot[0];
        preload_active = read_preload_next ? next_active[c][slot] : running_active[c][slot];
        if (read_stream) begin
          request_enable[c][slot] = read_tail ? done_active[c][slot] : running_active[c][slot];
          base = read_tail ? done_base[c][slot] : running_base[c][slot];
        end else begin
          request_enable[c][slot] = read_preload && preload_active;
          base = read_preload_next ? next_base[c][slot] : running_base[c][slot];
        end
        request_address[c][slot] = base + read_offset;
      end
    end
  end

  // requests onto banks
  always_comb begin
    bank_enable = '0;
    bank_address = '0;
    bank_conflict = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (request_enable[c][slot]) begin
          bank_conflict = bank_conflict || bank_enable[{c[1:0], request_parity[c][slot]}];
          bank_enable[{c[1:0], request_parity[c][slot]}] = 1'b1;
          bank_address[{c[1:0], request_parity[c][slot]}] = request_address[c][slot];
        end
      end
    end
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      read_enable <= '0;
    end else begin
      read_enable <= bank_enable;
    end
  end

  always_ff @(posedge clk_ref) begin
    read_address <= bank_address;
  end

  // lanes
  logic [LANE_COUNT-1:0]      take_valid;
  logic [LANE_COUNT-1:0][2:0] take_bank;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : gen_lane
    dme_lane u_lane (
      .clk_ref           (clk_ref),
      .rst_ref           (rst_ref),
      .round_cycle       (round_cycle),
      .job_valid         (job_valid[lane]),
      .job_kind          (job_kind[lane]),
      .job_hypothesis    (job_hypothesis[lane]),
      .job_carrier       (job_carrier[lane]),
      .job_span          (job_span[lane]),
      .job_tag           (job_tag[lane]),
      .assigned_valid    (assigned_valid[lane]),
      .assigned_carrier  (assigned_carrier[lane]),
      .assigned_base     (assigned_base[lane]),
      .assigned_slot     (assigned_slot[lane]),
      .read_stream       (read_stream),
      .read_tail         (read_tail),
      .read_preload      (read_preload),
      .read_preload_next (read_preload_next),
      .read_data         (read_data),
      .scale_shift       (shift),
      .take_valid        (take_valid[lane]),
      .take_bank         (take_bank[lane]),
      .column_a          (column_a),
      .column_b          (column_b),
      .pss_a             (pss_a),
      .pss_b             (pss_b),
      .result_take       (result_take[lane]),
      .result_valid      (result_valid[lane]),
      .result_kind       (result_kind[lane]),
      .result_hypothesis (result_hypothesis[lane]),
      .result_carrier    (result_carrier[lane]),
      .result_span       (result_span[lane]),
      .result_tag        (result_tag[lane]),
      .result_lag        (result_lag[lane]),
      .result_re         (result_re[lane]),
      .result_im         (result_im[lane]),
      .result_metric     (result_metric[lane])
    );
  end

  // checks
  // A carrier has at most two spans in one assignment.
  function automatic logic spans_fit(
    input logic [LANE_COUNT-1:0]       valid,
    input logic [LANE_COUNT-1:0][1:0]  carrier,
    input logic [LANE_COUNT-1:0][23:0] span
  );
    for (int c = 0; c < 4; c++) begin
      int distinct;
      logic [1:0][23:0] seen;
      distinct = 0;
      seen = '0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (valid[lane] && (carrier[lane] == 2'(c))) begin
          if ((distinct == 0) || ((span[lane] != seen[0]) && ((distinct == 1) || (span[lane] != seen[1])))) begin
            if (distinct == 2) begin
              return 1'b0;
            end
            seen[distinct] = span[lane];
            distinct++;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  always_ff @(posedge clk_ref) begin
    if (!rst_ref && round_start) begin
      assert (spans_fit(job_valid, job_carrier, job_span))
        else $error("more than two spans on one carrier in one assignment");
    end
  end

  // No two streams address one bank, and every word a lane takes was read from its bank.
  always_ff @(posedge clk_ref) begin
    if (!rst_ref) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (take_valid[lane]) begin
          assert (read_enable[take_bank[lane]])
            else $error("lane %0d takes bank %0d, which was not read", lane, take_bank[lane]);
        end
      end
    end
  end

  always_ff @(posedge clk_ref) begin
    if (!rst_ref) begin
      assert (!bank_conflict)
        else $error("one bank addressed by two streams");
    end
  end

endmodule

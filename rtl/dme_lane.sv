module dme_lane
  import dme_pkg::*;
(
  input  logic              clk_ref,
  input  logic              rst_ref,
  input  logic [6:0]        round_cycle,

  // assignment, taken at round start
  input  logic              job_valid,
  input  logic              job_kind,
  input  logic [4:0]        job_hypothesis,
  input  logic [1:0]        job_carrier,
  input  logic [23:0]       job_span,
  input  logic [7:0]        job_tag,
  output logic              assigned_valid,
  output logic [1:0]        assigned_carrier,
  output logic [6:0]        assigned_base,
  input  logic              assigned_slot,

  // read schedule of the current cycle
  input  logic              read_stream,
  input  logic              read_tail,
  input  logic              read_preload,
  input  logic              read_preload_next,

  // samples
  input  logic [7:0][63:0]  read_data,
  input  logic [3:0][2:0]   scale_shift,
  output logic              take_valid,
  output logic [2:0]        take_bank,

  // reference taps of tap index round_cycle + 1
  input  logic [31:0]       column_a,
  input  logic [31:0]       column_b,
  input  logic [2:0]        pss_a,
  input  logic [2:0]        pss_b,

  // result
  input  logic              result_take,
  output logic              result_valid,
  output logic              result_kind,
  output logic [4:0]        result_hypothesis,
  output logic [1:0]        result_carrier,
  output logic [23:0]       result_span,
  output logic [7:0]        result_tag,
  output logic [3:0]        result_lag,
  output logic [16:0]       result_re,
  output logic [16:0]       result_im,
  output logic [17:0]       result_metric
);

  // Three copies of the job: assigned in round r, running in round r + 1, and done in round r + 2, when its
  // last words are read in the first cycles, its peak is searched and its result is held.
  logic        assigned_kind;
  logic [4:0]  assigned_hypothesis;
  logic [23:0] assigned_span;
  logic [7:0]  assigned_tag;
  logic        running_valid;
  logic        running_kind;
  logic [4:0]  running_hypothesis;
  logic [1:0]  running_carrier;
  logic [23:0] running_span;
  logic [7:0]  running_tag;
  logic        running_slot;
  logic        done_valid;
  logic        done_slot;
  logic        round_start;
  logic        round_end;

  assign round_start = round_cycle == 7'd0;
  assign round_end = round_cycle == 7'd127;

  // job registers
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      assigned_valid <= 1'b0;
      running_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (round_start) begin
        assigned_valid <= job_valid;
      end
      if (round_end) begin
        running_valid <= assigned_valid;
        done_valid <= running_valid;
      end
    end
  end

  always_ff @(posedge clk_ref) begin
    if (round_start) begin
      assigned_kind <= job_kind;
      assigned_hypothesis <= job_hypothesis;
      assigned_carrier <= job_carrier;
      assigned_span <= job_span;
      assigned_tag <= job_tag;
    end
    if (round_end) begin
      running_kind <= assigned_kind;
      running_hypothesis <= assigned_hypothesis;
      running_carrier <= assigned_carrier;
      running_span <= assigned_span;
      running_tag <= assigned_tag;
      running_slot <= assigned_slot;
      result_kind <= running_kind;
      result_hypothesis <= running_hypothesis;
      result_carrier <= running_carrier;
      result_span <= running_span;
      result_tag <= running_tag;
      done_slot <= running_slot;
    end
  end

  assign assigned_base = assigned_span[8:2];

  // read source of this cycle
  logic       source_valid;
  logic [1:0] source_carrier;
  logic       source_slot;
  logic       word_parity;

  always_comb begin
    source_valid = 1'b0;
    source_carrier = running_carrier;
    source_slot = running_slot;
    if (read_stream) begin
      if (read_tail) begin
        source_valid = done_valid;
        source_carrier = result_carrier;
        source_slot = done_slot;
      end else begin
        source_valid = running_valid;
      end
    end else if (read_preload) begin
      if (read_preload_next) begin
        source_valid = assigned_valid;
        source_carrier = assigned_carrier;
        source_slot = assigned_slot;
      end else begin
        source_valid = running_valid;
      end
    end
  end

  assign word_parity = round_cycle[0] ^ source_slot;

  // read pipeline: address out, RAM, bank select, scale into the chain
  // A word pair starts in an odd cycle, so the chain position of a word's first sample,
  // 1 + 2 * word parity - place in the pair, is {word parity, cycle parity}, plus 2 in the head chain.
  logic            address_valid;
  logic            address_head;
  logic [2:0]      address_bank;
  logic [1:0]      address_position;
  logic [1:0]      address_carrier;
  logic            select_valid;
  logic            select_head;
  logic [2:0]      select_bank;
  logic [1:0]      select_position;
  logic [2:0]      select_shift;
  logic            word_valid;
  logic            word_head;
  logic [1:0]      word_position;
  logic [3:0][2:0] word_shift;
  logic [63:0]     word;

  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      address_valid <= 1'b0;
      select_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      address_valid <= source_valid;
      select_valid <= address_valid;
      word_valid <= select_valid;
    end
  end

  always_ff @(posedge clk_ref) begin
    address_head <= !read_stream;
    address_bank <= {source_carrier, word_parity};
    address_position <= {word_parity, round_cycle[0]};
    address_carrier <= source_carrier;
    select_head <= address_head;
    select_bank <= address_bank;
    select_position <= address_position;
    select_shift <= scale_shift[address_carrier];
    word_head <= select_head;
    word_position <= select_position;
    word_shift <= {4{select_shift}};
  end

  assign take_valid = address_valid;
  assign take_bank = address_bank;

  dme_bank_select u_bank_select (
    .clk_ref   (clk_ref),
    .read_data (read_data),
    .select    (select_bank),
    .word      (word)
  );

  // scale and saturate
  function automatic logic [7:0] saturate(input logic [15:0] value, input logic [2:0] shift);
    logic [15:0] shifted;
    shifted = 16'($signed(value) >>> shift);
    if (shifted[15:7] == {9{shifted[15]}}) begin
      return shifted[7:0];
    end
    return {shifted[15], {7{!shifted[15]}}};
  endfunction

  // The shift has a copy for each of the four values, which keeps its fan-out off the chain path.
  logic [1:0][15:0] word_samples;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      word_samples[s][7:0] = saturate(word[32 * s +: 16], word_shift[2 * s]);
      word_samples[s][15:8] = saturate(word[32 * s + 16 +: 16], word_shift[2 * s + 1]);
    end
  end

  // sample chains
  // Both shift one sample a cycle and take a word at its position, so a sample reaches position 0 in the
  // cycle that the lags use it. The last position only passes a second sample on, so it needs no hold.
  // Odd positions hold the sample inverted, so that a shift takes the inverted flop output directly.
  logic [4:0][15:0] main_chain;
  logic [6:0][15:0] head_chain;
  logic             main_write;
  logic             head_write;
  logic [2:0]       main_position;
  logic [2:0]       head_position;

  assign main_write = word_valid && !word_head;
  assign head_write = word_valid && word_head;
  assign main_position = 3'(word_position);
  assign head_position = 3'(word_position) + 3'd2;

  always_ff @(posedge clk_ref) begin
    for (int i = 0; i < 4; i++) begin
      if (main_write && (main_position == 3'(i))) begin
        main_chain[i] <= word_samples[0] ^ {16{i[0]}};
      end else if (main_write && (main_position + 3'd1 == 3'(i))) begin
        main_chain[i] <= word_samples[1] ^ {16{i[0]}};
      end else begin
        main_chain[i] <= ~main_chain[i + 1];
      end
    end
    main_chain[4] <= word_samples[1];
    for (int i = 0; i < 6; i++) begin
      if (head_write && (head_position == 3'(i))) begin
        head_chain[i] <= word_samples[0] ^ {16{i[0]}};
      end else if (head_write && (head_position + 3'd1 == 3'(i))) begin
        head_chain[i] <= word_samples[1] ^ {16{i[0]}};
      end else begin
        head_chain[i] <= ~head_chain[i + 1];
      end
    end
    head_chain[6] <= word_samples[1];
  end

  // reference tap
  // The select moves to the assigned job one cycle before the round, when tap 0 is fetched.
  logic       reference_kind;
  logic [4:0] reference_hypothesis;
  logic [1:0] tap;

  always_ff @(posedge clk_ref) begin
    if (round_cycle == 7'd126) begin
      reference_kind <= assigned_kind;
      reference_hypothesis <= assigned_hypothesis;
    end
  end

  always_comb begin
    if (reference_kind == JOB_PSS) begin
      case (reference_hypothesis[1:0])
        2'd1: tap = {pss_b[1], pss_a[1]};
        2'd2: tap = {pss_b[2], pss_a[2]};
        default: tap = {pss_b[0], pss_a[0]};
      endcase
    end else begin
      tap = {column_b[reference_hypothesis], column_a[reference_hypothesis]};
    end
  end

  // correlation and peak
  logic [15:0][15:0] sum_a;
  logic [15:0][15:0] sum_b;
  logic [15:0]       carry_a;
  logic [15:0]       carry_b;

  dme_lane_correlator u_correlator (
    .clk_ref     (clk_ref),
    .round_cycle (round_cycle),
    .tap         (tap),
    .main_sample (main_chain[0]),
    .head_sample (head_chain[0]),
    .sum_a       (sum_a),
    .sum_b       (sum_b),
    .carry_a     (carry_a),
    .carry_b     (carry_b)
  );

  dme_lane_peak u_peak (
    .clk_ref       (clk_ref),
    .rst_ref       (rst_ref),
    .round_cycle   (round_cycle),
    .sum_a         (sum_a),
    .sum_b         (sum_b),
    .carry_a       (carry_a),
    .carry_b       (carry_b),
    .job_valid     (done_valid),
    .result_take   (result_take),
    .result_valid  (result_valid),
    .result_lag    (result_lag),
    .result_re     (result_re),
    .result_im     (result_im),
    .result_metric (result_metric)
  );

endmodule

module dme_handoff
  import dme_pkg::*;
#(
  parameter int LANE_COUNT = 8
) (
  input  logic                        clk_ref,
  input  logic                        rst_ref,
  input  logic                        div2_last,
  input  logic [3:0][23:0]            written,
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
  output logic [LANE_COUNT-1:0]       result_take,
  output logic [3:0]                  handoff_valid,
  output logic [4:0]                  handoff_cell,
  output logic [2:0]                  handoff_index,
  output logic [16:0]                 handoff_re,
  output logic [16:0]                 handoff_im,
  output logic [3:0]                  taken,
  output logic [3:0]                  taken_pss,
  output logic [3:0]                  taken_sweep,
  output logic [3:0]                  taken_late,
  output logic [3:0]                  pss_valid,
  output logic [23:0]                 pss_span,
  output logic [3:0]                  pss_lag,
  output logic [17:0]                 pss_metric,
  output logic [1:0]                  pss_reference,
  output logic [7:0]                  pss_generation
);

  // One arbiter serves every lane and takes one result per clk_div2 cycle, so
  // at most one carrier's hand-off valid is set in any clk_div2 cycle. A round
  // ends with at most LANE_COUNT results, and the last is taken at most
  // 2 * LANE_COUNT + 3 cycles after it appears, well inside the 96 allowed.
  logic [LANE_COUNT-1:0] eligible;
  logic [LANE_COUNT-1:0] winner;
  logic [LANE_COUNT-1:0] select;
  logic [LANE_COUNT-1:0] take;

  // staged result
  logic                  staged_kind;
  logic [1:0]            staged_carrier;
  logic [4:0]            staged_cell;
  logic [7:0]            staged_tag;
  logic [23:0]           staged_span;
  logic [3:0]            staged_lag;
  logic [16:0]           staged_re;
  logic [16:0]           staged_im;
  logic [17:0]           staged_metric;

  logic                  selected_kind;
  logic [1:0]            selected_carrier;
  logic [4:0]            selected_cell;
  logic [7:0]            selected_tag;
  logic [23:0]           selected_span;
  logic [3:0]            selected_lag;
  logic [16:0]           selected_re;
  logic [16:0]           selected_im;
  logic [17:0]           selected_metric;

  logic                  take_any;
  logic [3:0]            take_carrier;
  logic [23:0]           distance;
  logic                  late;

  assign result_take = take;

  // eligible lanes, lowest first
  assign eligible = result_valid & ~take;
  assign winner = eligible & (~eligible + LANE_COUNT'(1));

  // selected result
  always_comb begin
    selected_kind = 1'b0;
    selected_carrier = '0;
    selected_cell = '0;
    selected_tag = '0;
    selected_span = '0;
    selected_lag = '0;
    selected_re = '0;
    selected_im = '0;
    selected_metric = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (select[lane]) begin
        selected_kind = selected_kind | result_kind[lane];
        selected_carrier = selected_carrier | result_carrier[lane];
        selected_cell = selected_cell | result_hypothesis[lane];
        selected_tag = selected_tag | result_tag[lane];
        selected_span = selected_span | result_span[lane];
        selected_lag = selected_lag | result_lag[lane];
        selected_re = selected_re | result_re[lane];
        selected_im = selected_im | result_im[lane];
        selected_metric = selected_metric | result_metric[lane];
      end
    end
  end

  // select in a div2_last cycle, stage in the next, take in the div2_last
  // cycle after it; the hand-off register loads at the end of the take cycle
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      select <= '0;
      take <= '0;
    end else if (div2_last) begin
      select <= winner;
      take <= '0;
    end else begin
      select <= '0;
      take <= select;
    end
  end

  // datapath only, qualified by take
  always_ff @(posedge clk_ref) begin
    if (!div2_last) begin
      staged_kind <= selected_kind;
      staged_carrier <= selected_carrier;
      staged_cell <= selected_cell;
      staged_tag <= selected_tag;
      staged_span <= selected_span;
      staged_lag <= selected_lag;
      staged_re <= selected_re;
      staged_im <= selected_im;
      staged_metric <= selected_metric;
    end
  end

  // late at completion
  assign take_any = |take;
  assign distance = written[staged_carrier] - staged_span;
  assign late = !distance[23] && (distance > 24'd512);

  always_comb begin
    take_carrier = '0;
    take_carrier[staged_carrier] = take_any;
  end

  // take events, high only in div2_last cycles
  assign taken = take_carrier;
  assign taken_pss = (staged_kind == JOB_PSS) ? take_carrier : 4'd0;
  assign taken_sweep = ((staged_kind == JOB_SSS) && staged_tag[3]) ? take_carrier : 4'd0;

  // hand-off register
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      handoff_valid <= '0;
      handoff_cell <= '0;
      handoff_index <= '0;
      handoff_re <= '0;
      handoff_im <= '0;
    end else if (div2_last) begin
      handoff_valid <= ((staged_kind == JOB_SSS) && !late) ? take_carrier : 4'd0;
      handoff_cell <= staged_cell;
      handoff_index <= staged_tag[2:0];
      handoff_re <= staged_re;
      handoff_im <= staged_im;
    end
  end

  // late count and pss result, one cycle after the take
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      taken_late <= '0;
      pss_valid <= '0;
    end else begin
      taken_late <= late ? take_carrier : 4'd0;
      pss_valid <= ((staged_kind == JOB_PSS) && !late) ? take_carrier : 4'd0;
    end
  end

  // datapath only, qualified by pss_valid
  always_ff @(posedge clk_ref) begin
    if (take_any) begin
      pss_span <= staged_span;
      pss_lag <= staged_lag;
      pss_metric <= staged_metric;
      pss_reference <= staged_cell[1:0];
      pss_generation <= staged_tag;
    end
  end

  // every result is taken within 96 cycles
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : gen_lane_check
    logic [6:0] waiting;

    always_ff @(posedge clk_ref) begin
      if (rst_ref || !result_valid[lane] || result_take[lane]) begin
        waiting <= '0;
      end else begin
        waiting <= waiting + 7'd1;
      end
    end

    always_ff @(posedge clk_ref) begin
      if (!rst_ref) begin
        taken_in_time: assert (waiting < 7'd95);
      end
    end
  end

endmodule

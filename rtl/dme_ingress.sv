module dme_ingress (
  input  logic             clk_ref,
  input  logic             clk_div2,
  input  logic             rst_ref,
  input  logic             rst_div2,
  input  logic             smp_valid,
  input  logic [15:0]      smp_i,
  input  logic [15:0]      smp_q,
  input  logic [4:0]       smp_tag,
  input  logic             div2_last,
  input  logic             counters_clear,
  output logic [1:0]       pair_valid,
  output logic [1:0][15:0] pair_i,
  output logic [1:0][15:0] pair_q,
  output logic [1:0][4:0]  pair_tag,
  output logic [31:0]      dropped_samples
);

  logic        port_valid;
  logic [15:0] port_i;
  logic [15:0] port_q;
  logic [4:0]  port_tag;
  logic        port_unused_tag;
  logic        port_kept;
  logic        port_dropped;
  logic        slot;

  logic [1:0]       slot_valid;
  logic [1:0]       slot_dropped;
  logic [1:0][15:0] slot_i;
  logic [1:0][15:0] slot_q;
  logic [1:0][4:0]  slot_tag;

  logic [1:0]  pair_dropped;
  logic        clear_copy;
  logic        clear_previous;
  logic        clear_now;
  logic [1:0]  dropped_increment;
  logic [32:0] dropped_total;

  // port registers
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_ref) begin
    port_i <= smp_i;
    port_q <= smp_q;
    port_tag <= smp_tag;
  end

  // tag decode
  assign port_unused_tag = port_tag[4] & (port_tag[3] | port_tag[2]);
  assign port_kept = port_valid & ~port_unused_tag;
  assign port_dropped = port_valid & port_unused_tag;

  // The sample held in a div2_last cycle is the earlier one of the next pair, so slot 0 loads
  // then and keeps its value through the following cycle while slot 1 loads.
  assign slot = ~div2_last;

  // pairing
  always_ff @(posedge clk_ref) begin
    if (rst_ref) begin
      slot_valid <= '0;
      slot_dropped <= '0;
    end else begin
      slot_valid[slot] <= port_kept;
      slot_dropped[slot] <= port_dropped;
    end
  end

  always_ff @(posedge clk_ref) begin
    slot_i[slot] <= port_i;
    slot_q[slot] <= port_q;
    slot_tag[slot] <= port_tag;
  end

  // capture into clk_div2
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      pair_valid <= '0;
      pair_dropped <= '0;
    end else begin
      pair_valid <= slot_valid;
      pair_dropped <= slot_dropped;
    end
  end

  always_ff @(posedge clk_div2) begin
    pair_i <= slot_i;
    pair_q <= slot_q;
    pair_tag <= slot_tag;
  end

  // clear request edge
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      clear_copy <= 1'b0;
      clear_previous <= 1'b0;
    end else begin
      clear_copy <= counters_clear;
      clear_previous <= clear_copy;
    end
  end

  assign clear_now = clear_copy & ~clear_previous;

  // dropped sample count
  assign dropped_increment = {1'b0, pair_dropped[0]} + {1'b0, pair_dropped[1]};
  assign dropped_total = {1'b0, clear_now ? 32'd0 : dropped_samples} + {31'd0, dropped_increment};

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      dropped_samples <= '0;
    end else if (dropped_total[32]) begin
      dropped_samples <= '1;
    end else begin
      dropped_samples <= dropped_total[31:0];
    end
  end

endmodule

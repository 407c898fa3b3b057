module dme_fifo_shift #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [DEPTH-1:0]      fill
);

  logic [DEPTH-1:0]            fill_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            shifted_fill;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_entry;
  logic [DEPTH-1:0]            place;

  // shift on read
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_fill[i] = read ? fill[i+1] : fill[i];
      shifted_entry[i] = read ? entry[i+1] : entry[i];
    end
    shifted_fill[DEPTH-1] = read ? 1'b0 : fill[DEPTH-1];
    shifted_entry[DEPTH-1] = entry[DEPTH-1];
  end

  // write behind the last word
  always_comb begin
    place[0] = write & ~shifted_fill[0];
    for (int i = 1; i < DEPTH; i++) begin
      place[i] = write & ~shifted_fill[i] & shifted_fill[i-1];
    end
    fill_next = shifted_fill | place;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  // entries are read only where fill is set
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= place[i] ? write_data : shifted_entry[i];
    end
  end

  assign head_valid = fill[0];
  assign head_data = entry[0];

  read_when_empty : assert property (@(posedge clk) disable iff (rst) read |-> fill[0]);
  write_when_full : assert property (@(posedge clk) disable iff (rst) write |-> ~shifted_fill[DEPTH-1]);

endmodule

module dme_fifo_pointer #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read,
  output logic [WIDTH-1:0]      read_data,
  output logic                  not_empty,
  output logic [COUNT_BITS-1:0] count_next
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;

  // pointers and count
  always_comb begin
    count_next = count;
    if (write & ~read) begin
      count_next = count + 1'b1;
    end else if (read & ~write) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // entries are read only after they are written
  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_data;
    end
  end

  assign read_data = entry[read_pointer];
  assign not_empty = count != '0;

  read_when_empty : assert property (@(posedge clk) disable iff (rst) read |-> not_empty);
  write_when_full : assert property (@(posedge clk) disable iff (rst) write |-> count != COUNT_BITS'(DEPTH));

endmodule

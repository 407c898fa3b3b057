module dme_report
  import dme_pkg::*;
(
  input  logic              clk_div4,
  input  logic              rst_div4,

  // request
  input  logic              report_request,
  input  logic [7:0]        report_kind,
  input  logic [1:0]        report_carrier,
  output logic              report_busy,

  // rsrp read port
  output logic              rsrp_read_request,
  output logic [1:0]        rsrp_read_carrier,
  output logic [7:0]        rsrp_read_entry,
  input  logic              rsrp_read_done,
  input  logic [63:0]       rsrp_read_data,

  // histogram read port
  output logic              occupancy_read_request,
  output logic [9:0]        occupancy_read_address,
  input  logic              occupancy_read_done,
  input  logic [31:0]       occupancy_read_data,

  // rssi registers
  input  logic [15:0][47:0] rssi_sum,
  input  logic [15:0][15:0] rssi_count,

  // status
  input  logic [31:0]       dropped_samples,
  input  logic [31:0]       unknown_packets,
  input  logic [31:0]       malformed_packets,
  input  logic [3:0][31:0]  late_jobs,
  input  logic [3:0]        peak_found,
  input  logic [3:0][1:0]   peak_reference,
  input  logic [3:0][23:0]  peak_lag,
  input  logic [3:0][17:0]  peak_metric,
  input  logic [3:0][31:0]  windows_opened,

  // outbound queue
  input  logic              out_space,
  output logic              push,
  output logic [31:0]       push_data
);

  logic [1:0]  kind;
  logic [1:0]  carrier;
  logic        header_due;
  logic [9:0]  index;
  logic [9:0]  last_index;
  logic [15:0] length;
  logic        last_entry;
  logic [31:0] header;
  logic        header_sequence;
  logic [31:0] status_word;

  logic [63:0] buffer_data;
  logic [1:0]  buffer_count;
  logic        buffer_empty;
  logic        push_now;
  logic        rsrp_release;

  logic        load_header;
  logic        load_rsrp;
  logic        load_histogram;
  logic        load_rssi;
  logic        load_status;
  logic        load_entry;

  // report shape
  always_comb begin
    case (kind)
      REPORT_RSRP[1:0]: length = 16'd512;
      REPORT_HISTOGRAM[1:0]: length = 16'd1024;
      REPORT_RSSI[1:0]: length = 16'd32;
      default: length = 16'd19;
    endcase
  end

  always_comb begin
    case (kind)
      REPORT_RSRP[1:0]: last_index = 10'd255;
      REPORT_HISTOGRAM[1:0]: last_index = 10'd1023;
      REPORT_RSSI[1:0]: last_index = 10'd15;
      default: last_index = 10'd18;
    endcase
  end

  assign last_entry = index == last_index;
  assign header[31:24] = REPORT_HEADER_BASE + {6'b0, kind};
  assign header[23] = header_sequence;
  assign header[22:16] = (kind == REPORT_RSRP[1:0]) ? {5'b0, carrier} : 7'h00;
  assign header[15:0] = length;

  // status words
  always_comb begin
    case (index[4:0])
      5'd0: status_word = dropped_samples;
      5'd1: status_word = unknown_packets;
      5'd2: status_word = malformed_packets;
      5'd3: status_word = late_jobs[0];
      5'd4: status_word = late_jobs[1];
      5'd5: status_word = late_jobs[2];
      5'd6: status_word = late_jobs[3];
      5'd7: status_word = {peak_found[0], 5'b0, peak_reference[0], peak_lag[0]};
      5'd8: status_word = {peak_found[1], 5'b0, peak_reference[1], peak_lag[1]};
      5'd9: status_word = {peak_found[2], 5'b0, peak_reference[2], peak_lag[2]};
      5'd10: status_word = {peak_found[3], 5'b0, peak_reference[3], peak_lag[3]};
      5'd11: status_word = {14'b0, peak_metric[0]};
      5'd12: status_word = {14'b0, peak_metric[1]};
      5'd13: status_word = {14'b0, peak_metric[2]};
      5'd14: status_word = {14'b0, peak_metric[3]};
      5'd15: status_word = windows_opened[0];
      5'd16: status_word = windows_opened[1];
      5'd17: status_word = windows_opened[2];
      5'd18: status_word = windows_opened[3];
      default: status_word = '0;
    endcase
  end

  // entry loads
  // The buffer is loaded only when empty, so an occupancy read, whose data
  // lasts one cycle, is requested only then.
  assign buffer_empty = buffer_count == 2'd0;
  assign load_header = report_busy & header_due & buffer_empty;
  assign load_rsrp = report_busy & ~header_due & (kind == REPORT_RSRP[1:0]) & rsrp_read_request & rsrp_read_done & buffer_empty;
  assign load_histogram = report_busy & ~header_due & (kind == REPORT_HISTOGRAM[1:0]) & occupancy_read_request & occupancy_read_done;
  assign load_rssi = report_busy & ~header_due & (kind == REPORT_RSSI[1:0]) & buffer_empty;
  assign load_status = report_busy & ~header_due & (kind == REPORT_STATUS[1:0]) & buffer_empty;
  assign load_entry = load_rsrp | load_histogram | load_rssi | load_status;

  // report sequence
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      report_busy <= 1'b0;
      header_due <= 1'b0;
      kind <= '0;
      carrier <= '0;
      index <= '0;
    end else if (report_request) begin
      report_busy <= 1'b1;
      header_due <= 1'b1;
      kind <= report_kind[1:0];
      carrier <= report_carrier;
      index <= '0;
    end else begin
      if (load_header) begin
        header_due <= 1'b0;
      end
      if (load_entry) begin
        index <= index + 1'b1;
        if (last_entry) begin
          report_busy <= 1'b0;
        end
      end
    end
  end

  // header sequence bit
  // Only a reset clears the bit, so a counters clear leaves it as it is.
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      header_sequence <= 1'b0;
    end else if (load_header) begin
      header_sequence <= ~header_sequence;
    end
  end

  // rsrp four-phase read
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      rsrp_read_request <= 1'b0;
      rsrp_release <= 1'b0;
      rsrp_read_carrier <= '0;
      rsrp_read_entry <= '0;
    end else begin
      if (rsrp_release & ~rsrp_read_done) begin
        rsrp_release <= 1'b0;
      end
      if (load_rsrp) begin
        rsrp_read_request <= 1'b0;
        rsrp_release <= 1'b1;
      end else if (report_busy & ~header_due & (kind == REPORT_RSRP[1:0]) & ~rsrp_read_request & ~rsrp_release) begin
        rsrp_read_request <= 1'b1;
        rsrp_read_carrier <= carrier;
        rsrp_read_entry <= index[7:0];
      end
    end
  end

  // histogram read
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      occupancy_read_request <= 1'b0;
      occupancy_read_address <= '0;
    end else if (load_histogram) begin
      occupancy_read_request <= 1'b0;
    end else if (report_busy & ~header_due & (kind == REPORT_HISTOGRAM[1:0]) & ~occupancy_read_request & buffer_empty) begin
      occupancy_read_request <= 1'b1;
      occupancy_read_address <= index;
    end
  end

  // word buffer
  assign push_now = ~buffer_empty & out_space;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      buffer_count <= '0;
    end else if (load_header | load_histogram | load_status) begin
      buffer_count <= 2'd1;
    end else if (load_rsrp | load_rssi) begin
      buffer_count <= 2'd2;
    end else if (push_now) begin
      buffer_count <= buffer_count - 1'b1;
    end
  end

  // buffer_data is only used while buffer_count is above zero
  always_ff @(posedge clk_div4) begin
    if (load_header) begin
      buffer_data <= {32'b0, header};
    end else if (load_rsrp) begin
      buffer_data <= rsrp_read_data;
    end else if (load_histogram) begin
      buffer_data <= {32'b0, occupancy_read_data};
    end else if (load_rssi) begin
      buffer_data <= {rssi_count[index[3:0]], rssi_sum[index[3:0]]};
    end else if (load_status) begin
      buffer_data <= {32'b0, status_word};
    end else if (push_now) begin
      buffer_data <= {32'b0, buffer_data[63:32]};
    end
  end

  // push to the outbound queue
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      push <= 1'b0;
      push_data <= '0;
    end else begin
      push <= push_now;
      if (push_now) begin
        push_data <= buffer_data[31:0];
      end
    end
  end

  request_when_busy : assert property (@(posedge clk_div4) disable iff (rst_div4) report_request |-> ~report_busy);
  request_kind : assert property (@(posedge clk_div4) disable iff (rst_div4) report_request |-> report_kind <= REPORT_STATUS);
  histogram_into_full : assert property (@(posedge clk_div4) disable iff (rst_div4) load_histogram |-> buffer_empty);

endmodule

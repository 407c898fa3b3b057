package dme_pkg;

  // sizes
  localparam int CARRIERS = 4;
  localparam int SUBBANDS = 16;
  localparam int CELLS = 32;
  localparam int SSB_INDICES = 8;
  localparam int TAPS = 128;
  localparam int LAGS = 16;
  localparam int BANKS = 8;
  localparam int BUFFER_WORDS = 256;
  localparam int BUFFER_SAMPLES = 512;
  localparam int ED_WINDOW = 276;
  localparam int HISTOGRAM_BINS = 32;

  // widths
  localparam int SAMPLE_INDEX_BITS = 24;
  localparam int CORRELATION_BITS = 17;
  localparam int METRIC_BITS = 18;
  localparam int RSRP_SUM_BITS = 48;
  localparam int RSRP_COUNT_BITS = 16;

  // job kinds
  localparam logic JOB_PSS = 1'b0;
  localparam logic JOB_SSS = 1'b1;

  // inbound opcodes
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_START = 8'h02;
  localparam logic [7:0] OPCODE_STOP = 8'h03;
  localparam logic [7:0] OPCODE_CLEAR = 8'h04;
  localparam logic [7:0] OPCODE_SWEEP = 8'h05;
  localparam logic [7:0] OPCODE_REPORT = 8'h06;
  localparam logic [7:0] OPCODE_ALIGN = 8'h08;

  // report kinds
  localparam logic [7:0] REPORT_RSRP = 8'd0;
  localparam logic [7:0] REPORT_HISTOGRAM = 8'd1;
  localparam logic [7:0] REPORT_RSSI = 8'd2;
  localparam logic [7:0] REPORT_STATUS = 8'd3;
  localparam logic [7:0] REPORT_HEADER_BASE = 8'hA0;

endpackage

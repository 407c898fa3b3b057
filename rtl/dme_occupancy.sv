module dme_occupancy (
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic [15:0] ed_event,
  input  logic [15:0] ed_busy,
  input  logic        clear_request,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        clear_busy,
  output logic        read_done,
  output logic [31:0] read_data
);

  logic [15:0] event_copy;
  logic [15:0] event_previous;
  logic [15:0] busy_copy;
  logic [15:0] decided;
  logic        hold;

  logic [7:0]  sweep_address;

  logic [15:0]      taken;
  logic [15:0]      pending;
  logic [15:0]      pending_busy;
  logic [15:0][4:0] pending_bin;

  logic [1:0]       read_bank;
  logic [3:0]       read_issue;
  logic             read_active;
  logic             read_wait;
  logic [1:0]       read_wait_bank;

  logic [3:0]       bank_free;
  logic [3:0]       ram_enable;
  logic [3:0]       ram_write_enable;
  logic [3:0][7:0]  ram_address;
  logic [3:0][31:0] ram_write_data;
  logic [3:0][31:0] ram_read_data;

  // decisions from clk_div2
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      event_copy <= '0;
      event_previous <= '0;
    end else begin
      event_copy <= ed_event;
      event_previous <= event_copy;
    end
  end

  always_ff @(posedge clk_div4) begin
    busy_copy <= ed_busy;
  end

  assign decided = event_copy ^ event_previous;

  // clear sweep
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      clear_busy <= 1'b0;
      sweep_address <= '0;
    end else if (clear_request) begin
      clear_busy <= 1'b1;
      sweep_address <= '0;
    end else if (clear_busy) begin
      clear_busy <= sweep_address != 8'd255;
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // Run state restarts with the request and stays cleared through the sweep, so the first run
  // starts with the first decision after the clear completes.
  assign hold = clear_request | clear_busy;

  // run lengths
  for (genvar s = 0; s < 16; s++) begin : gen_run
    dme_occupancy_run u_run (
      .clk_div4     (clk_div4),
      .rst_div4     (rst_div4),
      .restart      (hold),
      .decided      (decided[s]),
      .busy         (busy_copy[s]),
      .taken        (taken[s]),
      .pending      (pending[s]),
      .pending_busy (pending_busy[s]),
      .pending_bin  (pending_bin[s])
    );
  end

  // report read
  assign read_bank = read_address[9:8];

  always_comb begin
    read_issue = '0;
    read_issue[read_bank] = read_request & ~read_active & bank_free[read_bank];
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      read_active <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_active <= read_request & (read_active | |read_issue);
      read_wait <= |read_issue;
      read_done <= read_wait;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (|read_issue) begin
      read_wait_bank <= read_bank;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (read_wait) begin
      read_data <= ram_read_data[read_wait_bank];
    end
  end

  // bank control
  for (genvar k = 0; k < 4; k++) begin : gen_bank
    dme_occupancy_bank u_bank (
      .clk_div4         (clk_div4),
      .rst_div4         (rst_div4),
      .hold             (hold),
      .sweep            (clear_busy),
      .sweep_address    (sweep_address),
      .pending          (pending[4*k +: 4]),
      .pending_busy     (pending_busy[4*k +: 4]),
      .pending_bin      (pending_bin[4*k +: 4]),
      .read_issue       (read_issue[k]),
      .read_address     (read_address[7:0]),
      .ram_read_data    (ram_read_data[k]),
      .taken            (taken[4*k +: 4]),
      .free             (bank_free[k]),
      .ram_enable       (ram_enable[k]),
      .ram_write_enable (ram_write_enable[k]),
      .ram_address      (ram_address[k]),
      .ram_write_data   (ram_write_data[k])
    );
  end

  // histogram RAMs
  dme_ram_256x32 u_ram_0 (
    .clk          (clk_div4),
    .enable       (ram_enable[0]),
    .write_enable (ram_write_enable[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  dme_ram_256x32 u_ram_1 (
    .clk          (clk_div4),
    .enable       (ram_enable[1]),
    .write_enable (ram_write_enable[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  dme_ram_256x32 u_ram_2 (
    .clk          (clk_div4),
    .enable       (ram_enable[2]),
    .write_enable (ram_write_enable[2]),
    .address      (ram_address[2]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[2])
  );

  dme_ram_256x32 u_ram_3 (
    .clk          (clk_div4),
    .enable       (ram_enable[3]),
    .write_enable (ram_write_enable[3]),
    .address      (ram_address[3]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[3])
  );

endmodule

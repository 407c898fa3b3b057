module dme_occupancy_run (
  input  logic       clk_div4,
  input  logic       rst_div4,
  input  logic       restart,
  input  logic       decided,
  input  logic       busy,
  input  logic       taken,
  output logic       pending,
  output logic       pending_busy,
  output logic [4:0] pending_bin
);

  logic       run_started;
  logic       run_busy;
  logic [4:0] run_bin;
  logic       run_end;

  assign run_end = decided & run_started & (busy != run_busy);

  // run state
  always_ff @(posedge clk_div4) begin
    if (rst_div4 | restart) begin
      run_started <= 1'b0;
    end else if (decided) begin
      run_started <= 1'b1;
    end
  end

  // The bin is the run length less one, held at the last bin from 32 windows on.
  always_ff @(posedge clk_div4) begin
    if (decided) begin
      run_busy <= busy;
      if (~run_started | run_end) begin
        run_bin <= 5'd0;
      end else if (run_bin != 5'd31) begin
        run_bin <= run_bin + 5'd1;
      end
    end
  end

  // pending update
  always_ff @(posedge clk_div4) begin
    if (rst_div4 | restart) begin
      pending <= 1'b0;
    end else if (run_end) begin
      pending <= 1'b1;
    end else if (taken) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (run_end) begin
      pending_busy <= run_busy;
      pending_bin <= run_bin;
    end
  end

  // A window takes at least 69 clk_div4 cycles (276 samples, one per clk_ref cycle) and a RAM
  // serves a pending update within 9, so a run end never finds the previous one waiting.
  always_ff @(posedge clk_div4) begin
    if (!rst_div4 && !restart) begin
      assert (!(run_end && pending && !taken));
    end
  end

endmodule

{
  "top": "dme_top",
  "files": [
    "rtl/dme_pkg.sv",
    "rtl/dme_bank_select.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_clock_mux.sv",
    "rtl/dme_clock_reset.sv",
    "rtl/dme_energy.sv",
    "rtl/dme_energy_lane.sv",
    "rtl/dme_energy_power.sv",
    "rtl/dme_fifo_pointer.sv",
    "rtl/dme_fifo_shift.sv",
    "rtl/dme_handoff.sv",
    "rtl/dme_ingress.sv",
    "rtl/dme_lane.sv",
    "rtl/dme_lane_correlator.sv",
    "rtl/dme_lane_peak.sv",
    "rtl/dme_msg_in.sv",
    "rtl/dme_msg_out.sv",
    "rtl/dme_occupancy.sv",
    "rtl/dme_occupancy_bank.sv",
    "rtl/dme_occupancy_run.sv",
    "rtl/dme_parser.sv",
    "rtl/dme_parser_registers.sv",
    "rtl/dme_pool.sv",
    "rtl/dme_pss_reference.sv",
    "rtl/dme_ram_256x32.sv",
    "rtl/dme_reference_table.sv",
    "rtl/dme_regfile_128x64.sv",
    "rtl/dme_report.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_rsrp.sv",
    "rtl/dme_rsrp_update.sv",
    "rtl/dme_sample_buffer.sv",
    "rtl/dme_scheduler.sv",
    "rtl/dme_scheduler_allocator.sv",
    "rtl/dme_scheduler_carrier.sv",
    "rtl/dme_scheduler_cursor.sv",
    "rtl/dme_scheduler_window.sv",
    "rtl/dme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dme_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram7_256x32.v",
      "model/dme_model.sv",
      "tb/dme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=handoff",
      "+test=drs",
      "+test=energy",
      "+test=traffic",
      "+test=collisions",
      "+test=ordering",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=early_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dme_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dme_func.sdc"
    ]
  },
  "goal": {
    "figure": "taps_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

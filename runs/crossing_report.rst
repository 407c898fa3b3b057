Crossings between the functional clocks
=======================================

Setup is timed at SS and hold at FF in the functional mode, on the routed layout with extracted
parasitics, 5% OCV and the constraints' uncertainty. Each crossing has one clk_ref period, 904.2 ps.
The timer gives that period between clk_ref and a divided clock, and set_max_delay bounds the paths
between clk_div2 and clk_div4 to it in both directions, while their hold checks stay as timed. No
crossing has a multicycle path.

========  ========  =========  ============  ======  ===========  ======
Launch    Capture   Endpoints  Setup (ps)    Fail    Hold (ps)    Fail
========  ========  =========  ============  ======  ===========  ======
clk_ref   clk_div2       3059         176.3       0         11.5       0
clk_ref   clk_div4       2524         325.2       0         11.9       0
clk_div2  clk_ref         672         558.3       0         12.7       0
clk_div2  clk_div4        432         426.9       0         12.7       0
clk_div4  clk_ref        2562         103.0       0         14.5       0
clk_div4  clk_div2        701         456.3       0         13.2       0
========  ========  =========  ============  ======  ===========  ======

Worst endpoints
---------------

- clk_ref to clk_div2: setup u_energy.rssi_position[133]$_DFFE_PP_/SI, hold u_energy.close_threshold[61]$_DFF_P_/SI
- clk_ref to clk_div4: setup u_parser.u_registers.drs_offset[12]$_DFFE_PP_/D, hold u_parser.u_registers.ed_threshold[453]$_DFFE_PP_/SI
- clk_div2 to clk_ref: setup u_ingress.slot_i[10]$_DFFE_PP_/SI, hold u_pool.gen_lane[3].u_lane.u_correlator.head_i[13]$_DFF_P_/SI
- clk_div2 to clk_div4: setup u_report.buffer_data[5]$_DFFE_PP_/D, hold u_parser.u_registers.cell_enable[25]$_DFFE_PP_/SI
- clk_div4 to clk_ref: setup u_scheduler.gen_carrier[3].u_carrier.window_length[19]$_DFF_P_/D, hold u_scheduler.gen_carrier[3].u_carrier.peak_lag[19]$_DFFE_PP_/SI
- clk_div4 to clk_div2: setup u_energy.restart_pending[14]$_DFF_P_/D, hold u_rsrp.read_data[10]$_DFFE_PP_/SI

Clock skew of the crossing registers
------------------------------------

Skew is the capture register's clock latency less the launch register's, midway between early
and late arrival, over every launch and capture pair of a crossing path. The limit is 80 ps.

========  ========  ==========  ==================  ==================
Launch    Capture   Pairs       Skew at SS (ps)     Skew at FF (ps)
========  ========  ==========  ==================  ==================
clk_ref   clk_div2        8702     -4.5 to    19.0     -2.9 to    17.5
clk_ref   clk_div4       11122    -10.0 to    12.8     -8.3 to    10.0
clk_div2  clk_ref          672    -18.9 to     4.3    -17.4 to     2.9
clk_div2  clk_div4        2807    -15.6 to    10.0    -14.0 to     4.5
clk_div4  clk_ref       470510    -13.0 to     7.6    -10.2 to     6.2
clk_div4  clk_div2        2237     -9.9 to    13.5     -4.5 to    12.3
========  ========  ==========  ==================  ==================

This report was made by ``make crossing-report`` on the final layout of run R2
(``route_memory_pins.rst``), which sign-off run S2 judged (``signoff_six_lanes.rst``).

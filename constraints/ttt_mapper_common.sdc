# input drivers and output loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ahb_clk}]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the top's SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# core and AHB crossings
# The two clocks are asynchronous. Every crossing is a two-stage synchronizer or data held
# stable under a synchronized handshake, so each direction is bounded by one core period to
# let held data settle before the strobe that qualifies it can act, and hold is not checked.
set_max_delay -ignore_clock_latency 714.449 -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_max_delay -ignore_clock_latency 714.449 -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# raw resets
# Both resets assert asynchronously and are released through their own synchronizers. The
# bound lets an assertion reach every first stage within one core period, and hold is not
# checked against an asynchronous edge.
set_max_delay -ignore_clock_latency 714.449 -from [get_ports {core_rst_n ahb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n}]

# flags of absent channels
# The slices hold 12 channel contexts and tie the flags of channels 12 to 15 to 0, so those
# outputs have no arc in the slice's timing view; they are held at 0 here so that the status
# registers behind them are not reported as unconstrained.
set_case_analysis 0 [get_pins {u_slice*/stat_ovf[12] u_slice*/stat_ovf[13] u_slice*/stat_ovf[14] u_slice*/stat_ovf[15]}]
set_case_analysis 0 [get_pins {u_slice*/stat_ufl[12] u_slice*/stat_ufl[13] u_slice*/stat_ufl[14] u_slice*/stat_ufl[15]}]
set_case_analysis 0 [get_pins {u_slice*/stat_err[12] u_slice*/stat_err[13] u_slice*/stat_err[14] u_slice*/stat_err[15]}]

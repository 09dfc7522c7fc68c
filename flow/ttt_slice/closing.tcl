# clock spine: a balanced trunk of LVT buffers along the middle of the band from the clock pin
# at mid-width of the south edge, one tap to a region, and a tree under each tap
set spine_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set spine_layers M5-M6
set spine_wire_width *2
set spine_wire_spacing *2
set spine_clearance 1.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The platform's estimate for clock wires (51 ohm/um) is about three times the clock layers'
# own, so the builder and the balance saw the long, lightly loaded branch of a gate as slow: the
# GMP loop's round gate stood 9 ps late on estimates and 49 ps early once routed (run r08).
set clock_wire_layer M5
set clock_sink_cluster 24
set clock_max_skew 25
set tap_pad_buffer BUFx4_ASAP7_75t_L
set tap_balance_tolerance 15
set tap_balance_sample 200
set gate_balance_rounds 3

# SRAM clocks: a buffer beside the clock pins, fed from the trunk this many levels above the taps
# (one level puts them about 185 ps ahead of the registers at the slow corner)
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_rise 1
set memory_clock_offset 3.0

# margins: hold inside a partition reads a few ps worse in flat timing than alone
set cts_setup_margin 5
set hold_margin 4
# a scan shift path runs between neighbours on one leaf of the tree, so its hold needs no allowance for
# flat timing
set shift_hold_margin 0
set route_setup_margin 0
set route_hold_margin 3

# hold repair may use the kit's delay cells, which the general list of cells not to use bars
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the top's views come from the routed slice, with its extracted parasitics
set abstract_stage 6_final

# ECO on the routed database
set port_buffer BUFx4_ASAP7_75t_L

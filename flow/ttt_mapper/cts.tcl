# The top's tree stage: the trunk, the taps and the top's trees, then a global route on which the
# taps and the top's registers are balanced and timing is repaired, so that the paths between the
# top and the slices are repaired against the clock as it will be routed.
source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

read_stage_corners 4_place 0
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the trees, the trunk and its taps
source [level_file clock_trim.tcl]
source [level_file clock.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_hook after_read
detailed_placement

# a global route, and the balance on its parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# The top's cells stand only in the strip, the straight channels and the edge columns, and its
# global routes overflow there (run r07); the routes are kept with their overflow so that the
# flow goes on to a detailed route, whose markers the route check counts.
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_balance 5_cts_groute
global_route -start_incremental
unset_dont_use $hold_cells
trim_clock 5_cts
set_dont_use $hold_cells

# port delays count from the tree's mean arrival as it now stands
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_hook after_read
report_corners 5_cts_tree

# setup, then hold at both corners, then hold on the shift paths
# the delay cells serve hold alone: setup repair took them as buffers in a trial (60 ps each)
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $shift_hold_margin
detailed_placement
check_layout_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_hook cts
write_stage 5_cts
report_corners 5_cts
report_clock_balance 5_cts
report_clock_skew -digits 1

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

read_stage_corners 4_place 0
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the level's own tree
source [level_file clock.tcl]

# port delays count from the tree's mean arrival once it stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_hook after_read
detailed_placement
estimate_parasitics -placement
report_corners 5_cts_tree

# setup, then hold at both corners, then hold on the shift paths
# the delay cells serve hold alone: setup repair took them as buffers in a trial (60 ps each)
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $shift_hold_margin
detailed_placement
check_layout_placement
estimate_parasitics -placement
stage_hook cts
write_stage 5_cts
report_corners 5_cts
report_clock_skew -digits 1

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

# The spine's script ends on the scan step, which it finds by level after its trunk loop has
# reused the variable level, so the revision's scan step is named here: it keeps the base's order.
proc level_file {name} {
    global flow_dir family
    if {$name eq "scan_order.tcl"} {
        return $flow_dir/rev2/scan_order.tcl
    }
    return $flow_dir/$family/$name
}

read_stage_corners 4_place 0
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# the spine and trees to the base's clock regions
source [level_file clock.tcl]

# port delays count from the tree's mean arrival once it stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
stage_hook after_read
detailed_placement
estimate_parasitics -placement
report_corners 5_cts_tree

# setup, then hold at both corners, then the shift hold that the kept chains leave, by buffering
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -skip_gate_cloning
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

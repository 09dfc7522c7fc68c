# The top's tree stage as the base's: the trunk, the taps and the top's trees to the base's clock
# regions, then a global route on which the taps and the top's registers are balanced and timing
# is repaired. Setup repair copies no gates, so that the netlist's logic stays.
source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]
source $flow_dir/rev2/chains.tcl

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

# a global route, kept with its overflow as in the base, and the balance on its parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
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

# setup, then hold at both corners, then the shift hold that the kept chains leave, by buffering
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $shift_hold_margin
detailed_placement
check_layout_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the top's chains in the base's order
set handle [open $out_dir/0_start_chains.txt]
set base_chains [split [string trim [read $handle]] "\n"]
close $handle
set chains {}
dict for {domain plan} $scan_chain_plan {
    lassign $plan count first
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend chains [lmap inst [scan_chain "$scan_in_port\[$index\]"] {$inst getName}]
    }
}
if {$chains ne $base_chains} {
    error "scan: the top's chains are no longer in the base's order"
}
puts "scan: [llength $chains] chains of the top in the base's order"

stage_hook cts
write_stage 5_cts
report_corners 5_cts
report_clock_balance 5_cts
report_clock_skew -digits 1

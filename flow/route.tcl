source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

read_stage_corners 5_cts 1
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]

# global route, which must end without overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[info exists layer_adjustment_by_layer]} {
    foreach {layer adjustment} $layer_adjustment_by_layer {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $out_dir/6_groute_congestion.rpt -verbose
write_guides $out_dir/6_groute.guide
estimate_parasitics -global_routing
report_corners 6_groute

# detailed route, then repair on extracted wires
detailed_route -output_drc $out_dir/6_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
stage_hook routed
write_stage 6_route

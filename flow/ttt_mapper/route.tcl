source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

read_stage_corners 5_cts 1
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]

# An upper slice drives its status and scan outputs weakly, from delay cells, and no top cell can
# stand nearer to them than the channel under its partner, 60 um down on M7. On the dense mesh's
# first layout one status net took 12.3 of its 15.3 fF from the wire on the next M7 track, which
# made the slice's clock-to-output 995 ps and the worst setup path of the top; in run r08 a scan
# output took 12.7 of 14.6 fF from its neighbours, a slew of 0.351 ns at its load.
create_ndr -name spaced_output -spacing $spaced_output_spacing
lassign $spaced_outputs spaced_master spaced_pins
set spaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $spaced_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $spaced_pins {
            set matched [expr {$matched || [string match $pattern $pin]}]
        }
        if {$matched && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            assign_ndr -ndr spaced_output -net [[$iterm getNet] getName]
            incr spaced
        }
    }
}
puts "route: $spaced nets of $spaced_master outputs $spaced_pins keep a free track on either side"
if {$spaced == 0} {
    error "route: no output of $spaced_master matches $spaced_pins"
}

# global route; the top's overflows in its channels (run r07) and is kept, so that the detailed
# route goes on and its markers are counted
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out_dir/6_groute_congestion.rpt -verbose -allow_congestion
write_guides $out_dir/6_groute.guide
estimate_parasitics -global_routing
report_corners 6_groute

# detailed route, then repair on extracted wires
detailed_route -output_drc $out_dir/6_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
stage_hook routed
write_stage 6_route

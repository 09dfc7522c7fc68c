source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 6_route 1
set block [ord::get_db_block]

# the router's own check of the routed database, written to a report by the tool's hook
file delete -force $out_dir/6_route_check_drc.rpt
stage_hook route_check
if {![file exists $out_dir/6_route_check_drc.rpt]} {
    error "no marker report from the router's check"
}
set markers 0
set handle [open $out_dir/6_route_check_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {violation type:} $line]} {
        incr markers
    }
}
close $handle
puts "route: $markers markers in all"

# signal nets of two or more pins that have no wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "route: no wires on [$net getName]"
    }
}
puts "route: $unrouted nets without wires"

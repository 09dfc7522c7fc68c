set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set top ttt_mapper
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/kit_views.tcl
if {[info exists ::env(THREADS)]} {
    sta::set_thread_count $::env(THREADS)
}

# each partition master with its netlist and parasitics at this corner
set blocks [dict create]
foreach {master netlist spef} $::env(FLAT_BLOCKS) {
    if {$spef eq ""} {
        error "FLAT_BLOCKS must hold a master, a netlist and parasitics for each partition"
    }
    dict set blocks $master [dict create netlist $netlist spef $spef]
}
if {[dict size $blocks] == 0} {
    error "FLAT_BLOCKS names no partition"
}
set netlists [concat [list $top_netlist] [lmap master [dict keys $blocks] {dict get $blocks $master netlist}]]
foreach path [concat $netlists [list $top_spef] [lmap master [dict keys $blocks] {dict get $blocks $master spef}]] {
    if {![file exists $path]} {
        error "no file $path"
    }
}

# cells of every level at this corner and every SRAM of any; the partitions themselves are read
# as their netlists, never as their timing views
set vts [lsort -unique [concat {*}[lmap path $netlists {kit_thresholds $path}]]]
read_kit_liberty $vts $corner
set srams {}
foreach path $netlists {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*((?:fakeram|fakeregfile)[A-Za-z0-9_]*)\s} $line -> master]} {
            dict set srams $master 1
        }
    }
    close $handle
}
foreach master [lsort [dict keys $srams]] {
    read_liberty [macro_liberty $master]
}
foreach master [dict keys $blocks] {
    read_verilog [dict get $blocks $master netlist]
}
read_verilog $top_netlist
link_design $top

# every partition instance linked to its own master's netlist; a cell that links to nothing is a
# partition whose master was not given
set copies [dict create]
set placed {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[dict exists $blocks $master]} {
        if {![get_property $cell is_hierarchical]} {
            error "$name is not linked to the netlist of $master"
        }
        dict lappend copies $master $name
        lappend placed "$name $master"
    } elseif {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {NULL {}}} {
        error "$name of $master has neither a netlist nor a timing view"
    }
}
foreach master [dict keys $blocks] {
    if {![dict exists $copies $master]} {
        error "no instance of $master in $top"
    }
}
puts "flat $mode $corner: $top with [llength $placed] partitions ([join [lsort $placed] {, }])"

# parasitics of the top, and of each partition under its own path from its own master's run
read_spef $top_spef
dict for {master names} $copies {
    foreach copy $names {
        read_spef -path $copy [dict get $blocks $master spef]
    }
}

# The top's constraints are read with the clock tree built. Their port delays count from the
# register nearest the mean clock arrival, which the top's own run finds among the top's registers
# alone, since there each partition is a block. In the flat run every partition's registers are
# visible too and would move the reference, so the constraints are
# read from a run-time copy whose port reference is taken from the top's own registers.
proc flat_port_reference {clock} {
    global partition_copies
    set all [::clock_arrival::latencies]
    if {![dict exists $all $clock]} {
        error "flat_port_reference: $clock reaches no register"
    }
    set pins [dict filter [dict get $all $clock] script {pin corners} {
        set name [sta::get_full_name $pin]
        expr {[lsearch -exact $partition_copies [lindex [split $name /] 0]] == -1}
    }]
    if {![dict size $pins]} {
        error "flat_port_reference: $clock reaches no register of the top's own"
    }
    set means {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend means $corner $time
        }
    }
    set means [dict map {corner values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $clock] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts [format "flat: ports of %s count from %s, %.1f ps from the mean of %d registers of the top" \
        $clock $label [sta::time_sta_ui $off] [dict size $pins]]
    return [list -clock $clock -reference_pin $pin]
}
set partition_copies [concat {*}[dict values $copies]]
set handle [open $root/constraints/${top}_$mode.sdc]
set text [read $handle]
close $handle
set references [regsub -all {\[at_mean_arrival } $text {[flat_port_reference } text]
set folders [regsub -all {\[file dirname \[info script\]\]} $text [list $root/constraints] text]
if {$references == 0 || $folders == 0} {
    error "the top's $mode constraints changed: $references port references and $folders own folders replaced"
}
set copy [file rootname $report]_ports.sdc
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# Pins that the constraints name inside a copy are module pins in a flat run, which the timer
# accepts, but which the top's own run sees as the partition's pins.
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set handle [open $written]
set module_pins {}
foreach {match name} [regexp -all -inline {get_pins \{([^\}]+)\}} [read $handle]] {
    foreach pin [get_pins -quiet $name] {
        if {[get_property $pin is_hierarchical]} {
            lappend module_pins [get_full_name $pin]
        }
    }
}
close $handle
set module_pins [lsort -unique $module_pins]
puts "flat $mode $corner: constraints name [llength $module_pins] module pins[expr {[llength $module_pins] ? \
    " ([join [lrange $module_pins 0 3] {, }][expr {[llength $module_pins] > 4 ? ", ..." : ""}])" : ""}]"

# The partition's SRAMs have a typical view only. The partition's own constraints derate them, but
# the top's name only its own SRAMs, so the same derate is set here.
set block_srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
if {[llength $block_srams] > 0} {
    set_timing_derate -cell_delay -early 0.90 $block_srams
    set_timing_derate -cell_delay -late 1.10 $block_srams
}

# results
set misses 0
proc figure {name value limit ok} {
    global misses
    puts [format "check %-28s %-14s %-14s %s" $name $value $limit [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} {
        incr misses
    }
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
figure "timed_paths $mode $corner" [expr {abs($setup_wns) < 1e20 && abs($hold_wns) < 1e20 ? "setup and hold" : "none"}] \
    "setup and hold" [expr {abs($setup_wns) < 1e20 && abs($hold_wns) < 1e20}]
figure "setup_wns_ps $mode $corner" [format %.1f $setup_wns] "at least 0" [expr {$setup_wns >= 0}]
figure "setup_tns_ps $mode $corner" [format %.1f $setup_tns] "0" [expr {$setup_tns >= 0}]
figure "hold_wns_ps $mode $corner" [format %.1f $hold_wns] "at least 0" [expr {$hold_wns >= 0}]
figure "hold_tns_ps $mode $corner" [format %.1f $hold_tns] "0" [expr {$hold_tns >= 0}]

# worst endpoints of each group, then the worst paths in full
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance input_pins} -digits 1 >> $report

puts "flat_timing $mode $corner: $misses misses"
exit [expr {$misses > 0}]

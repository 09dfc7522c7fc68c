set level $::env(SKEW_LEVEL)
set def_file $::env(SKEW_DEF)
set corner $::env(SKEW_CORNER)
set parasitics $::env(SKEW_PARASITICS)
set constraints $::env(SKEW_CONSTRAINTS)
set tap_spread_limit $::env(SKEW_TAP_LIMIT)
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $root/flow
source $root/scripts/kit_views.tcl
source $flow_dir/$level/settings.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# the hardened blocks that this level holds, each with its abstract and its timing view of this corner
set blocks [dict create]
foreach {master lef lib} $::env(SKEW_BLOCKS) {
    if {$lib eq ""} {
        error "SKEW_BLOCKS must hold a master, an abstract and a timing view for each block"
    }
    foreach path [list $lef $lib] {
        if {![file exists $path]} {
            error "no file $path for $master"
        }
    }
    dict set blocks $master [dict create lef $lef lib $lib]
}

# layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {master views} $blocks {
    read_lef [dict get $views lef]
}
foreach lef [glob $kit/lef/fakeram*.lef $kit/lef/fakeregfile*.lef] {
    if {![dict exists $blocks [file rootname [file tail $lef]]]} {
        read_lef $lef
    }
}
read_def $def_file
set block [ord::get_db_block]

# timing views of this corner: the kit's cells, the SRAMs' typical views and the blocks' own
read_kit_liberty [kit_thresholds $def_file] $corner
set macros {}
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        dict set masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $masters] {
    if {[dict exists $blocks $master]} {
        read_liberty [dict get $blocks $master lib]
    } else {
        read_liberty [macro_liberty $master]
    }
}
foreach master [dict keys $blocks] {
    if {![dict exists $masters $master]} {
        error "no instance of $master in $def_file"
    }
}

# a block's own clock latency, as its timing view states it
proc block_latency {master} {
    global blocks
    set handle [open [dict get $blocks $master lib]]
    set text [read $handle]
    close $handle
    if {![regexp "cell \\(\"?$master\"?\\)" $text]} {
        error "the timing view [dict get $blocks $master lib] holds no cell $master"
    }
    if {![regexp {timing_type : max_clock_tree_path;[^v]*values\("([-0-9.]+)} $text -> value]} {
        error "no clock tree latency in the view of $master"
    }
    return $value
}

# parasitics, then the constraints with the port delays counted from the built tree
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "skew $level $corner: parasitics $parasitics"

# A pin's arrival is taken midway between its early and late arrival, as the port budgets take it.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set misses 0
proc figure {name value limit ok} {
    global misses
    puts [format "check %-36s %-22s %-22s %s" $name $value $limit [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} {
        incr misses
    }
}

# registers next to the ports: those that a path from an input reaches, and those that start a path
# to an output, in the functional mode's constraints
proc port_registers {} {
    set registers {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}
set at_ports [port_registers]

# insertion delay at the registers' and the macros' clock pins
set register_means [dict create]
puts [format "%-10s %-10s %7s %9s %9s %9s %9s" clock sinks pins min_ps mean_ps max_ps skew_ps]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set registers {}
    set ports {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set owner [get_full_name [$pin instance]]
        if {$owner in $macros} {
            continue
        }
        set time [arrival $pin]
        lappend registers $time
        if {[dict exists $at_ports $owner]} {
            lappend ports $time
        }
    }
    set macro_pins {}
    foreach owner $macros {
        if {[dict exists $blocks [[[$block findInst $owner] getMaster] getName]]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells $owner] -filter "direction == input"] {
            if {[sta::is_clock $pin] && $name in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend macro_pins [list [get_full_name $pin] [arrival $pin]]
            }
        }
    }
    if {[llength $registers] == 0} {
        figure "$name registers" none "at least one" 0
        continue
    }
    dict set register_means $name [mean $registers]
    foreach {sinks times} [list registers $registers macros [lmap entry $macro_pins {lindex $entry 1}]] {
        if {[llength $times] == 0} {
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "%-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $name $sinks [llength $times] $low [mean $times] $high \
            [expr {$high - $low}]]
    }
    foreach entry [lsort -index 0 $macro_pins] {
        puts [format "  %-40s %9.1f ps" {*}$entry]
    }

    # port registers: around their own mean, and their furthest from the mean of every register,
    # which the port budgets count from
    set limit [expr {0.05 * $period}]
    if {[llength $ports] == 0} {
        figure "$name port registers" none "at least one" 0
        continue
    }
    set all_mean [mean $registers]
    set port_mean [mean $ports]
    set spread 0.0
    set offset 0.0
    foreach time $ports {
        set spread [expr {max($spread, abs($time - $port_mean))}]
        set offset [expr {max($offset, abs($time - $all_mean))}]
    }
    puts [format "%-10s %d port registers, mean %.1f ps against %.1f ps over all registers" $name [llength $ports] \
        $port_mean $all_mean]
    figure "$name port spread_ps" [format %.1f $spread] [format "at most %.1f" $limit] [expr {$spread <= $limit}]
    figure "$name port offset_ps" [format %.1f $offset] [format "at most %.1f" $limit] [expr {$offset <= $limit}]
}

# each block's clock at its registers: the tap's arrival at its clock pin and its own master's
# latency, which the trunk pads to one value
set sums {}
set tap_clocks {}
foreach owner [lsort $macros] {
    set master [[[$block findInst $owner] getMaster] getName]
    if {[dict exists $blocks $master]} {
        set pin [get_pins $owner/$clock_port]
        set tap [arrival $pin]
        foreach found [get_property $pin clocks] {
            dict set tap_clocks [get_name $found] 1
        }
        set latency [block_latency $master]
        set sum [expr {$tap + $latency}]
        lappend sums $sum
        puts [format "tap %-10s %-18s tap %7.1f ps  latency %7.1f ps  sum %7.1f ps" $owner $master $tap $latency $sum]
    }
}
if {[dict size $blocks] > 0} {
    if {[llength $sums] == 0} {
        figure "taps" none "one per block" 0
    } else {
        foreach name [dict keys $tap_clocks] {
            if {[dict exists $register_means $name]} {
                puts [format "taps and latencies at %.1f ps on average, the top's %s registers at %.1f ps" [mean $sums] $name \
                    [dict get $register_means $name]]
            }
        }
        set spread [expr {[tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums]}]
        figure tap_latency_spread_ps [format %.1f $spread] "at most $tap_spread_limit" [expr {$spread <= $tap_spread_limit}]
    }
}

puts "clock_skew $level $corner: $misses misses"
exit [expr {$misses > 0}]

proc pin_point {pin} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
    } else {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# what a late path spends: cell stages, wire between the pins it passes, and the largest fanout on it
proc path_profile {path_end} {
    set levels 0
    set wire 0.0
    set fanout 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set here [pin_point $pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
            set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter direction==input]]
            set fanout [expr {max($fanout, $loads)}]
        } elseif {$previous ne ""} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return [list $levels $wire $fanout]
}

proc report_stage {name} {
    global out_dir utilization wire_limit depth_limit fanout_limit hardened_blocks
    set block [ord::get_db_block]
    set report $out_dir/$name.rpt

    # area and thresholds
    set core_area [core_polygon_area]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set by_vt [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            dict incr by_vt $vt
        }
    }
    set used [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set block_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $hardened_blocks} {
            set block_area [expr {$block_area + [master_area [$inst getMaster]]}]
        }
    }
    set own [expr {100.0 * ($cell_area + $tap_area + $macro_area - $block_area) / ($core_area - $block_area)}]
    set slvt [expr {[dict exists $by_vt SL] ? 100.0 * [dict get $by_vt SL] / $cells : 0.0}]

    # timing
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    set lines {}
    lappend lines [format "%s: %d cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
        $name $cells $cell_area $tap_area $macro_area $core_area]
    if {$block_area > 0} {
        set share [format "%.2f%% outside the hardened blocks" $own]
    } else {
        set share [format "target %.0f%%" [expr {100 * $utilization}]]
    }
    lappend lines [format "%s: utilization %.2f%% (%s), SLVT %.1f%% of cells, by threshold %s" $name $used $share $slvt $by_vt]
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS, estimated wires)" $name $wns $tns $hold]

    # causes of the worst late paths
    lappend lines [format "%-8s %6s %6s %8s %6s  %-12s %s" slack levels wire_um fanout cause from to]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e12}]
        lassign [path_profile $path_end] levels wire fanout
        set causes {}
        if {$wire > $wire_limit} {
            lappend causes wire
        }
        if {$levels > $depth_limit} {
            lappend causes depth
        }
        if {$fanout > $fanout_limit} {
            lappend causes fanout
        }
        set points [get_property $path_end points]
        lappend lines [format "%-8.1f %6d %6.0f %8d %6s  %s -> %s" $slack $levels $wire $fanout \
            [expr {[llength $causes] ? [join $causes +] : "-"}] \
            [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
    }
    set handle [open $report w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout nets} -digits 1 > $out_dir/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout nets} -digits 1 > $out_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${name}_limits.rpt
    stage_hook report_$name
}

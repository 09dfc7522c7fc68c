# The top's ECO on its routed database, with the routes' extracted parasitics: the clock's last
# balance, a buffer at every port that meets logic, the scan enable's slew, and hold in both modes.
# Every change is routed incrementally, then repaired again on extracted wires.
source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

# slew kept in hand on the scan enable's tree, in percent of the limit
set eco_slew_margin 10
# hold kept in hand on the shift paths, whose port buffers come in this stage
set eco_shift_hold_margin 5
# late paths whose delay cells are stepped down, and the hold that each step must leave
set eco_trim_setup_limit 0
set eco_trim_hold_floor $hold_margin
set eco_trim_paths 400

# The tree stage balances the taps and the top's registers on a global route; extraction moves
# them by some tens of ps (the top's registers 30 ps earlier, the taps 3 ps), which a trim on the
# extracted wires takes up before the repair.
set eco_clock_trim 1

read_stage_corners 6_route 1
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners 6_eco_routed
global_route -start_incremental

# the clock as routed, and its trim where that is on
source [level_file clock_trim.tcl]
report_clock_balance eco
if {$eco_clock_trim} {
    trim_clock eco
}

# a buffer at each port that meets logic: an input whose net reaches any pin but a buffer's, or
# an output that logic drives. Inverters and delay cells count as buffers, as in sign-off's check,
# which in run r05 passed the outputs that hold repair left behind inverters and delay cells and
# failed only a scan input that met a flip-flop and a scan output that one drove; in run r13 it
# failed a scan input that met a slice's scan input with nothing between, so a block's pin counts
# as logic for an input.
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}
set buffered 0
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set meets_logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![is_buffer $master]} {
            set meets_logic 1
        }
    }
    if {$meets_logic} {
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name -net_name port_buffer_$name
        puts "eco: buffer on input [$bterm getName]"
        incr buffered
    }
}
foreach port [all_outputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [is_buffer $master]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name -net_name port_buffer_$name
    puts "eco: buffer on output [$bterm getName]"
    incr buffered
}
puts "eco: $buffered ports buffered"

# slew on the scan enable's tree: both modes hold scan_en constant, which leaves its nets out of
# the repair, while sign-off judges their slew in every mode
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
repair_design -case_ports -slew_margin $eco_slew_margin
set_case_analysis 0 $held

# hold in both modes, with the clock as it now stands. The functional constraints hold the scan
# ports' paths false, so that the tree stage's shift repair never saw them: sign-off's shift mode
# found hold misses from scan_in ports to the first flip-flops and slice inputs of the chains. They
# are taken back for the shift repair and set again after it.
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
repair_shift_hold $eco_shift_hold_margin
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Hold repair pads the port paths against the fast corner, where the edge columns' registers are
# clocked after the mean arrival that the port budgets count from, while at the slow corner they
# are clocked before it (r10: 64 ps late at FF, 84 ps early at SS, at u_dmp_port). The delay cells
# that the fast corner asked for then cost setup at the slow one, so each late path's delay cells
# are stepped down one size at a time, and a step is kept only while hold keeps its margin at
# every corner.
proc endpoint_slack {endpoint delay corner} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay $delay -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
        return Inf
    }
    return [get_property $path slack]
}

proc endpoint_hold {endpoint} {
    return [expr {min([endpoint_slack $endpoint min SS], [endpoint_slack $endpoint min FF])}]
}

proc trim_hold_cells {setup_limit hold_floor path_limit} {
    set smaller {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
    set steps 0
    set paths 0
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count $path_limit -endpoint_path_count 1 \
        -slack_max $setup_limit -sort_by_slack] {
        set endpoint [get_property $path_end endpoint]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {[dict exists $smaller [get_property [get_property $inst liberty_cell] name]]} {
                lappend cells [get_full_name $inst]
            }
        }
        if {![llength $cells]} {
            continue
        }
        incr paths
        set changed 1
        while {$changed && [endpoint_slack $endpoint max SS] < $setup_limit} {
            set changed 0
            foreach name $cells {
                set master [get_property [get_property [get_cells $name] liberty_cell] name]
                if {![dict exists $smaller $master]} {
                    continue
                }
                replace_cell $name [dict get $smaller $master]
                if {[endpoint_hold $endpoint] < $hold_floor} {
                    replace_cell $name $master
                } else {
                    incr steps
                    set changed 1
                }
            }
        }
    }
    puts "eco: $steps delay cell steps down on $paths late paths"
}
trim_hold_cells $eco_trim_setup_limit $eco_trim_hold_floor $eco_trim_paths
detailed_placement
check_layout_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
stage_hook routed
report_corners 6_eco
write_stage 6_eco

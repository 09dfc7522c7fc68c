set level $::env(HOLD_LEVEL)
set database $::env(HOLD_DATABASE)
set parasitics $::env(HOLD_PARASITICS)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "SS"}]
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/kit_views.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set started [clock seconds]

foreach path [list $database $parasitics] {
    if {![file isfile $path]} {
        error "hold_causes: no file $path"
    }
}

# a DEF, such as the sign-off run's, needs the kit's views
if {[file extension $database] eq ".def"} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [glob $kit/lef/fakeram_*.lef $kit/lef/fakeregfile_*.lef] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# hold cells by the name that the repair gives them, and other delay cells
set hold_cells [dict create]
set other_delay [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set hold_cells $inst 1
    } elseif {[string match HB*xp67_* [[$inst getMaster] getName]]} {
        dict set other_delay $inst 1
    }
}
if {[dict size $hold_cells] == 0} {
    error "hold_causes: $database holds no hold cells"
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc sequential {master} {
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}]
}

proc sram {master} {
    return [expr {[$master isBlock] && [regexp {^(fakeram|fakeregfile)} [$master getName]]}]
}

# driver of a net: {port name}, {pin iterm} or {}
proc driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# each hold cell joins the chain of the first hold cell on its way back
set heads [dict create]
proc chain_head {inst} {
    global heads hold_cells
    set path {}
    while {![dict exists $heads $inst]} {
        lappend path $inst
        set input [signal_pins $inst INPUT]
        if {[llength $input] != 1} {
            error "hold_causes: hold cell [$inst getName] has [llength $input] inputs"
        }
        lassign [driver [[lindex $input 0] getNet]] kind source
        if {$kind eq "pin" && [dict exists $hold_cells [$source getInst]]} {
            set inst [$source getInst]
        } else {
            dict set heads $inst $inst
            break
        }
    }
    set head [dict get $heads $inst]
    foreach member $path {
        dict set heads $member $head
    }
    return $head
}
set chains [dict create]
dict for {inst flag} $hold_cells {
    dict lappend chains [chain_head $inst] $inst
}

# register, SRAM and output pins beyond a chain, through logic, and whether a chain's cell drives each
set cone_limit 2000
set cut_cones 0
proc endpoints {members} {
    global cone_limit cut_cones
    set found [dict create]
    set seen [dict create]
    foreach inst $members {
        dict set seen $inst 1
    }
    set queue $members
    set direct [llength $members]
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        set own [expr {[incr direct -1] >= 0}]
        foreach output [signal_pins $inst OUTPUT] {
            set net [$output getNet]
            if {$net eq "NULL"} {
                continue
            }
            set ends {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ends port [$bterm getName] ""
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                set name [$load getName]/[[$iterm getMTerm] getName]
                if {[sram $master]} {
                    lappend ends sram $name $iterm
                } elseif {[$master isBlock] || [sequential $master]} {
                    lappend ends register $name $iterm
                } elseif {![dict exists $seen $load]} {
                    dict set seen $load 1
                    if {[dict size $seen] > $cone_limit} {
                        incr cut_cones
                        set queue {}
                        break
                    }
                    lappend queue $load
                }
            }
            foreach {kind name iterm} $ends {
                if {![dict exists $found $name] || $own} {
                    dict set found $name [list $kind $name $iterm $own]
                }
            }
        }
    }
    return [dict values $found]
}

# startpoints ahead of a net, through logic: input ports, registers and SRAM outputs
proc startpoints {net} {
    global cone_limit cut_cones
    set found [dict create]
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lassign [driver $net] kind source
        if {$kind eq "port"} {
            dict set found [list port $source] 1
            continue
        }
        if {$kind ne "pin"} {
            continue
        }
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set found [list sram [$inst getName]] 1
        } elseif {[sequential $master]} {
            dict set found [list register $inst] 1
        } elseif {![dict exists $seen $inst]} {
            dict set seen $inst 1
            if {[dict size $seen] > $cone_limit} {
                incr cut_cones
                break
            }
            foreach input [signal_pins $inst INPUT] {
                lappend queue [$input getNet]
            }
        }
    }
    return [dict keys $found]
}

# causes in the order in which a chain of several causes is counted
set causes {sram port scan functional}
set cause_titles {sram "SRAM inputs" port "ports" scan "scan shift links" functional "functional register paths"}
foreach cause $causes {
    dict set cells_by $cause 0
    dict set area_by $cause 0.0
    dict set chains_by $cause 0
    dict set served_by $cause [dict create]
    dict set direct_by $cause [dict create]
}
set mixed [dict create]
set unserved {}
set unserved_cells 0
set unserved_area 0.0
set chain_cause [dict create]
set chain_starts [dict create]
set chain_ends [dict create]
dict for {head members} $chains {
    set input [lindex [signal_pins $head INPUT] 0]
    set starts [startpoints [$input getNet]]
    set from_port [expr {[lsearch -index 0 $starts port] >= 0}]
    set ends [endpoints $members]
    set found {}
    foreach end $ends {
        lassign $end kind name iterm direct
        switch $kind {
            sram { set cause sram }
            port { set cause port }
            register {
                if {$from_port} {
                    set cause port
                } elseif {[string match */SI $name]} {
                    set cause scan
                } else {
                    set cause functional
                }
            }
        }
        dict set served_by $cause $name 1
        if {$direct} {
            dict set direct_by $cause $name 1
        }
        lappend found $cause
    }
    set found [lsort -unique $found]
    set chain_area 0.0
    foreach inst $members {
        set chain_area [expr {$chain_area + [area $inst]}]
    }
    if {[llength $found] == 0} {
        lappend unserved [$head getName]
        incr unserved_cells [llength $members]
        set unserved_area [expr {$unserved_area + $chain_area}]
        continue
    }
    foreach cause $causes {
        if {$cause in $found} {
            break
        }
    }
    if {[llength $found] > 1} {
        dict incr mixed [join [lmap each $causes {expr {$each in $found ? $each : [continue]}}] +]
    }
    dict incr cells_by $cause [llength $members]
    dict set area_by $cause [expr {[dict get $area_by $cause] + $chain_area}]
    dict incr chains_by $cause
    dict set chain_cause $head $cause
    dict set chain_starts $head $starts
    dict set chain_ends $head $ends
}

# timing at one corner, on the parasitics extracted from the layout
set vts {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
        dict set vts $vt 1
    } elseif {[sram $master]} {
        dict set macros [$master getName] 1
    }
}
read_kit_liberty [lsort [dict keys $vts]] $corner
foreach master [dict keys $macros] {
    read_liberty [macro_liberty $master]
}
read_spef $parasitics
set ::clock_tree_built 1
# the two slice shapes share the slice's constraints
read_sdc $root/constraints/[regsub {^ttt_slice_.*} $level ttt_slice]_func.sdc
set_propagated_clock [all_clocks]

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# early and late arrival of the rising clock at a pin
proc arrival {iterm} {
    set pin [sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "hold_causes: no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc clock_input {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    return [lindex [signal_pins $inst INPUT] 0]
}

# clock cells from a clock pin up to the port, the leaf first
proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {1} {
        lassign [driver $net] kind source
        if {$kind ne "pin"} {
            return $cells
        }
        set inst [$source getInst]
        lappend cells $inst
        if {[llength $cells] > 64} {
            error "hold_causes: clock path at [[$iterm getInst] getName] does not end"
        }
        set net [[clock_input $inst] getNet]
    }
}

# Hold compares the capture clock's late arrival with the launch clock's early one, less the
# credit for the tree that both share, so only the unshared part counts.
proc clock_pair {launch capture} {
    set launch_cells [clock_cells $launch]
    set capture_cells [clock_cells $capture]
    set common ""
    foreach inst $capture_cells {
        if {$inst in $launch_cells} {
            set common $inst
            break
        }
    }
    lassign [arrival $launch] launch_early launch_late
    lassign [arrival $capture] capture_early capture_late
    set credit 0.0
    set shared 0.0
    if {$common ne ""} {
        lassign [arrival [lindex [signal_pins $common OUTPUT] 0]] common_early common_late
        set credit [expr {$common_late - $common_early}]
        set shared [expr {($common_early + $common_late) / 2.0}]
    }
    set launch_mid [expr {($launch_early + $launch_late) / 2.0}]
    set capture_mid [expr {($capture_early + $capture_late) / 2.0}]
    return [dict create \
        same_leaf [expr {[lindex $launch_cells 0] eq [lindex $capture_cells 0]}] \
        spread [expr {$capture_mid - $launch_mid}] \
        hold_skew [expr {$capture_late - $launch_early - $credit}] \
        unshared [expr {($launch_mid - $shared + $capture_mid - $shared) / 2.0}]]
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc pair_summary {title pairs} {
    if {[llength $pairs] == 0} {
        puts [format "  %-34s none" $title]
        return
    }
    set spreads [lmap pair $pairs {dict get $pair spread}]
    set skews [lmap pair $pairs {dict get $pair hold_skew}]
    set unshared [lmap pair $pairs {dict get $pair unshared}]
    puts [format "  %-34s %6d  spread %6.1f mean %6.1f to %6.1f  hold skew %6.1f mean %6.1f p90  unshared %6.1f" \
        $title [llength $pairs] [mean $spreads] [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads] \
        [mean $skews] [percentile $skews 0.9] [mean $unshared]]
}

puts "hold_causes $level: database $database"
puts "hold_causes $level: parasitics $parasitics (extracted), corner $corner, functional constraints"

# scan links, from each scan input back to the flop or port that drives it
set links [dict create]
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || ![sequential [$inst getMaster]]} {
        continue
    }
    set net [$scan_input getNet]
    set padding 0
    set source ""
    while {1} {
        lassign [driver $net] kind from
        if {$kind ne "pin"} {
            set source [list port $from]
            break
        }
        set previous [$from getInst]
        if {[sequential [$previous getMaster]]} {
            set source [list flop $previous]
            break
        }
        set inputs [signal_pins $previous INPUT]
        if {[llength $inputs] != 1} {
            set source [list logic [$previous getName]]
            break
        }
        if {[dict exists $hold_cells $previous]} {
            incr padding
        }
        set net [[lindex $inputs 0] getNet]
    }
    dict set links $inst [list $source $padding]
}
set link_pairs [dict create repaired_same {} repaired_across {} plain_same {} plain_across {}]
set link_cells [dict create repaired_same 0 repaired_across 0]
set from_ports 0
dict for {capture link} $links {
    lassign $link source padding
    lassign $source kind launch
    if {$kind ne "flop"} {
        incr from_ports
        continue
    }
    set pair [clock_pair [$launch findITerm CLK] [$capture findITerm CLK]]
    set group [expr {$padding > 0 ? "repaired" : "plain"}]_[expr {[dict get $pair same_leaf] ? "same" : "across"}]
    dict lappend link_pairs $group $pair
    if {$padding > 0} {
        dict incr link_cells $group $padding
    }
}
puts ""
puts "scan links at $corner: [dict size $links] scan inputs, $from_ports fed from a port or through logic"
puts "  spread is capture less launch clock arrival, hold skew the capture's late less the launch's early"
puts "  arrival less the shared tree's credit, unshared the mean latency below the common clock cell (ps)"
pair_summary "with hold cells, one leaf" [dict get $link_pairs repaired_same]
pair_summary "with hold cells, two leaves" [dict get $link_pairs repaired_across]
pair_summary "without hold cells, one leaf" [dict get $link_pairs plain_same]
pair_summary "without hold cells, two leaves" [dict get $link_pairs plain_across]
foreach group {repaired_same repaired_across} {
    set count [llength [dict get $link_pairs $group]]
    if {$count > 0} {
        puts [format "  hold cells a link, %s: %.2f" [string map {repaired_same "one leaf" repaired_across "two leaves"} $group] \
            [expr {double([dict get $link_cells $group]) / $count}]]
    }
}
set repaired_links [expr {[llength [dict get $link_pairs repaired_same]] + [llength [dict get $link_pairs repaired_across]]}]
puts "  links with hold cells under two leaf clock cells: [llength [dict get $link_pairs repaired_across]] of $repaired_links"

# launch and capture of the worst hold path through each functional chain
set functional_pairs [dict create same {} across {}]
set functional_other 0
dict for {head cause} $chain_cause {
    if {$cause ne "functional"} {
        continue
    }
    set input [sta_pin [lindex [signal_pins $head INPUT] 0]]
    set path [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        incr functional_other
        continue
    }
    if {[get_property [get_property $path startpoint] is_port]} {
        incr functional_other
        continue
    }
    set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    set end [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    if {$start eq "NULL" || $end eq "NULL" || [$start findITerm CLK] eq "NULL" || [[$end getMaster] isBlock]} {
        incr functional_other
        continue
    }
    set pair [clock_pair [$start findITerm CLK] [$end findITerm CLK]]
    dict lappend functional_pairs [expr {[dict get $pair same_leaf] ? "same" : "across"}] $pair
}
puts ""
puts "functional chains at $corner, worst hold path through each chain"
pair_summary "one leaf" [dict get $functional_pairs same]
pair_summary "two leaves" [dict get $functional_pairs across]
puts "  chains without a register pair on their worst path: $functional_other"

# SRAM clock pins against the registers that drive their repaired inputs
set sram_groups [dict create]
dict for {head cause} $chain_cause {
    if {$cause ne "sram"} {
        continue
    }
    set launches [lmap start [dict get $chain_starts $head] {
        expr {[lindex $start 0] eq "register" ? [lindex $start 1] : [continue]}
    }]
    foreach end [dict get $chain_ends $head] {
        lassign $end kind name iterm
        if {$kind ne "sram"} {
            continue
        }
        set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay min -group_path_count 1] 0]
        set clock_pin [sta::sta_to_db_pin [get_property $path endpoint_clock_pin]]
        set slack [get_property $path slack]
        set key [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]
        dict set sram_groups $key clock $clock_pin
        dict set sram_groups $key pins $name 1
        if {![dict exists $sram_groups $key slack] || $slack < [dict get $sram_groups $key slack]} {
            dict set sram_groups $key slack $slack
            dict set sram_groups $key worst $iterm
        }
        foreach inst $launches {
            dict set sram_groups $key launches $inst 1
        }
    }
}
puts ""
puts "SRAM clock pins at $corner against the registers that drive their repaired inputs (ps)"
puts "  inputs with hold cells, the clock pin's arrival, the arrivals at the registers that drive them,"
puts "  the worst hold slack at those inputs and the library's hold time on that path"
puts [format "  %-24s %6s %7s %5s %7s %8s %7s %7s %7s" pin inputs clock regs mean earliest latest slack "hold lib"]
dict for {key group} $sram_groups {
    lassign [arrival [dict get $group clock]] early late
    set clock_time [expr {($early + $late) / 2.0}]
    set times {}
    if {[dict exists $group launches]} {
        foreach inst [dict keys [dict get $group launches]] {
            lassign [arrival [$inst findITerm CLK]] launch_early launch_late
            lappend times [expr {($launch_early + $launch_late) / 2.0}]
        }
    }
    # the report runs in the scope of the command that catches it, so it takes values, not names
    with_output_to_variable report [list report_checks -path_delay min -to [sta_pin [dict get $group worst]]]
    set library_hold "--"
    regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $report -> library_hold
    if {[llength $times] == 0} {
        set times_text [format "%5d %7s %8s %7s" 0 -- -- --]
    } else {
        set times_text [format "%5d %7.1f %8.1f %7.1f" [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times]]
    }
    puts [format "  %-24s %6d %7.1f %s %7.1f %7s" $key [dict size [dict get $group pins]] $clock_time $times_text \
        [dict get $group slack] $library_hold]
}

# ports behind the port chains
set port_groups [dict create]
dict for {head cause} $chain_cause {
    if {$cause ne "port"} {
        continue
    }
    set names {}
    foreach start [dict get $chain_starts $head] {
        if {[lindex $start 0] eq "port"} {
            lappend names "in [regsub {\[[0-9]+\]$} [lindex $start 1] {}]"
        }
    }
    foreach end [dict get $chain_ends $head] {
        if {[lindex $end 0] eq "port"} {
            lappend names "out [regsub {\[[0-9]+\]$} [lindex $end 1] {}]"
        }
    }
    foreach name [lsort -unique $names] {
        dict incr port_groups $name [llength [dict get $chains $head]]
    }
}
set port_checked 0
set port_launched 0
dict for {head cause} $chain_cause {
    if {$cause ne "port" || [lsearch -index 0 [dict get $chain_starts $head] port] < 0} {
        continue
    }
    set input [sta_pin [lindex [signal_pins $head INPUT] 0]]
    set path [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    incr port_checked
    if {$path ne "" && [get_property [get_property $path startpoint] is_port]} {
        incr port_launched
    }
}
puts ""
puts "port chains from inputs whose worst hold path starts at a port: $port_launched of $port_checked"
puts "port chains by port, hold cells (a chain behind several ports counts under each)"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $port_groups] {
    puts [format "  %-24s %6d" $name $count]
}

# delay cells that other repairs inserted
set roles [dict create]
set other_area 0.0
dict for {inst flag} $other_delay {
    set other_area [expr {$other_area + [area $inst]}]
    set role [regsub {[0-9]+$} [$inst getName] {}]
    set scan_enable 0
    set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
                set scan_enable 1
            }
        }
    }
    dict incr roles "$role[expr {$scan_enable ? " (drives scan enable pins)" : ""}]"
}
puts ""
puts [format "delay cells not named by the hold repair: %d, %.1f um2, not counted below" [dict size $other_delay] $other_area]
dict for {role count} $roles {
    puts [format "  %-40s %6d" $role $count]
}

# hold cells by master, then by cause
set masters [dict create]
dict for {inst flag} $hold_cells {
    dict incr masters [[$inst getMaster] getName]
}
puts ""
puts "hold cells by master"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %-24s %6d" $master $count]
}
puts ""
puts "[dict size $chains] chains of [dict size $hold_cells] hold cells; $cut_cones cones cut at $cone_limit cells"
puts "chains by cause: [join [lmap cause {functional scan sram port} {
    format "%s %d" [dict get $cause_titles $cause] [dict get $chains_by $cause]
}] {, }]"
puts "a chain that serves several causes counts once, under the first of: SRAM, port, scan, functional"
dict for {combination count} $mixed {
    puts [format "  chains serving %-28s %6d" $combination $count]
}
puts "an endpoint counts under each cause through which some chain serves it"
puts ""
puts [format "%-28s %10s %10s %10s" cause "hold cells" "area um2" "endpoints"]
set total_cells 0
set total_area 0.0
foreach cause {functional scan sram port} {
    puts [format "%-28s %10d %10.1f %10d" [dict get $cause_titles $cause] [dict get $cells_by $cause] \
        [dict get $area_by $cause] [dict size [dict get $served_by $cause]]]
    incr total_cells [dict get $cells_by $cause]
    set total_area [expr {$total_area + [dict get $area_by $cause]}]
}
puts [format "%-28s %10d %10.1f %10s" "no endpoint" $unserved_cells $unserved_area --]
puts [format "%-28s %10d %10.1f" total [expr {$total_cells + $unserved_cells}] [expr {$total_area + $unserved_area}]]
puts "endpoints that a chain's own cell drives: [join [lmap cause {functional scan sram port} {
    format "%s %d" [dict get $cause_titles $cause] [dict size [dict get $direct_by $cause]]
}] {, }]"
foreach name [lrange $unserved 0 9] {
    puts "  no endpoint behind $name"
}
puts "hold_causes $level: [expr {[clock seconds] - $started}] s"
puts "hold_causes $level: [llength $unserved] unserved"
exit [expr {[llength $unserved] > 0}]

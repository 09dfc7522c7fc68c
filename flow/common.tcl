set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# the two slice shapes share the slice's scripts and settings where they have none of their own
set family [expr {[string match ttt_slice_* $level] ? "ttt_slice" : $level}]
proc level_file {name} {
    global flow_dir level family
    if {[file exists $flow_dir/$level/$name]} {
        return $flow_dir/$level/$name
    }
    return $flow_dir/$family/$name
}
source [level_file settings.tcl]

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# tool-specific additions live outside the flow and are optional
proc stage_hook {name} {
    if {[info procs ::hook_$name] ne ""} {
        ::hook_$name
    }
}

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# libraries
# one corner a session, the slow one unless CORNER names another
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_long {L LVT R RVT SL SLVT}
set liberty_groups {AO INVBUF OA SEQ SIMPLE}

proc block_view {master kind} {
    global platform block_views
    if {[dict exists $block_views $master $kind]} {
        return [dict get $block_views $master $kind]
    }
    if {$kind eq "lef"} {
        return $platform/lef/$master.lef
    }
    return $platform/lib/NLDM/$master.lib
}

proc read_physical_libraries {vts blocks} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $blocks {
        read_lef [block_view $master lef]
    }
}

proc read_timing_libraries {vts blocks} {
    global platform vt_long liberty_groups corner
    foreach vt $vts {
        set name [dict get $vt_long $vt]
        foreach group $liberty_groups {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach master $blocks {
        read_liberty [block_view $master lib]
    }
}

# the netlist's text tells which libraries to read before it can be linked
proc netlist_masters {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set vts {}
    set blocks {}
    foreach {match name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
            lappend vts $vt
        } elseif {[regexp {^(fakeram|fakeregfile)} $name] || $name in $::hardened_blocks} {
            lappend blocks $name
        }
    }
    return [dict create vts [lsort -unique $vts] blocks [lsort -unique $blocks]]
}

# masters of the loaded design
proc design_masters {} {
    set vts {}
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
            lappend vts $vt
        }
    }
    return [dict create vts [lsort -unique $vts] blocks [lsort -unique $blocks]]
}

# a stage after the clock tree reads the constraints with the port delays counted from the tree
proc read_stage {name {tree 0}} {
    global out_dir
    read_db $out_dir/$name.odb
    set masters [design_masters]
    read_timing_libraries [dict get $masters vts] [dict get $masters blocks]
    set ::clock_tree_built $tree
    read_sdc $::env(SDC)
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    stage_hook after_read
}

proc write_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
    puts "stage $name written to $out_dir"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value step {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc snap_up {value step {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# scan flops: every DFFHQN has an SDFH of the same drive and threshold
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# A rectilinear die's core stands back from each edge by the margin of that side; with the
# corners counter-clockwise, an edge running east is a south edge, one running north an east edge.
proc inset_polygon {points margins} {
    lassign $margins bottom top left right
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $index}]] * [lindex $points [expr {2 * $next + 1}]] - \
            [lindex $points [expr {2 * $next}]] * [lindex $points [expr {2 * $index + 1}]]}]
    }
    if {$area < 0} {
        set reversed {}
        foreach {x y} $points {
            set reversed [linsert $reversed 0 $x $y]
        }
        set points $reversed
    }
    set lines {}
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        set x1 [lindex $points [expr {2 * $index}]]
        set y1 [lindex $points [expr {2 * $index + 1}]]
        set x2 [lindex $points [expr {2 * $next}]]
        set y2 [lindex $points [expr {2 * $next + 1}]]
        if {$y1 == $y2} {
            lappend lines [list y [expr {$x2 > $x1 ? $y1 + $bottom : $y1 - $top}]]
        } else {
            lappend lines [list x [expr {$y2 > $y1 ? $x1 - $right : $x1 + $left}]]
        }
    }
    set inset {}
    for {set index 0} {$index < $count} {incr index} {
        set previous [lindex $lines [expr {($index + $count - 1) % $count}]]
        set current [lindex $lines $index]
        if {[lindex $previous 0] eq "x"} {
            lappend inset [lindex $previous 1] [lindex $current 1]
        } else {
            lappend inset [lindex $current 1] [lindex $previous 1]
        }
    }
    return $inset
}

proc polygon_area {points} {
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $index}]] * [lindex $points [expr {2 * $next + 1}]] - \
            [lindex $points [expr {2 * $next}]] * [lindex $points [expr {2 * $index + 1}]]}]
    }
    return [expr {abs($area) / 2.0}]
}

# The placement check; at a level whose hardened blocks overlap in their bounding boxes by design
# (interlocked slices), only those blocks' overlaps may fail it. Their real outlines are compared
# by the project's floorplan check.
proc check_layout_placement {} {
    global out_dir overlapping_blocks
    if {![info exists overlapping_blocks]} {
        check_placement
        return
    }
    set report $out_dir/check_placement.json
    file delete $report
    if {![catch {check_placement -report_file_name $report}]} {
        return
    }
    if {![file exists $report]} {
        error "check_placement failed without a report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set categories [lsort -unique [lmap {match name} [regexp -all -inline {"([A-Za-z_]+_failures)"} $text] {set name}]]
    if {$categories ne "Macro_overlap_failures"} {
        error "placement faults other than the planned overlaps: $categories"
    }
    set names [lsort -unique [lmap {match name} [regexp -all -inline {"name": "([^"]+)"} $text] {set name}]]
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni $overlapping_blocks} {
            error "placement overlap at $name, which is no interlocked block"
        }
    }
    puts "placement: only the planned bounding-box overlaps of [join $names {, }]"
}

# a group of the named instances and their submodules, held inside a region
proc fence {name patterns} {
    set block [ord::get_db_block]
    set group [odb::dbGroup_create [odb::dbRegion_create $block $name] $name]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match "$pattern.*" [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
    return $group
}

# Synthesis names registers only, so a unit's logic joins its group by connectivity: the cones
# that feed the unit's registers, then what its registers drive up to the next register.
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}
proc join_cones {group directions {depth Inf}} {
    set members [dict create]
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    foreach direction $directions {
        set queue [lmap inst [$group getInsts] {list $inst 0}]
        for {set next 0} {$next < [llength $queue]} {incr next} {
            lassign [lindex $queue $next] inst level
            if {$level >= $depth} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] ne $direction || [$iterm getSigType] ne "SIGNAL"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $members [$cell getName]] || [$cell getGroup] ne "NULL" || [sequential $cell]} {
                        continue
                    }
                    if {[[$other getMTerm] getIoType] eq $direction} {
                        continue
                    }
                    $group addInst $cell
                    dict set members [$cell getName] 1
                    lappend queue [list $cell [expr {$level + 1}]]
                }
            }
        }
    }
}

# a group's region, reported with the group's cell area at scan flop size
proc fence_box {group x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create [$group getRegion] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set area [expr {$area + [master_area $master]}]
    }
    puts [format "region %s: %.3f %.3f to %.3f %.3f um, %d cells, %.0f um2, %.1f%% of the region" [$group getName] \
        $x1 $y1 $x2 $y2 [llength [$group getInsts]] $area [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

# area of the core in um2: the die inset by the margins where the die is rectilinear, else the
# core box
proc core_polygon_area {} {
    global core_margin
    set block [ord::get_db_block]
    set points {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        lappend points [microns $x] [microns $y]
    }
    if {[llength $points] > 8} {
        return [polygon_area [inset_polygon $points $core_margin]]
    }
    set core [$block getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# track origin and step of a layer across its preferred direction
proc track_pattern {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list [microns $origin] [microns $step]]
}

# ports of a bus in index order, or a single port
proc ports_of {names} {
    set block [ord::get_db_block]
    set result {}
    foreach name $names {
        set bus {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend result $port
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
                lappend bus [list $index $port]
            }
        }
        foreach entry [lsort -integer -index 0 $bus] {
            lappend result [lindex $entry 1]
        }
    }
    return $result
}

# one row of pins along an edge, from start in steps of pitch, alternating over the given layers
proc place_port_row {ports edge layers start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    set count 0
    foreach port $ports {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        lassign [track_pattern $layer] origin step
        set along [snap_down $position $step $origin]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along [microns [$die yMin]]] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr count
        if {$count % [llength $layers] == 0} {
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

# side of a master's signal pins, in its own frame
proc pin_side {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set sides {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] == 0} {
                    lappend sides west
                } elseif {[$box xMax] == $width} {
                    lappend sides east
                } elseif {[$box yMin] == 0} {
                    lappend sides south
                } elseif {[$box yMax] == $height} {
                    lappend sides north
                }
            }
        }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        error "pins of [$master getName] lie on sides $sides"
    }
    return $sides
}

# orientation that turns the pins of a master to face a side; unturned allows R0 and MY only
proc facing_orientation {master side {turn 1}} {
    set compass {west south east north}
    set steps [expr {([lsearch $compass $side] - [lsearch $compass [pin_side $master]] + 4) % 4}]
    if {!$turn} {
        switch $steps {
            0 { return R0 }
            2 { return MY }
            default { error "[$master getName] must be turned to face $side" }
        }
    }
    return R[expr {90 * $steps}]
}

# moves a placed macro by the least that puts its signal pins on tracks of their own layer and of
# the layer above, and keeps it inside the core
proc align_pins_to_tracks {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set upper [[ord::get_db_tech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set shift [dict create x 0 y 0]
    foreach layer [list $pin_layer $upper] {
        lassign [track_pattern [$layer getName]] origin step
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set axis y
            set centre [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            set low [expr {[$core yMin] - [$box yMin]}]
            set high [expr {[$core yMax] - [$box yMax]}]
        } else {
            set axis x
            set centre [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
            set low [expr {[$core xMin] - [$box xMin]}]
            set high [expr {[$core xMax] - [$box xMax]}]
        }
        set best ""
        foreach target [list [snap_down $centre $step $origin] [snap_up $centre $step $origin]] {
            set move [expr {round(($target - $centre) * $dbu)}]
            if {$move >= $low && $move <= $high && ($best eq "" || abs($move) < abs($best))} {
                set best $move
            }
        }
        if {$best eq ""} {
            error "[$inst getName] cannot put its pins on [$layer getName] tracks inside the core"
        }
        dict set shift $axis $best
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [dict get $shift x]}] [expr {$y + [dict get $shift y]}]
    $inst setPlacementStatus $status
}

# signal inputs of an instance that a hold buffer may have to pad
proc padded_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set constant 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {!$constant} {
            incr count
        }
    }
    return $count
}

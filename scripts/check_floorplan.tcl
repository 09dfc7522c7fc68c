set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set partition_def [expr {[info exists ::env(CHECK_PARTITION_DEF)] ? $::env(CHECK_PARTITION_DEF) : ""}]
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/$level/settings.tcl
if {$partition_def ne "" && [llength $hardened_blocks] == 0} {
    error "$level holds no partition, so it takes no partition layout"
}

# every threshold's cells, every macro the settings name, and the level's hardened blocks
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {master views} $block_views {
    read_lef [file join $root [dict get $views lef]]
}
foreach lef [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef] {
    if {![dict exists $block_views [file rootname [file tail $lef]]]} {
        read_lef $lef
    }
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set misses 0
proc figure {name value limit ok} {
    global misses
    puts [format "check %-34s %-24s %-28s %s" $name $value $limit [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} {
        incr misses
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# utilization: cells, taps and macros over the core
# A layout is held to the placement limits once most of its cells are placed. Fillers and decaps
# are spacers and do not count.
proc utilization {name layout placed_limits floorplan_limits} {
    set used 0.0
    set cells 0
    set placed 0
    foreach inst [$layout getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            incr cells
            incr placed [$inst isPlaced]
        }
    }
    set core [$layout getCoreArea]
    set percent [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    if {$placed > $cells / 2} {
        lassign $placed_limits low high
        set stage placed
    } else {
        lassign $floorplan_limits low high
        set stage floorplan
    }
    figure "$name ($stage)" [format %.2f $percent] "$low to $high" [expr {$percent >= $low && $percent <= $high}]
}
utilization utilization_pct $block $utilization_placed $utilization_floorplan
figure die_um [format "%.3f x %.3f" $die_width $die_height] "" 1

set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
set placed 0
foreach inst $cells {
    if {[$inst isPlaced]} {
        incr placed
    }
}

# macros: turned or unturned as planned, pins facing their side, inside the core
proc pins_face {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} {
            return south
        } elseif {[$pin yMax] == [$box yMax]} {
            return north
        } elseif {[$pin xMin] == [$box xMin]} {
            return west
        } elseif {[$pin xMax] == [$box xMax]} {
            return east
        }
    }
    return none
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_plan $master]} {
        figure "macro $name" $master "a planned master" 0
        continue
    }
    lassign [dict get $macro_plan $master] turned sides
    set orient [$inst getOrient]
    set is_turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
    set face [expr {$sides eq "any" ? "any" : [pins_face $inst]}]
    figure "macro $name" "$orient, pins $face" "[expr {$turned ? "turned" : "unturned"}], pins [join $sides " or "]" \
        [expr {$is_turned == $turned && ($sides eq "any" || $face in $sides)}]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    figure "macro $name inside" [expr {$inside ? "yes" : "no"}] core $inside
}

# keep-outs: no cell within a macro's halo, and the hold band at the pin edge not over-filled
lassign $macro_halo halo_x halo_y
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
    set inside 0
    foreach cell [concat $cells $taps] {
        set cb [$cell getBBox]
        if {[$cb xMax] > $x1 && [$cb xMin] < $x2 && [$cb yMax] > $y1 && [$cb yMin] < $y2} {
            incr inside
        }
    }
    figure "halo [$inst getName]" "$inside cells" 0 [expr {$inside == 0}]
}
set bands 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        incr bands
    }
}
set memories [llength [lmap inst $macros {expr {[[$inst getMaster] getName] in $hardened_blocks ? [continue] : $inst}}]]
if {$bands > 0} {
    figure hold_bands "$bands partial blockages" "one per memory" [expr {$bands == $memories}]
} else {
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $hardened_blocks} {
            continue
        }
        set box [$inst getBBox]
        set band [expr {round($hold_band_check * $dbu)}]
        switch [pins_face $inst] {
            south { set area [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]] }
            north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] }
            west  { set area [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]] }
            east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]] }
        }
        lassign $area ax1 ay1 ax2 ay2
        set filled 0.0
        foreach cell $cells {
            set cb [$cell getBBox]
            set dx [expr {min([$cb xMax], $ax2) - max([$cb xMin], $ax1)}]
            set dy [expr {min([$cb yMax], $ay2) - max([$cb yMin], $ay1)}]
            if {$dx > 0 && $dy > 0} {
                set filled [expr {$filled + double($dx) * $dy}]
            }
        }
        set density [expr {100.0 * $filled / (double($ax2 - $ax1) * ($ay2 - $ay1))}]
        figure "pin band [$inst getName]" [format "%.0f%% used" $density] "at most $hold_band_limit%" \
            [expr {$density <= $hold_band_limit}]
    }
}

# taps: the nearest tap in a cell's row
set rows [dict create]
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend rows $y $x
}
set worst 0.0
foreach cell $cells {
    if {![$cell isPlaced]} {
        continue
    }
    lassign [$cell getLocation] x y
    set nearest 1e9
    if {[dict exists $rows $y]} {
        foreach tap_x [dict get $rows $y] {
            set nearest [expr {min($nearest, abs($x - $tap_x))}]
        }
    }
    set worst [expr {max($worst, [um $nearest])}]
}
figure tap_distance_um [expr {$placed ? [format %.1f $worst] : "cells unplaced"}] "at most $tap_limit" [expr {$worst <= $tap_limit}]

# pins: each on its planned side and layer, the clock at mid-width, none north
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side none
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set sides [$bterm getName] [list $side $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc bus_of {port} {
    regsub {\[[0-9]+\]$} $port {} base
    return $base
}
set wrong {}
set north 0
dict for {port entry} $sides {
    lassign $entry side layer
    if {$side eq "north"} {
        incr north
    }
    set planned ""
    dict for {edge buses} $pin_plan {
        if {[bus_of $port] in $buses} {
            set planned $edge
        }
    }
    if {$planned ne $side} {
        lappend wrong "$port on $side, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
}
figure pins_north $north 0 [expr {$north == 0}]
figure pins_on_planned_side "[expr {[dict size $sides] - [llength $wrong]}] of [dict size $sides]" all [expr {[llength $wrong] == 0}]
foreach line [lrange $wrong 0 9] {
    puts "  $line"
}
lassign [dict get $sides $clock_port] side layer x1 y1 x2 y2
set offset [expr {abs(($x1 + $x2) / 2 - $die_width / 2)}]
figure clock_pin_offset_um [format %.3f $offset] "at most $clock_pin_tolerance" [expr {$side eq "south" && $offset <= $clock_pin_tolerance}]
set highest 0.0
dict for {port entry} $sides {
    lassign $entry side layer x1 y1 x2 y2
    if {$side in {west east}} {
        set highest [expr {max($highest, $y2)}]
    }
}
set ceiling [expr $side_pin_ceiling]
figure side_pins_top_um [format %.3f $highest] [format "at most %.3f" $ceiling] [expr {$highest <= $ceiling}]

# routing layers: pins, supply pins and any signal wire no higher than the level's top layer
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high_pins 0
dict for {port entry} $sides {
    if {[[[ord::get_db_tech] findLayer [lindex $entry 1]] getRoutingLevel] > $top_level} {
        incr high_pins
    }
}
figure pins_above_top_layer $high_pins "0 above $top_routing_layer" [expr {$high_pins == 0}]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
figure signal_wires_above_top $high_wires "0 above $top_routing_layer" [expr {$high_wires == 0}]
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
figure supply_pin_layers $supply_layers $supply_pin_layer [expr {$supply_layers eq $supply_pin_layer}]

# turned macros: every M4 supply stripe under a strap of its net
foreach inst $macros {
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        continue
    }
    set box [$inst getBBox]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $turned_strap_layer &&
                    [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                    lappend straps [list [$net getName] [$shape xMin] [$shape xMax]]
                }
            }
        }
    }
    set stripes 0
    set covered 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [[$iterm getNet] getName]
        foreach geometry [$iterm getGeometries] {
            set stripe [lindex $geometry 1]
            incr stripes
            foreach strap $straps {
                lassign $strap strap_net x1 x2
                if {$strap_net eq $net && $x1 <= [$stripe xMin] && $x2 >= [$stripe xMax]} {
                    incr covered
                    break
                }
            }
        }
    }
    set share [expr {$stripes ? 100.0 * $covered / $stripes : 0.0}]
    figure "stripes [$inst getName]" "$covered of $stripes" "at least $stripe_cover%" [expr {$share >= $stripe_cover}]
}

# scan: each chain from its scan_in port through SI and QN to its scan_out port
set flops {}
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        lappend flops $cell
    }
}
# nets reached from a net through buffers and inverters, which repair may have put into a chain
proc net_fanout {net} {
    set reached [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [$output getNet] ni $reached} {
                    lappend reached [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $reached
}
set chained [dict create]
set chains 0
set stitched 0
dict for {domain plan} $scan_chain_plan {
    lassign $plan count first
    for {set index $first} {$index < $first + $count} {incr index} {
        incr chains
        set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
        set length 0
        set last ""
        set ends 0
        while {$net ne "NULL"} {
            set next ""
            set ports {}
            foreach reached [net_fanout $net] {
                foreach iterm [$reached getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next [$iterm getInst]
                    }
                }
                foreach bterm [$reached getBTerms] {
                    lappend ports [$bterm getName]
                }
            }
            if {"$scan_out_port\[$index\]" in $ports} {
                set ends 1
            }
            if {$next eq "" || [dict exists $chained [$next getName]]} {
                break
            }
            dict set chained [$next getName] $index
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$length > 0} {
            incr stitched
        }
        set first_stage 0
        foreach {stage1 stage2} $sync_stage_names {
            if {$last ne "" && [string match "*$stage1*" [$last getName]]} {
                set first_stage 1
            }
        }
        figure "chain $index" "$length flops" "reaches $scan_out_port\[$index\]" [expr {$length == 0 || ($ends && !$first_stage)}]
    }
}
if {$stitched == 0} {
    figure scan_chains "not stitched" "stitched after global placement" 1
} else {
    figure scan_chains "$stitched of $chains" "$chains chains" [expr {$stitched == $chains}]
    figure scan_flops_chained "[dict size $chained] of [llength $flops]" "every scan flop" [expr {[dict size $chained] == [llength $flops]}]
}
if {$placed} {
    set fanout 0
    set reached 0
    foreach net [net_fanout [[$block findBTerm $scan_enable_port] getNet]] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "SE"} {
                    incr reached
                }
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    figure scan_enable_tree "$reached SE pins, fanout $fanout" "at most $scan_enable_fanout" \
        [expr {$fanout <= $scan_enable_fanout && $reached >= [llength $flops]}]
}
set plain 0
foreach cell $cells {
    if {[regexp {^DFFHQN} [[$cell getMaster] getName]]} {
        incr plain
    }
}
figure flops_without_scan $plain 0 [expr {$plain == 0}]

# a level over hardened blocks: outline, stacking, channels, columns and pins level with the blocks
if {[llength $hardened_blocks] > 0} {
    set aspect [expr {$die_width / $die_height}]
    figure die_aspect [format %.3f $aspect] [format "%.2f within %.2f" $die_aspect $aspect_tolerance] \
        [expr {abs($aspect - $die_aspect) <= $aspect_tolerance}]
    set blocks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] in $hardened_blocks} {
            lappend blocks [list [um [[$inst getBBox] yMin]] $inst]
        }
    }
    set blocks [lmap entry [lsort -real -index 0 $blocks] {lindex $entry 1}]
    set names [lmap inst $blocks {$inst getName}]
    figure block_order [join $names ","] "south to north by name" [expr {$names eq [lsort $names]}]
    set below $top_strip
    set first 1
    foreach inst $blocks {
        set box [$inst getBBox]
        set gap [expr {[um [$box yMin]] - $below}]
        figure "channel under [$inst getName]" [format "%.3f um" $gap] "at most $channel_limit" [expr {$gap > 0 && $gap <= $channel_limit}]
        set west [um [$box xMin]]
        set east [expr {$die_width - [um [$box xMax]]}]
        figure "columns beside [$inst getName]" [format "%.3f, %.3f um" $west $east] "at least $edge_column" \
            [expr {$west >= $edge_column && $east >= $edge_column}]
        set below [um [$box yMax]]
    }

    # each partition's utilization, from the partition's own layout, whose outline must be the block's
    if {$partition_def ne ""} {
        set partition_level [[[lindex $blocks 0] getMaster] getName]
        set settings [interp create]
        $settings eval [list source $root/flow/$partition_level/settings.tcl]
        set partition_db [odb::dbDatabase_create]
        odb::read_lef $partition_db $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            odb::read_lef $partition_db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        set viewed {}
        dict for {master views} [$settings eval {set block_views}] {
            odb::read_lef $partition_db [file join $root [dict get $views lef]]
            lappend viewed $master
        }
        foreach lef [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef] {
            if {[file rootname [file tail $lef]] ni $viewed} {
                odb::read_lef $partition_db $lef
            }
        }
        set partition [[odb::read_def [$partition_db getTech] $partition_def] getBlock]
        set outline [$partition getDieArea]
        set scale [$partition getDbUnitsPerMicron]
        foreach inst $blocks {
            set master [$inst getMaster]
            set size [format "%.3f x %.3f" [um [$master getWidth]] [um [$master getHeight]]]
            set drawn [format "%.3f x %.3f" [expr {double([$outline dx]) / $scale}] [expr {double([$outline dy]) / $scale}]]
            figure "outline [$inst getName]" $drawn $size [expr {[$partition getName] eq [$master getName] && $drawn eq $size}]
            utilization "utilization_pct [$inst getName]" $partition [$settings eval {set utilization_placed}] \
                [$settings eval {set utilization_floorplan}]
        }
        interp delete $settings
    }

    # the strip between the columns, now and with the second revision's strip_give_up taken off
    # its height, at most as full as the placer's target density
    if {$placed} {
        set strip_west [um [[[lindex $blocks 0] getBBox] xMin]]
        set strip_east [um [[[lindex $blocks 0] getBBox] xMax]]
        set strip_bottom [um [$core yMin]]
        set filled 0.0
        foreach inst [concat $cells $taps $macros] {
            set box [$inst getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$y < $top_strip && $x > $strip_west && $x < $strip_east} {
                set filled [expr {$filled + [um [$box getDX]] * [um [$box getDY]]}]
            }
        }
        set width [expr {$strip_east - $strip_west}]
        set now [expr {100.0 * $filled / ($width * ($top_strip - $strip_bottom))}]
        set later [expr {100.0 * $filled / ($width * ($top_strip - $strip_give_up - $strip_bottom))}]
        figure strip_utilization_pct [format "%.1f, %.1f %.0f um lower" $now $later $strip_give_up] \
            [format "at most %.0f" [expr {100 * $place_density}]] [expr {$later <= 100 * $place_density}]
    }

    # port registers in their edge column
    set column_west [um [[[lindex $blocks 0] getBBox] xMin]]
    set column_east [um [[[lindex $blocks 0] getBBox] xMax]]
    foreach {side patterns} [list west $west_column east $east_column] {
        set total 0
        set outside 0
        foreach cell $cells {
            if {![$cell isPlaced]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match "$pattern.*" [$cell getName]]} {
                    incr total
                    set box [$cell getBBox]
                    if {($side eq "west" && [um [$box xMax]] > $column_west) || ($side eq "east" && [um [$box xMin]] < $column_east)} {
                        incr outside
                    }
                    break
                }
            }
        }
        figure "$side column registers" "[expr {$total - $outside}] of $total inside" all [expr {$outside == 0 && ($total > 0 || !$placed)}]
    }

    # each slice's client and payload ports level with its pins; the top slice's within its lowest band
    set top_slice [lindex $blocks end]
    foreach inst $blocks {
        set index [lsearch $blocks $inst]
        set worst 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            foreach {side prefix} $slice_port_groups {
                if {![string match "${prefix}_*" $pin]} {
                    continue
                }
                set port [string map [list ${prefix}_ ${prefix}${index}_] $pin]
                if {![dict exists $sides $port]} {
                    continue
                }
                incr count
                lassign [dict get $sides $port] port_side layer x1 y1 x2 y2
                set box [$iterm getBBox]
                set offset [expr {abs(($y1 + $y2) / 2 - [um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
                if {$inst eq $top_slice} {
                    set bottom [um [[$inst getBBox] yMin]]
                    if {($y1 + $y2) / 2 <= $bottom + $lowest_band && ($y1 + $y2) / 2 >= $bottom} {
                        set offset 0.0
                    }
                }
                set worst [expr {max($worst, $offset)}]
            }
        }
        figure "ports level with [$inst getName]" [format "%d, %.3f um off" $count $worst] "within $pin_level_tolerance" \
            [expr {$count > 0 && $worst <= $pin_level_tolerance}]
    }

    # M7 straps over each block, joined to its M6 supply pins
    foreach inst $blocks {
        set box [$inst getBBox]
        set straps 0
        set vias 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
                        continue
                    }
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getBlockVia]
                        }
                        if {[[$via getBottomLayer] getName] eq "M6"} {
                            incr vias
                        }
                    } elseif {[[$shape getTechLayer] getName] eq "M7"} {
                        incr straps
                    }
                }
            }
        }
        figure "M7 over [$inst getName]" "$straps straps, $vias M6 vias" "joined" [expr {$straps > 0 && $vias > 0}]
    }
}

puts "check_floorplan $level: $misses misses"
exit [expr {$misses > 0}]

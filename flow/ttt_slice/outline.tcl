# design
set masters [netlist_masters $::env(NETLIST)]
read_physical_libraries [dict get $masters vts] [dict get $masters blocks]
read_timing_libraries [dict get $masters vts] [dict get $masters blocks]
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
stage_hook after_read
set block [ord::get_db_block]
set tech [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $core_margin margin_bottom margin_top margin_left margin_right

# The lower shape is a band with its tooth rising at t1..t2 and a notch falling at n1..n2 on its
# north edge; the upper one is a band from y = rise with its tooth falling to y = 0 at u1..u2 and
# a notch rising at m1..m2 on its south edge. Each core stands back from every edge by the margins.
proc shape_die {shape width height rise cuts} {
    if {$shape eq "lower"} {
        lassign $cuts t1 t2 n1 n2
        set top [expr {$height + $rise}]
        set floor [expr {$height - $rise}]
        return [list 0 0 $width 0 $width $height $n2 $height $n2 $floor $n1 $floor $n1 $height \
            $t2 $height $t2 $top $t1 $top $t1 $height 0 $height]
    }
    lassign $cuts u1 u2 m1 m2
    set top [expr {$height + $rise}]
    set ceiling [expr {2 * $rise}]
    return [list 0 $rise $m1 $rise $m1 $ceiling $m2 $ceiling $m2 $rise $u1 $rise $u1 0 $u2 0 $u2 $rise \
        $width $rise $width $top 0 $top]
}

proc shape_core {shape width height rise cuts} {
    global margin_bottom margin_top margin_left margin_right
    set west $margin_left
    set east [expr {$width - $margin_right}]
    if {$shape eq "lower"} {
        lassign $cuts t1 t2 n1 n2
        set bottom $margin_bottom
        set band_top [expr {$height - $margin_top}]
        set tooth_top [expr {$height + $rise - $margin_top}]
        set floor [expr {$height - $rise - $margin_top}]
        return [list $west $bottom $east $bottom $east $band_top [expr {$n2 + $margin_left}] $band_top \
            [expr {$n2 + $margin_left}] $floor [expr {$n1 - $margin_right}] $floor [expr {$n1 - $margin_right}] $band_top \
            [expr {$t2 - $margin_right}] $band_top [expr {$t2 - $margin_right}] $tooth_top \
            [expr {$t1 + $margin_left}] $tooth_top [expr {$t1 + $margin_left}] $band_top $west $band_top]
    }
    lassign $cuts u1 u2 m1 m2
    set band_bottom [expr {$rise + $margin_bottom}]
    set ceiling [expr {2 * $rise + $margin_bottom}]
    set tooth_bottom $margin_bottom
    set top [expr {$height + $rise - $margin_top}]
    return [list $west $band_bottom [expr {$m1 - $margin_right}] $band_bottom [expr {$m1 - $margin_right}] $ceiling \
        [expr {$m2 + $margin_left}] $ceiling [expr {$m2 + $margin_left}] $band_bottom \
        [expr {$u1 + $margin_left}] $band_bottom [expr {$u1 + $margin_left}] $tooth_bottom \
        [expr {$u2 - $margin_right}] $tooth_bottom [expr {$u2 - $margin_right}] $band_bottom \
        $east $band_bottom $east $top $west $top]
}

# tooth and notch edges of both shapes: the two teeth stand side by side about the share of the
# width where the packer hands its words to the elastic buffers, each a gap away from that point,
# in the order that tooth_order gives from the west; each notch is its partner's tooth with a
# channel around it
proc shape_cuts {width tooth_width} {
    global site_width tooth_gap tooth_centre tooth_order channel
    set middle [snap_down [expr {$width / 2.0}] $site_width]
    set centre [snap_down [expr {$tooth_centre * $width}] $site_width]
    set gap [snap_up $tooth_gap $site_width]
    set side [snap_up $channel $site_width]
    set west_east [expr {$centre - $gap}]
    set east_west [expr {$centre + $gap}]
    lassign $tooth_order first second
    dict set teeth $first [list [expr {$west_east - $tooth_width}] $west_east]
    dict set teeth $second [list $east_west [expr {$east_west + $tooth_width}]]
    set cuts [dict create middle $middle]
    foreach shape {lower upper} partner {upper lower} {
        lassign [dict get $teeth $shape] t1 t2
        lassign [dict get $teeth $partner] p1 p2
        dict set cuts $shape [list $t1 $t2 [expr {$p1 - $side}] [expr {$p2 + $side}]]
    }
    return $cuts
}

# counted area of the netlist, with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$tech findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline: the routed slice's cells, taps and macros at the target utilization; the tooth holds
# both elastic buffers upright between two corridors and is as tall as they are; the die is
# die_aspect wide for its height and holds the top strip and four slices with a channel under each
set core_target [expr {$routed_area / $utilization}]
set ebuf [$tech findMaster $ebuf_master]
set ebuf_width [microns [$ebuf getWidth]]
set ebuf_height [microns [$ebuf getHeight]]
set tooth_width [snap_up [expr {2 * $corridor + 2 * $ebuf_width + $ebuf_gap + $margin_left + $margin_right}] $site_width]
set tooth_height [expr {[snap_up $ebuf_height $row_height] + $margin_bottom + $margin_top}]
set band_height 60.0
for {set round 0} {$round < 40} {incr round} {
    set die_height [expr {$top_strip + $slice_count * ($channel + $band_height)}]
    set slice_width [snap_down [expr {$die_aspect * $die_height - 2 * $edge_column}] $site_width]
    set rise [expr {$tooth_height - $band_height}]
    set cuts [shape_cuts $slice_width $tooth_width]
    set area [polygon_area [shape_core lower $slice_width $band_height $rise [dict get $cuts lower]]]
    set band_height [expr {$band_height + ($core_target - $area) / ($slice_width - $margin_left - $margin_right)}]
}
set band_height [snap_up [expr {$band_height - $margin_bottom - $margin_top}] $row_height]
set band_height [expr {$band_height + $margin_bottom + $margin_top}]
set rise [expr {$tooth_height - $band_height}]
set die_height [expr {$top_strip + $slice_count * ($channel + $band_height)}]
set slice_width [snap_down [expr {$die_aspect * $die_height - 2 * $edge_column}] $site_width]
set cuts [shape_cuts $slice_width $tooth_width]
set middle [dict get $cuts middle]
set die_polygon [shape_die $shape $slice_width $band_height $rise [dict get $cuts $shape]]
set core_polygon [shape_core $shape $slice_width $band_height $rise [dict get $cuts $shape]]
set core_area [polygon_area $core_polygon]

puts [format "outline: routed area %.1f um2 at %.0f%% needs a core of %.1f um2; netlist %.1f um2 of cells, %.1f um2 of macros" \
    $routed_area [expr {100 * $utilization}] $core_target $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um (aspect %.3f) = %.1f strip + %d x (%.1f channel + %.3f slice)" \
    [expr {$slice_width + 2 * $edge_column}] $die_height [expr {($slice_width + 2 * $edge_column) / $die_height}] \
    $top_strip $slice_count $channel $band_height]
puts [format "outline: %s slice %.3f wide, band %.3f, %.3f at its tooth, %.3f beside its partner's; core %.1f um2" \
    $shape $slice_width $band_height $tooth_height [expr {$band_height - $rise}] $core_area]
puts [format "outline: tooth %.3f wide, notch %.3f wide and %.3f deep, edges %s" $tooth_width \
    [expr {[lindex [dict get $cuts $shape] 3] - [lindex [dict get $cuts $shape] 2]}] $rise \
    [join [lmap value [dict get $cuts $shape] {format %.3f $value}] " "]]

initialize_floorplan -site $row_site -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

# a row of pins along one straight piece of edge, from start in steps of pitch (negative runs
# west or south), alternating over the given layers; positions within keep of a corner are skipped
# and the row goes on past them
proc place_edge_row {ports edge layers start pitch pieces {keep 1.0}} {
    global dbu
    set block [ord::get_db_block]
    set position $start
    set count 0
    foreach port $ports {
        while 1 {
            set fits ""
            foreach piece $pieces {
                lassign $piece low high level
                if {$position >= $low + $keep && $position <= $high - $keep} {
                    set fits $level
                }
            }
            if {$fits ne ""} {
                break
            }
            set position [expr {$position + $pitch}]
            if {abs($position - $start) > 2000} {
                error "no room on the $edge edge for $port"
            }
        }
        set layer_name [lindex $layers [expr {$count % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lassign [track_pattern $layer_name] origin step
        set along [expr {round([snap_down $position $step $origin] * $dbu)}]
        set level [expr {round($fits * $dbu)}]
        set half [expr {[$layer getWidth] / 2}]
        # deep enough for the layer's minimum area, since a pin with no wire stands alone
        set depth [expr {max(2 * [$layer getWidth] + 2 * $half, \
            int(ceil([$layer getArea] / [$layer getWidth] / 2.0)) * 2)}]
        switch $edge {
            west  { set box [list $level [expr {$along - $half}] [expr {$level + $depth}] [expr {$along + $half}]] }
            east  { set box [list [expr {$level - $depth}] [expr {$along - $half}] $level [expr {$along + $half}]] }
            south { set box [list [expr {$along - $half}] $level [expr {$along + $half}] [expr {$level + $depth}]] }
            north { set box [list [expr {$along - $half}] [expr {$level - $depth}] [expr {$along + $half}] $level] }
        }
        set bterm [$block findBTerm $port]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        incr count
        if {$count % [llength $layers] == 0} {
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

# elastic buffers upright in the tooth, back to back, the first facing west to the packer and the
# second east to the GMP engine, each across a corridor with its hold band
proc place_tooth {x1 x2 y} {
    global block tech ebuf_master corridor ebuf_gap macro_halo hold_buffer hold_buffers_per_input \
        hold_band_density row_height site_width
    lassign $macro_halo halo_x halo_y
    set hold_area [master_area [$tech findMaster $hold_buffer]]
    set ebufs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $ebuf_master ? $inst : [continue]}}]]
    set x [snap_up [expr {$x1 + $corridor}] $site_width]
    foreach inst $ebufs side {west east} {
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing_orientation $master $side 0]
        align_pins_to_tracks $inst
        set box [$inst getBBox]
        set band [snap_up [expr {[padded_inputs $inst] * $hold_buffers_per_input * $hold_area / \
            ([microns [$box getDY]] * $hold_band_density / 100.0)}] $site_width]
        if {$side eq "west"} {
            set right [expr {[microns [$box xMin]] - $halo_x}]
            set area [list [expr {$right - $band}] [microns [$box yMin]] $right [microns [$box yMax]]]
        } else {
            set left [expr {[microns [$box xMax]] + $halo_x}]
            set area [list $left [microns [$box yMin]] [expr {$left + $band}] [microns [$box yMax]]]
        }
        create_blockage -region $area -max_density $hold_band_density
        puts [format "macro %s %s at %.3f %.3f, corridor %.2f um, hold band %.2f um" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [expr {$side eq "west" ? [microns [$box xMin]] - $x1 : $x2 - [microns [$box xMax]]}] $band]
        set x [expr {[microns [$box xMax]] + $ebuf_gap}]
    }
}

# transcode buffers upright, back to back near the west end, the first facing west to the
# transcoder and the second east to the packer, so that each has open space in front of its pins
proc place_transcode_buffers {x y} {
    global block tech xbuf_master macro_halo hold_buffer hold_buffers_per_input hold_band_density site_width
    lassign $macro_halo halo_x halo_y
    set hold_area [master_area [$tech findMaster $hold_buffer]]
    set xbufs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $xbuf_master ? $inst : [continue]}}]]
    foreach inst $xbufs side {west east} {
        set master [$inst getMaster]
        set band [snap_up [expr {[padded_inputs $inst] * $hold_buffers_per_input * $hold_area / \
            ([microns [$master getHeight]] * $hold_band_density / 100.0)}] $site_width]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing_orientation $master $side 0]
        align_pins_to_tracks $inst
        set box [$inst getBBox]
        if {$side eq "west"} {
            set right [expr {[microns [$box xMin]] - $halo_x}]
            set area [list [expr {$right - $band}] [microns [$box yMin]] $right [microns [$box yMax]]]
        } else {
            set left [expr {[microns [$box xMax]] + $halo_x}]
            set area [list $left [microns [$box yMin]] [expr {$left + $band}] [microns [$box yMax]]]
        }
        create_blockage -region $area -max_density $hold_band_density
        lane_obstruction $inst
        puts [format "macro %s %s at %.3f %.3f, hold band %.2f um" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] $band]
        set x [expr {[microns [$box xMax]] + $halo_x}]
    }
}

# The kit's abstract of the transcode buffer leaves M4 free for 0.1 um inside either edge, where
# its supply stripes begin 0.024 um beside the pins, and the router reached into that lane or
# dropped vias onto the pins from M5, where the vias of neighbouring pins short (trial routes).
# Obstructions on M4 over the macro short of its pin column, and on M5 over that column, leave
# the pins to be reached along M4 from outside, as the other SRAMs' abstracts do.
proc lane_obstruction {inst} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set box [$inst getBBox]
    set depth 0
    set pins_west 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            set depth [expr {max($depth, [$pin getDX])}]
            set pins_west [expr {[$pin xMin] == [$box xMin]}]
        }
    }
    set lane [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
    if {$pins_west} {
        odb::dbObstruction_create $block [$tech findLayer M4] [expr {[$box xMin] + $depth}] [$box yMin] [$box xMax] [$box yMax]
        odb::dbObstruction_create $block [$tech findLayer M5] [$box xMin] [$box yMin] [expr {[$box xMin] + $lane}] [$box yMax]
    } else {
        odb::dbObstruction_create $block [$tech findLayer M4] [$box xMin] [$box yMin] [expr {[$box xMax] - $depth}] [$box yMax]
        odb::dbObstruction_create $block [$tech findLayer M5] [expr {[$box xMax] - $lane}] [$box yMin] [$box xMax] [$box yMax]
    }
}

# every signal port must have its place on the outline
proc check_ports_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no place on the outline"
        }
    }
}

proc report_floorplan_utilization {} {
    global block tech core_area utilization
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$tech findMaster $twin]
        }
        set placed_area [expr {$placed_area + [master_area $master]}]
    }
    puts [format "utilization at floorplan: %.2f%% of the shape's own core with scan flops and taps (target %.0f%% after routing)" \
        [expr {100 * $placed_area / $core_area}] [expr {100 * $utilization}]]
}

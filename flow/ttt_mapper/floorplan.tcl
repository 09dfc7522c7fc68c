source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# design
set masters [netlist_masters $::env(NETLIST)]
read_physical_libraries [dict get $masters vts] [dict get $masters blocks]
read_timing_libraries [dict get $masters vts] [dict get $masters blocks]
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
stage_hook after_read
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y

# outline from the slices' abstracts: two pairs over the strip, each a lower slice above a channel
# and an upper slice whose tooth falls into the lower one's notch, with a channel between them
# that steps around both teeth; slice origins sit on the tracks of every pin layer
proc west_edge {master} {
    set low ""
    set high ""
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M1" || [$box xMin] != 0} {
            continue
        }
        if {$low eq "" || [$box yMin] < $low} {
            set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
            set high [$box yMax]
        }
    }
    return [list [microns $low] [microns $high]]
}
set lower [$db findMaster ttt_slice_lower]
set upper [$db findMaster ttt_slice_upper]
set slice_width [microns [$lower getWidth]]
lassign [west_edge $lower] lower_bottom lower_top
lassign [west_edge $upper] upper_bottom upper_top
set slice_x [snap_up $edge_column $block_grid_x]
set slice_y {}
set y $top_strip
foreach name [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $slice_masters ? [$inst getName] : [continue]}}]] {
    if {[[[$block findInst $name] getMaster] getName] eq "ttt_slice_lower"} {
        set y [snap_up [expr {$y + $channel}] $block_grid_y]
        lappend slice_y $name $y
        set y [expr {$y + $lower_top}]
    } else {
        set y [snap_up [expr {$y + $channel - $upper_bottom}] $block_grid_y]
        lappend slice_y $name $y
        set y [expr {$y + $upper_top}]
    }
}
set die_width [expr {2 * $slice_x + $slice_width}]
set die_height $y
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_width [snap_down [expr {$die_width - $margin_left - $margin_right}] $site_width]
set core_height [snap_up [expr {$die_height - $margin_bottom - $margin_top}] $row_height]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
puts [format "outline: slices %.3f wide, lower band %.3f, upper band from %.3f to %.3f, from their abstracts" \
    $slice_width $lower_top $upper_bottom $upper_top]
puts [format "outline: die %.3f x %.3f um = %.0f um2, aspect %.3f (plan %.2f)" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $die_aspect]
set below $top_strip
dict for {name y} $slice_y {
    if {[[[$block findInst $name] getMaster] getName] eq "ttt_slice_lower"} {
        puts [format "outline: %s at %.3f %.3f, channel under it %.3f um" $name $slice_x $y [expr {$y - $below}]]
        set below [expr {$y + $lower_top}]
    } else {
        puts [format "outline: %s at %.3f %.3f, stepped channel under it %.3f um" $name $slice_x $y [expr {$y + $upper_bottom - $below}]]
        set below [expr {$y + $upper_top}]
    }
}
puts [format "outline: edge columns %.3f um, reserved height above %.3f um" $slice_x [expr {$reserved_share * $die_height}]]

initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# slices
# the macro placer refuses boxes that overlap, as those of a pair do by design, so each slice is
# set in place directly; the slices' own outlines never overlap
dict for {name y} $slice_y {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($slice_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Edge columns hold the port registers of the west and east ports, each with only the gate in
# front of it (its reset), since the logic further back belongs to the strip.
set slice_west [expr {$slice_x - [lindex $block_halo 0]}]
set slice_east [expr {$slice_x + $slice_width + [lindex $block_halo 0]}]
foreach {name patterns x1 x2} [list west_column $west_column $core_left $slice_west east_column $east_column $slice_east $core_right] {
    set group [fence $name $patterns]
    join_cones $group INPUT 1
    fence_box $group $x1 $core_bottom $x2 $core_top
}

# The strip's own units stay under the first channel, which is left to the slices' pipelines;
# within the strip the placer arranges them by their connections.
set strip_top [snap_down $top_strip $row_height $core_bottom]
set group [fence strip $strip_units]
join_cones $group {INPUT OUTPUT}
fence_box $group $slice_west $core_bottom $slice_east $strip_top

# the loop filter's SRAMs flush with the strip's south edge, ending at a share of its width, each
# with its hold band at its pins
set hold_area [master_area [$db findMaster $hold_buffer]]
set x [expr {$slice_west + $lpf_macro_end * ($slice_east - $slice_west)}]
foreach master_name [lreverse $lpf_macros] {
    lassign [dict get $macro_plan $master_name] turn side
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $master_name} {
            continue
        }
        set orientation [facing_orientation $master $side $turn]
        if {$orientation in {R90 R270}} {
            set width [microns [$master getHeight]]
            set height [microns [$master getWidth]]
        } else {
            set width [microns [$master getWidth]]
            set height [microns [$master getHeight]]
        }
        set edge [expr {$side in {north south} ? $width : $height}]
        set band [snap_up [expr {[padded_inputs $inst] * $hold_buffers_per_input * $hold_area / ($edge * $hold_band_density / 100.0)}] $row_height]
        set right [expr {$x - $halo_x - ($side eq "east" ? $band + $halo_x : 0)}]
        place_macro -macro_name [$inst getName] -location [list [snap_down [expr {$right - $width}] $site_width] $core_bottom] \
            -orientation $orientation
        align_pins_to_tracks $inst
        set box [$inst getBBox]
        set x1 [microns [$box xMin]]
        set y1 [microns [$box yMin]]
        set x2 [microns [$box xMax]]
        set y2 [microns [$box yMax]]
        switch $side {
            north { set area [list $x1 [expr {$y2 + $halo_y}] $x2 [expr {$y2 + $halo_y + $band}]] }
            east  { set area [list [expr {$x2 + $halo_x}] $y1 [expr {$x2 + $halo_x + $band}] $y2] }
            west  { set area [list [expr {$x1 - $halo_x - $band}] $y1 [expr {$x1 - $halo_x}] $y2] }
            south { set area [list $x1 [expr {$y1 - $halo_y - $band}] $x2 [expr {$y1 - $halo_y}]] }
        }
        create_blockage -region $area -max_density $hold_band_density
        puts [format "macro %s %s at %.3f %.3f, hold band %.2f um" [$inst getName] [$inst getOrient] $x1 $y1 $band]
        set x [expr {$x1 - $halo_x - ($side eq "west" ? $band + $halo_x : 0)}]
    }
}

# rows, taps and power
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $block_halo 0] -halo_width_y [lindex $block_halo 1]
source [level_file power.tcl]

# pins: each slice's client bus and payload level with its own pins, under the reserved height,
# and those of the top slice within its lowest band
set die [$block getDieArea]
set ceiling [expr {$reserved_share * $die_height}]
set names [lsort [dict keys $slice_y]]
foreach {side prefix} $slice_port_groups {
    set x [expr {$side eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
    foreach name $names {
        set index [lsearch $names $name]
        set inst [$block findInst $name]
        set pins {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[string match "${prefix}_*" $pin]} {
                set box [$iterm getBBox]
                set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
                lappend pins [list [string map [list ${prefix}_ ${prefix}${index}_] $pin] $layer \
                    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        set highest [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 2}]]
        set limit $ceiling
        if {$index == [llength $names] - 1} {
            set limit [expr {min($limit, [dict get $slice_y $name] + $lowest_band)}]
        }
        set shift [expr {min(0.0, $limit - $side_pitch - $highest)}]
        foreach entry $pins {
            lassign $entry port layer y
            place_pin -pin_name $port -layer $layer -location [list $x [expr {$y + $shift}]] -force_to_die_boundary
        }
        puts [format "pins: %s %s level with %s%s" $side ${prefix}${index} $name \
            [expr {$shift < 0 ? [format ", %.3f um lower" [expr {-$shift}]] : ""}]]
    }
}
set low [expr {$core_bottom + $strip_pin_start}]
place_port_row [ports_of $west_strip_ports] west $side_layers $low $side_pitch
place_port_row [ports_of $east_strip_ports] east $side_layers $low $side_pitch
set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
place_port_row [list $clock_port] south $south_layer $middle $south_pitch
set west_end [place_port_row [ports_of $south_ports_west] south $south_layer [expr {$middle - $south_pitch}] [expr {-$south_pitch}]]
set east_end [place_port_row [ports_of $south_ports_east] south $south_layer [expr {$middle + $south_pitch}] $south_pitch]
puts [format "pins: south %.3f to %.3f um, clock at %.3f um" $west_end $east_end $middle]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the outline"
    }
}

stage_hook floorplan
write_stage 1_floorplan

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source [level_file outline.tcl]
lassign [dict get $cuts upper] tooth_west tooth_east notch_west notch_east

# elastic buffers in the tooth, which falls east of the middle into the lower slice's notch,
# between the packer and the GMP engine
place_tooth [expr {$tooth_west + $margin_left}] [expr {$tooth_east - $margin_right}] $margin_bottom

# transcode buffers along the band's north edge near the west end
set xbuf [$tech findMaster $xbuf_master]
set top [expr {$band_height + $rise}]
set x [snap_down [expr {$margin_left + $xbuf_position * ($slice_width - $margin_left - $margin_right)}] $site_width]
set y [snap_down [expr {$top - $margin_top - [microns [$xbuf getHeight]]}] $row_height $margin_bottom]
place_transcode_buffers $x $y

# rows, taps and power
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y
source [level_file power.tcl]

# pins: client bus west and payload east, low in the band; the rest on the tooth's foot, the one
# stretch of the south edge on the bounding box, where the router sees no outside of the outline
# beside the pins; the clock pin at mid-width, and the other groups in the corridors beside the
# elastic buffers
set start [expr {$rise + $side_start}]
set end [place_edge_row [ports_of $west_ports] west $side_layers $start $side_pitch [list [list $rise $top 0]]]
puts [format "pins: west %.3f to %.3f um" $start $end]
set end [place_edge_row [ports_of $east_ports] east $side_layers $start $side_pitch [list [list $rise $top $slice_width]]]
puts [format "pins: east %.3f to %.3f um" $start $end]
place_edge_row [list $clock_port] south $south_layer $middle $foot_pitch [list [list $tooth_west $tooth_east 0]]

# corridors of the foot, between the tooth's sides and the elastic buffers
set ebuf_west $tooth_east
set ebuf_east $tooth_west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ebuf_master} {
        set ebuf_west [expr {min($ebuf_west, [microns [[$inst getBBox] xMin]])}]
        set ebuf_east [expr {max($ebuf_east, [microns [[$inst getBBox] xMax]])}]
    }
}
set foot_ports [concat $foot_ports_west $foot_ports_east]
foreach port [concat $south_ports_west $south_ports_east] {
    if {[lsearch -exact $foot_ports $port] < 0} {
        error "south port $port has no corridor"
    }
}
set west_end [place_edge_row [ports_of $foot_ports_west] south $foot_layers $ebuf_west [expr {-$foot_pitch}] \
    [list [list $tooth_west $ebuf_west 0]]]
set east_end [place_edge_row [ports_of $foot_ports_east] south $foot_layers $ebuf_east $foot_pitch \
    [list [list $ebuf_east $tooth_east 0]]]
puts [format "pins: south %.3f to %.3f um and %.3f to %.3f um on the tooth's foot, clock at %.3f um" \
    $west_end $ebuf_west $ebuf_east $east_end $middle]
check_ports_placed

stage_hook floorplan
write_stage 1_floorplan
report_floorplan_utilization

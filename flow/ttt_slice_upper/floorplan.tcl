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

# units on either side of the tooth
data_flow_regions $tooth_west $tooth_east

# rows, taps and power
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y
source [level_file power.tcl]

# pins: client bus west and payload east, low in the band; the rest on the tooth's foot around the
# clock pin at its middle, since the foot is the one stretch of the south edge on the bounding box,
# where the router sees no outside of the outline beside the pins
set start [expr {$rise + $side_start}]
set end [place_edge_row [ports_of $west_ports] west $side_layers $start $side_pitch [list [list $rise $top 0]]]
puts [format "pins: west %.3f to %.3f um" $start $end]
set end [place_edge_row [ports_of $east_ports] east $side_layers $start $side_pitch [list [list $rise $top $slice_width]]]
puts [format "pins: east %.3f to %.3f um" $start $end]
set south [list [list $tooth_west $tooth_east 0]]
set foot [snap_down [expr {($tooth_west + $tooth_east) / 2.0}] $site_width]
place_edge_row [list $clock_port] south $south_layer $foot $foot_pitch $south
set west_end [place_edge_row [ports_of $south_ports_west] south $south_layer [expr {$foot - $foot_pitch}] [expr {-$foot_pitch}] $south]
set east_end [place_edge_row [ports_of $south_ports_east] south $south_layer [expr {$foot + $foot_pitch}] $foot_pitch $south]
puts [format "pins: south %.3f to %.3f um on the tooth's foot, clock at %.3f um" $west_end $east_end $foot]
check_ports_placed

stage_hook floorplan
write_stage 1_floorplan
report_floorplan_utilization

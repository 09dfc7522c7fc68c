source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source [level_file outline.tcl]
lassign [dict get $cuts lower] tooth_west tooth_east notch_west notch_east

# elastic buffers in the tooth, which rises west of the middle between the packer and the GMP engine
place_tooth [expr {$tooth_west + $margin_left}] [expr {$tooth_east - $margin_right}] $margin_bottom

# transcode buffers along the band's north edge near the west end
set xbuf [$tech findMaster $xbuf_master]
set x [snap_down [expr {$margin_left + $xbuf_position * ($slice_width - $margin_left - $margin_right)}] $site_width]
set y [snap_down [expr {$band_height - $margin_top - [microns [$xbuf getHeight]]}] $row_height $margin_bottom]
place_transcode_buffers $x $y

# rows, taps and power
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y
source [level_file power.tcl]

# pins: client bus west and payload east, low in the band; the rest along the flat south edge
# around the clock pin at mid-width
set end [place_edge_row [ports_of $west_ports] west $side_layers $side_start $side_pitch [list [list 0 $band_height 0]]]
puts [format "pins: west %.3f to %.3f um" $side_start $end]
set end [place_edge_row [ports_of $east_ports] east $side_layers $side_start $side_pitch [list [list 0 $band_height $slice_width]]]
puts [format "pins: east %.3f to %.3f um" $side_start $end]
set south [list [list 0 $slice_width 0]]
place_edge_row [list $clock_port] south $south_layer $middle $south_pitch $south
set west_end [place_edge_row [ports_of $south_ports_west] south $south_layer [expr {$middle - $south_pitch}] [expr {-$south_pitch}] $south]
set east_end [place_edge_row [ports_of $south_ports_east] south $south_layer [expr {$middle + $south_pitch}] $south_pitch $south]
puts [format "pins: south %.3f to %.3f um, clock at %.3f um" $west_end $east_end $middle]
check_ports_placed

stage_hook floorplan
write_stage 1_floorplan
report_floorplan_utilization

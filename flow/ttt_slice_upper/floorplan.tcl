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
# beside the pins; the clock pin at mid-width near the foot's west end and the others east of it
set start [expr {$rise + $side_start}]
set end [place_edge_row [ports_of $west_ports] west $side_layers $start $side_pitch [list [list $rise $top 0]]]
puts [format "pins: west %.3f to %.3f um" $start $end]
set end [place_edge_row [ports_of $east_ports] east $side_layers $start $side_pitch [list [list $rise $top $slice_width]]]
puts [format "pins: east %.3f to %.3f um" $start $end]
set south [list [list $tooth_west $tooth_east 0]]
place_edge_row [list $clock_port] south $south_layer $middle $foot_pitch $south
set east_end [place_edge_row [ports_of [concat $south_ports_east $south_ports_west]] south $south_layer \
    [expr {$middle + $foot_pitch}] $foot_pitch $south]
puts [format "pins: south %.3f to %.3f um on the tooth's foot, clock at %.3f um" $middle $east_end $middle]
check_ports_placed

stage_hook floorplan
write_stage 1_floorplan
report_floorplan_utilization

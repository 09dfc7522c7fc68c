# the base's outline, computed by the base's own script on the base's shape, from which the
# second revision's is derived
set revision_level $level
set level $base_level
source [level_file outline.tcl]
set level $revision_level

# The line DSP takes its share of the die's height. The strip keeps its height and the channels
# narrow, so the bands share the rest, each rounded to whole rows. The teeth keep their height,
# so each notch deepens by what its band gives.
set base_band $band_height
set base_rise $rise
set base_die_height $die_height
set die_height [expr {(1.0 - $north_strip_share) * $base_die_height}]
set band_height [expr {($die_height - $top_strip) / $slice_count - $revision_channel}]
set rows [expr {round(($band_height - $margin_bottom - $margin_top) / $row_height)}]
set band_height [expr {$rows * $row_height + $margin_bottom + $margin_top}]
set rise [expr {$tooth_height - $band_height}]
# side pins move with the band by whole steps of the block grid
set base_floor [expr {$shape eq "upper" ? $base_rise : 0.0}]
set floor [expr {$shape eq "upper" ? $rise : 0.0}]
set side_start [expr {$base_floor + $side_start + [snap_up [expr {$floor - $base_floor}] $block_grid_y] - $floor}]
set channel $revision_channel
set cuts [shape_cuts $slice_width $tooth_width]
set middle [dict get $cuts middle]
set die_polygon [shape_die $shape $slice_width $band_height $rise [dict get $cuts $shape]]
set core_polygon [shape_core $shape $slice_width $band_height $rise [dict get $cuts $shape]]
set core_area [polygon_area $core_polygon]
set utilization [expr {$routed_area / $core_area}]
set channel_left [expr {($die_height - $top_strip) / $slice_count - $band_height}]

puts [format "outline: second revision, die %.3f um tall (%.3f less %.0f%%) = %.1f strip + %d x (%.3f channel + %.3f slice)" \
    $die_height $base_die_height [expr {100 * $north_strip_share}] $top_strip $slice_count $channel_left $band_height]
puts [format "outline: %s slice %.3f wide, band %.3f (%d rows, %.3f less), %.3f at its tooth, %.3f beside its partner's; core %.1f um2" \
    $shape $slice_width $band_height $rows [expr {$base_band - $band_height}] $tooth_height [expr {$band_height - $rise}] $core_area]
puts [format "outline: notch %.3f wide and %.3f deep, edges %s; routed area %.1f um2 of run r05 at %.1f%%" \
    [expr {[lindex [dict get $cuts $shape] 3] - [lindex [dict get $cuts $shape] 2]}] $rise \
    [join [lmap value [dict get $cuts $shape] {format %.3f $value}] " "] $routed_area [expr {100 * $utilization}]]

# the base's rows and tracks give way to the second revision's
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
initialize_floorplan -site $row_site -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

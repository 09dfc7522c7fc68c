source [file join $flow_dir ttt_mapper settings.tcl]
source [file join $flow_dir rev2 settings.tcl]

# the second revision's slice shapes
set block_views {
    ttt_slice_lower {lef build/rev2/flow/ttt_slice_lower/ttt_slice_lower_rev2.lef lib build/rev2/flow/ttt_slice_lower/ttt_slice_lower_rev2_SS.lib}
    ttt_slice_upper {lef build/rev2/flow/ttt_slice_upper/ttt_slice_upper_rev2.lef lib build/rev2/flow/ttt_slice_upper/ttt_slice_upper_rev2_SS.lib}
}

# floorplan
# The strip keeps its 45 um and the bands their rows, so the channels take what is left of the
# base's height less the line DSP's share. With each slice's origin on the block grid, channels
# of 8 um end the die at 334.8 um, above the 334.0 um that the revision keeps, and 7.9 um ends it
# at 333.99 um, with channels of 7.91 to 7.99 um.
set channel 7.9
set die_aspect [expr {$die_aspect / (1.0 - $north_strip_share)}]

# pins
# Every west, east and south pin keeps the base's coordinates. Integration reserves the northern
# tenth of the revision's own west and east edges, which the base's pins already keep clear of.
set reserved_share 0.9

# checks
# The ports stand where the base put them level with the slices, which now stand lower, u_slice2
# by 12.864 um, and the edge columns carry the difference.
set pin_level_tolerance 13.0
set strip_give_up 0.0
set utilization_floorplan {0 58.0}
set utilization_placed {0 58.0}
set utilization_final {0 58.0}

# second revision
# The line DSP takes this share of the die's height along the north edge. The top strip keeps its
# height and each channel gives up 2 um, so the bands share the rest.
set base_level [regsub {_rev2$} $level {}]
set north_strip_share 0.06
set revision_channel 8.0

# pins
# The tracks of both side pin layers repeat every 0.192 um up the block, the top's block grid,
# so side pins that move by whole steps of it keep their order along the edge.
set block_grid_y 0.192

# placement: start from the base's places, mapped into the revision's outline
set place_from_base 1

# checks
# Without the base's tree and repair buffers the netlist fills about 50% of the shorter core.
# Placement repair may take it to 55%, and the tree and hold repair up to the 58% allowed.
set utilization_floorplan {45.5 52.0}
set utilization_placed {45.5 55.0}
set utilization_final {45.5 58.0}

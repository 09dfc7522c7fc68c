# clock tree: LVT buffers from the clock pin at mid-width of the south edge
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_cluster 24
set clock_max_skew 25

# margins: hold inside a partition reads a few ps worse in flat timing than alone
set cts_setup_margin 5
set hold_margin 4
# a scan shift path runs between neighbours on one leaf of the tree, so its hold needs no allowance for
# flat timing
set shift_hold_margin 0
set route_setup_margin 0
set route_hold_margin 3

# hold repair may use the kit's delay cells, which the general list of cells not to use bars
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# the top's views come from the routed slice, with its extracted parasitics
set abstract_stage 6_final

# ECO on the routed database
set port_buffer BUFx4_ASAP7_75t_L

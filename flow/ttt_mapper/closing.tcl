# clock trunk: a repeater in each channel up the centre of the die, a tap under each slice's clock
# pin or its pair, and trim cells after the taps that a global route shows early
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_offset 3.0
set pad_limit 12

# the top's own registers: one tree a clock, balanced against the trunk and the slices' latency
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_cluster 24
set clock_max_skew 25
# The branches to the port registers in the edge columns run up to 330 um. Buffered at this
# distance their delay is mostly cells, so it scales from SS to FF as the strip's does.
set clock_buffer_distance 40
set clock_max_slew 50
set clock_trunk_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# balance of the top's registers against the taps and the shapes' latencies
set balance_limit 16
set balance_sample 40

# margins
set cts_setup_margin 5
set hold_margin 4
set shift_hold_margin 0
set route_setup_margin 0
set route_hold_margin 3

# hold repair may use the kit's delay cells, which the general list of cells not to use bars
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database
set port_buffer BUFx4_ASAP7_75t_L

# hand-off views come from the final layout with its extracted parasitics
set abstract_stage 6_final

set hardened_blocks {}

# floorplan: two interlocking shapes of equal area, sized from the routed slice's cells, taps and
# macros (first full pass, run r05) at the target utilization
set utilization 0.54
set routed_area 19021.0
set die_aspect 1.55
set edge_column 8.0
set top_strip 45.0
set channel 10.0
set slice_count 4
set core_margin {0.27 0.27 0.54 0.54}
set row_site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# macros, all upright on the kit's abstracts: the elastic buffers in the tooth, back to back
# between two corridors, and the transcode buffers near the west end; the teeth stand about 44%
# of the width from the west end, where the packer ends in the trial placements
set ebuf_master fakeram_256x128
set xbuf_master fakeregfile_128x64
set block_views {}
set corridor 8.0
set ebuf_gap 1.08
set tooth_gap 20.0
set tooth_centre 0.44
set tooth_order {lower upper}
set xbuf_position 0.2
set macro_halo {0.54 0.54}
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set hold_band_density 50

# pins
set west_ports {cli_valid cli_chan cli_data}
set east_ports {pay_valid pay_data}
set side_layers {M4 M6}
set side_pitch 0.128
set side_start 1.0
set south_layer M5
set south_pitch 0.384
set clock_port core_clk
set south_ports_west {core_rst_n scan_en scan_in scan_out cfg_valid cfg_addr cfg_data cfg_rounds stat_err stat_ovf stat_ufl}
set south_ports_east {sch_valid sch_first sch_set sch_round sch_stuff sch_own_valid sch_owner sch_ts_chan sch_ts req_word req_oh req_latch req_jc_zero req_owner_valid req_owner}
set pin_plan [dict create west $west_ports east $east_ports south [concat $clock_port $south_ports_west $south_ports_east]]

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_limit 30

# power
set supply_pin_layer M6
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.5}
# macro grids stop short of the cut rows, so that the rail beside a macro still meets the core's straps
set macro_grid_halo {0.54 0.27}

# scan
set scan_chain_plan {core_clk {8 0}}
set scan_column_width 4.0
set sync_stage_names {}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# placement
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFLQ* DFFASRHQN*}
set place_density 0.50
set place_options {-timing_driven -routability_driven}
set place_repair_timing 1

# reports: a late path is put down to wire, depth or fanout beyond these
set wire_limit 100
set depth_limit 16
set fanout_limit 32

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set top_routing_layer M6

# checks on a floorplan (cells unplaced), a placed slice and a routed one
# The core holds the routed slice at 54%, so the synthesized netlist fills about 46.6% of it.
# Placement repair may take it to 52%, which leaves two points for the tree and hold repair.
set macro_plan [dict create $ebuf_master {0 {west east}} $xbuf_master {0 {west east}}]
set utilization_floorplan {45.5 47.5}
set utilization_placed {45.5 52.0}
set utilization_final {45.5 54.0}
set clock_pin_tolerance 0.5
set clock_pin_clearance 5.0
set side_pin_ceiling {$west_edge_bottom + 10.0}
set hold_band_check 1.5
set hold_band_limit 75
set scan_enable_fanout 100

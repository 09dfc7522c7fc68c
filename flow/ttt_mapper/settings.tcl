set hardened_blocks {ttt_slice_lower ttt_slice_upper}
set block_views {
    ttt_slice_lower {lef build/flow/ttt_slice_lower/ttt_slice_lower.lef lib build/flow/ttt_slice_lower/ttt_slice_lower_SS.lib}
    ttt_slice_upper {lef build/flow/ttt_slice_upper/ttt_slice_upper.lef lib build/flow/ttt_slice_upper/ttt_slice_upper_SS.lib}
}

# floorplan: two pairs of interlocking slices north of the top strip, between the edge columns
set slice_masters {ttt_slice_lower ttt_slice_upper}
set overlapping_blocks $slice_masters
set die_aspect 1.55
set edge_column 8.0
set top_strip 45.0
set channel 10.0
set core_margin {0.54 0.0 1.08 1.08}
set row_site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set block_grid_x 0.048
set block_grid_y 0.192
set block_halo {0.54 0.54}

# regions: port registers in the edge columns, and the strip's own units in the strip
set west_column {u_cli*_port u_fw_pipe u_fw_port}
set east_column {u_pay*_pipe u_pay*_port u_frm_port u_dmp_port}
set strip_units {u_regs u_lpf u_slotmap u_tgen u_core_rst_sync u_ahb_rst_sync}
# the port registers stay in their columns once legalized, while the strip's units may spread
set held_regions {west_column east_column}

# macros upright in the strip, flush with its south edge, between the AHB pins at mid-width and
# the demapper pins at the east end
set lpf_macros {fakeram7_128x64 fakeram7_256x32}
set lpf_macro_end 0.62
set macro_plan {fakeram7_128x64 {0 east} fakeram7_256x32 {0 east} ttt_slice_lower {0 any} ttt_slice_upper {0 any}}
set macro_halo {0.54 0.54}
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set hold_band_density 50

# pins: client buses and payload level with their slices, the rest at strip level or south
set side_layers {M4 M6}
set side_pitch 0.128
set strip_pin_start 1.0
set west_strip_ports {fw_valid fw_client fw_word}
set east_strip_ports {frm_word frm_mfs frm_oh frm_ts dmp_valid dmp_client dmp_cm dmp_cnd}
set slice_port_groups {west cli east pay}
set reserved_share 0.846
set lowest_band 10.0
set south_layer M5
set south_pitch 0.384
set clock_port core_clk
set south_ports_west {core_rst_n ahb_rst_n ahb_clk scan_en scan_mode ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}
set south_ports_east {ahb_hreadyout ahb_hresp ahb_hrdata ahb_irq scan_in scan_out}
set pin_plan [dict create \
    west [concat $west_strip_ports cli0_valid cli0_chan cli0_data cli1_valid cli1_chan cli1_data cli2_valid cli2_chan cli2_data cli3_valid cli3_chan cli3_data] \
    east [concat $east_strip_ports pay0_valid pay0_data pay1_valid pay1_data pay2_valid pay2_data pay3_valid pay3_data] \
    south [concat $clock_port $south_ports_west $south_ports_east]]

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_limit 30

# power: rails and M5, M6 straps over the top's rows, M7 over everything, then the M8 and M9 mesh
set supply_pin_layer M9
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.5}
set strap_m7 {0.544 0.224 10.8 2.0}
# The chip's bumps stand every 43.2 um on each rail, VSS half a pitch from VDD in both directions, so
# a bump row or column of one rail falls on every multiple of 21.6 um from the die's origin. The M8
# and M9 pairs are centred on every multiple of 7.2 um, which puts a strap of each rail 1.5 um from
# each of its bumps. Both layers take the kit's maximum width of 2.0 um.
set mesh_pitch 7.2
set mesh_pair_offset [expr {$mesh_pitch - (2.0 + 1.0) / 2}]
set strap_m8 [list 2.0 1.0 $mesh_pitch [expr {$mesh_pair_offset - [lindex $core_margin 0]}]]
set strap_m9 [list 2.0 1.0 $mesh_pitch [expr {$mesh_pair_offset - [lindex $core_margin 2]}]]
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# macro grids stop short of the cut rows, so that the rail beside a macro still meets the core's straps
set macro_grid_halo {0.54 0.27}
# M5 straps over the loop filter's SRAMs, clear of their pin edge
set macro_strap_m5 {0.12 0.072 1.08 0.3}
set macro_pin_clearance 2.0

# scan: four chains in the core clock and two in the AHB clock; the slices' chains pass through
set scan_chain_plan {core_clk {4 0} ahb_clk {2 4}}
set scan_column_width 4.0
set sync_stage_names {.stage1 .stage2}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# placement
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFLQ* DFFASRHQN*}
set place_density 0.62
# The placer's own repair is left out, since its buffers would stand outside the regions; the
# netlist is repaired once the regions are gone.
set place_options {-timing_driven -routability_driven -keep_resize_below_overflow 0}
set place_repair_timing 1

# reports: a late path is put down to wire, depth or fanout beyond these
set wire_limit 100
set depth_limit 16
set fanout_limit 32

# routing: signals on M2 to M7, supplies above
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set top_routing_layer M7
# The upper slices' outputs towards the strip (status and scan) leave from the foot of the tooth and
# run over the partner slice on M7, where no top cell may stand; each keeps a free track on either
# side. Run r08 read 12.7 of the 14.6 fF of u_slice1/scan_out[3] from its neighbours, a slew of
# 0.351 ns from the port's delay-cell driver.
set spaced_outputs {ttt_slice_upper {stat_* scan_out*}}
set spaced_output_spacing {M1:M6 *1 M7 *3 M8:M9 *1}

# checks
set utilization_floorplan {0 100}
set utilization_placed {0 100}
set utilization_final {0 100}
set clock_pin_tolerance 0.5
set clock_pin_clearance 5.0
set side_pin_ceiling {$reserved_share * $die_height}
set hold_band_check 1.5
set hold_band_limit 75
set scan_enable_fanout 100
set channel_limit 12.0
set strip_give_up 5.0
set aspect_tolerance 0.03
set pin_level_tolerance 0.1

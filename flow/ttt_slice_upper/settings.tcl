source [file join $flow_dir ttt_slice settings.tcl]
set shape upper

# The elastic buffers cover the tooth's foot but for a corridor on either side, and a pin under
# them reaches its logic only along M6 over the macros, where the east-west traffic of the band
# already crosses (run r10: 151 tracks of M6 overflow over the tooth). Each group of south pins
# stands in the corridor on the side of the units that use it, two layers deep to fit.
set foot_layers {M5 M3}
set foot_pitch 0.096
# the control unit, and the schedule into the elastic buffer and the GMP byte map
set foot_ports_west {cfg_valid cfg_addr cfg_data stat_err stat_ovf stat_ufl
    sch_valid sch_set sch_stuff sch_own_valid sch_owner sch_ts_chan sch_ts}
# the GMP's Cm path, the payload transmitter's requests, reset and scan
set foot_ports_east {sch_first sch_round cfg_rounds req_word req_oh req_latch req_jc_zero req_owner_valid req_owner
    core_rst_n scan_en scan_in scan_out}

# The global router leaves whole tracks in a gcell. Of the nine M6 tracks that a gcell holds, 0.25
# held back three, a third of the layer (32.5% of its resources against 25.5 to 25.9% on M3 to M5,
# run r10), while 0.20 holds back two. Over the tooth M6 is the only free horizontal layer, and
# its through traffic overflowed there.
set layer_adjustment_by_layer {M6 0.20}

source [file join $flow_dir ttt_slice settings.tcl]
set shape upper

# the south pins share the tooth's foot, so they stand closer than on the lower shape's flat edge
set foot_pitch 0.192

# The global router leaves whole tracks in a gcell. Of the nine M6 tracks that a gcell holds, 0.25
# held back three, a third of the layer (32.5% of its resources against 25.5 to 25.9% on M3 to M5,
# run r10), while 0.20 holds back two. Over the tooth M6 is the only free horizontal layer, and
# its through traffic overflowed there.
set layer_adjustment_by_layer {M6 0.20}

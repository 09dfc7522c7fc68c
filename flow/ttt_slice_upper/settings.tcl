source [file join $flow_dir ttt_slice settings.tcl]
set shape upper

# the south pins share the tooth's foot, so they stand closer than on the lower shape's flat edge
set foot_pitch 0.192

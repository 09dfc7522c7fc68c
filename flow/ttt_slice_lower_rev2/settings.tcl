source [file join $flow_dir ttt_slice_lower settings.tcl]
source [file join $flow_dir rev2 settings.tcl]

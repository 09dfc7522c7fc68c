source [file join $flow_dir ttt_slice_upper settings.tcl]
source [file join $flow_dir rev2 settings.tcl]

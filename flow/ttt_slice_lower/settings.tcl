source [file join $flow_dir ttt_slice settings.tcl]
set shape lower

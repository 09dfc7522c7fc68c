source [file join $flow_dir ttt_mapper clock_trim.tcl]

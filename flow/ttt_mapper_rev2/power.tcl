source [file join $flow_dir ttt_mapper power.tcl]

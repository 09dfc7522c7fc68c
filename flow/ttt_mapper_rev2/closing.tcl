source [file join $flow_dir ttt_mapper closing.tcl]

source [file join $flow_dir rev2 outline.tcl]

# flops of the chain from a scan-in port, in order, through any buffers or inverters on the links
proc scan_chain {scan_in_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in_name] getNet]
    set flops {}
    while 1 {
        set next [scan_successor $net]
        if {$next eq ""} {
            error "scan: net [$net getName] of the chain from $scan_in_name leads to no scan input"
        }
        if {$next eq "port"} {
            return $flops
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            return port
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# the chains' order as one line of flop names per chain
proc write_chains {path} {
    set handle [open $path w]
    foreach scan_in [ports_of $::scan_in_port] {
        puts $handle [lmap inst [scan_chain $scan_in] {$inst getName}]
    }
    close $handle
}

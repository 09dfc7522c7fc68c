# clock net above a clock net, through the tree's buffers and the clock gates
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set driver [$iterm getInst]
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

# where the scan path goes from a net: the next flop's SI, or the scan-out port, through any
# buffers or pairs of inverters that repair put on the way; the first pin on the path and those
# cells come back with it
proc scan_next {net {entry ""} {buffers {}}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst] [expr {$entry eq "" ? $iterm : $entry}] $buffers]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port $bterm [expr {$entry eq "" ? $bterm : $entry}] $buffers]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [scan_next [[$inst findITerm Y] getNet] [expr {$entry eq "" ? $iterm : $entry}] \
                [concat $buffers [list $inst]]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc flop_position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops of a chain in the tree's order: the branches of a net from west to east, and the flops of
# a leaf by nearest neighbour from where the chain stands
proc tree_order {net children leaves start} {
    set order {}
    set position $start
    if {[dict exists $leaves $net]} {
        set left [dict get $leaves $net]
        while {[llength $left] > 0} {
            lassign $position x y
            set best 0
            set best_distance ""
            set index 0
            foreach inst $left {
                lassign [flop_position $inst] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            set position [flop_position $inst]
        }
    }
    if {[dict exists $children $net]} {
        set branches {}
        foreach child [dict get $children $net] {
            lappend branches [list [dict get $::branch_west $child] $child]
        }
        foreach branch [lsort -integer -index 0 $branches] {
            set part [tree_order [lindex $branch 1] $children $leaves $position]
            if {[llength $part] > 0} {
                lappend order {*}$part
                set position [flop_position [lindex $part end]]
            }
        }
    }
    return $order
}

set chain_count 0
set cross_links 0
set removed_buffers 0
set leaf_links 0
foreach scan_in [ports_of $scan_in_port] {
    set in_net [[$block findBTerm $scan_in] getNet]

    # walk the chain as stitched
    set flops {}
    set link_buffers {}
    set net $in_net
    while 1 {
        set next [scan_next $net]
        if {$next eq ""} {
            error "scan: net [$net getName] of the chain from $scan_in leads to no scan input"
        }
        lassign $next kind target entry buffers
        if {$kind eq "port"} {
            set tail $entry
            break
        }
        if {[llength $flops] == 0} {
            set head [[$target findITerm SI] getNet]
        } else {
            lappend link_buffers {*}$buffers
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
    }

    # The first and last flops stay, since they stand next to the ports and a far port on a
    # functional flop's output would load it.
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # the tree above the chain's other flops, each net with the westmost edge of its flops
    set children [dict create]
    set leaves [dict create]
    set ::branch_west [dict create]
    set root ""
    foreach inst [lrange $flops 1 end-1] {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves $net $inst
        set x [lindex [flop_position $inst] 0]
        while {$net ne ""} {
            if {![dict exists $::branch_west $net] || $x < [dict get $::branch_west $net]} {
                dict set ::branch_west $net $x
            }
            set parent [clock_parent $net]
            if {$parent eq ""} {
                set root $net
                break
            }
            if {![dict exists $children $parent] || $net ni [dict get $children $parent]} {
                dict lappend children $parent $net
            }
            set net $parent
        }
    }
    set order [concat [list $first] [tree_order $root $children $leaves [flop_position $first]] [list $last]]
    if {[lsort $order] ne [lsort $flops]} {
        error "scan: chain from $scan_in lost flops in the new order"
    }

    # stitch again: the first SI stays on the port's side, each QN feeds the next SI, and the last
    # QN takes over the path to the scan-out port
    set previous $head
    set previous_leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne ""} {
            if {$leaf eq $previous_leaf} {
                incr leaf_links
            } else {
                incr cross_links
            }
        }
        set previous_leaf $leaf
    }
    $tail disconnect
    $tail connect $previous

    # repair cells of the old links that now drive nothing
    foreach inst [lreverse $link_buffers] {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed_buffers
        }
    }
    incr chain_count
    puts "scan: chain from $scan_in keeps its [llength $order] flops in the tree's order"
}
puts "scan: $chain_count chains, $leaf_links links under one leaf, $cross_links between leaves,\
    $removed_buffers repair cells of old links removed"

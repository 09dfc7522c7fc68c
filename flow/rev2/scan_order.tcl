# The chains keep the base's order, since a new order would change the netlist. The links that
# now cross leaves of the new tree are counted here and left to shift hold repair.
source $flow_dir/rev2/chains.tcl

set handle [open $out_dir/0_start_chains.txt]
set base_chains [split [string trim [read $handle]] "\n"]
close $handle
set leaf_links 0
set cross_links 0
foreach scan_in [ports_of $scan_in_port] base_order $base_chains {
    set flops [scan_chain $scan_in]
    if {[lmap inst $flops {$inst getName}] ne $base_order} {
        error "scan: the chain from $scan_in is no longer in the base's order"
    }
    set previous_leaf ""
    foreach inst $flops {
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
}
puts "scan: [llength $base_chains] chains in the base's order, $leaf_links links under one leaf, $cross_links between leaves"

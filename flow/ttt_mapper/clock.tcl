# slices from south to north, with their clock pins
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list [microns [[$inst getBBox] yMin]] $inst]
    }
}
set slices [lmap entry [lsort -real -index 0 $slices] {lindex $entry 1}]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# latest arrival at a pin, from the timer's report
proc late_arrival {pin_name} {
    sta::redirect_string_begin
    report_arrival -scene SS -digits 2 $pin_name
    set text [sta::redirect_string_end]
    set latest ""
    foreach {match value} [regexp -all -inline {r\s+[-0-9.]+:([-0-9.]+)} $text] {
        if {$latest eq "" || $value > $latest} {
            set latest $value
        }
    }
    if {$latest eq ""} {
        error "no arrival at $pin_name: $text"
    }
    return $latest
}

# taps: one buffer in the channel under each slice's clock pin
set taps {}
set index 0
foreach inst $slices {
    set pin [$inst findITerm $clock_port]
    lassign [pin_centre $pin] x y
    set tap_y [expr {$y - $channel / 2}]
    set tap [insert_buffer -buffer_cell $tap_buffer -load_pins [list [$inst getName]/$clock_port] \
        -location [list $x $tap_y] -buffer_name clock_tap_$index -net_name clock_tap_$index]
    lappend taps [list $tap $x $tap_y [$inst getName]]
    incr index
}

# trunk: a repeater beside each tap drives that tap and the trunk's next repeater
set trunk {}
for {set index 0} {$index < [llength $taps]} {incr index} {
    set loads {}
    foreach entry [lrange $taps $index end] {
        lappend loads [[lindex $entry 0] getName]/A
    }
    lassign [lindex $taps $index] tap x y
    set repeater [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -load_pins_on_diff_nets \
        -location [list [expr {$x - 1.0}] $y] -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    lappend trunk $repeater
}
detailed_placement

# the top's own registers hang on a root of their own beside the clock port, so that the trunk
# and the top's tree part at the port
set port_net [[$block findBTerm $clock_port] getNet]
set top_loads {}
foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne [[lindex $trunk 0] getName]} {
        lappend top_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
lassign [pin_centre [[lindex $trunk 0] findITerm A]] root_x root_y
set port_box [[$block findBTerm $clock_port] getBBox]
set top_root [insert_buffer -buffer_cell $clock_root_buffer -load_pins $top_loads -load_pins_on_diff_nets \
    -location [list [microns [$port_box xMin]] 2.0] -buffer_name clock_top_root -net_name clock_top_root]
detailed_placement

# trees: first those behind the top's clock gates, then the registers' own, which then count the
# delay behind each gate
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $gated_nets \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets [list [[[$top_root findITerm Y] getNet] getName] [[[$block findBTerm ahb_clk] getNet] getName]] \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance
estimate_parasitics -placement

# With balance_on_routes, the taps and the top's registers are balanced after a global route of
# the tree stage (clock_trim.tcl): placement's estimates put the top's registers 121 ps and the
# taps about 45 ps later than the extracted routes of run r05, so the pads and delay chain below
# were sized for delays that the routed top does not have.
if {!$balance_on_routes} {
    # padding, once the trees stand: the lower taps are delayed to the arrival at the highest slice,
    # which the trees were balanced against
    # Pads stand between a tap and its slice, so the trunk's loads stay as they were.
    set pads [lrepeat [llength $taps] 0]
    for {set round 0} {$round < $pad_limit} {incr round} {
        set arrivals [lmap entry $taps {late_arrival [lindex $entry 3]/$clock_port}]
        set target [tcl::mathfunc::max {*}$arrivals]
        set padded 0
        for {set index 0} {$index < [llength $taps]} {incr index} {
            lassign [lindex $taps $index] tap x y slice
            set short [expr {$target - [lindex $arrivals $index]}]
            if {$short <= $pad_tolerance} {
                continue
            }
            set count [lindex $pads $index]
            set cell [expr {$short > $pad_step ? $pad_buffer : $fine_pad_buffer}]
            puts [format "clock: %s %.1f ps short, padded with %s" $slice $short $cell]
            insert_buffer -buffer_cell $cell -load_pins [list $slice/$clock_port] \
                -location [list [expr {$x + 1.0 + $count}] $y] -buffer_name clock_pad_${index}_$count -net_name clock_pad_${index}_$count
            lset pads $index [expr {$count + 1}]
            incr padded
        }
        if {$padded == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
    for {set index 0} {$index < [llength $taps]} {incr index} {
        puts [format "clock: tap of %s at %.1f ps after %d pads" [lindex $taps $index 3] \
            [late_arrival [lindex $taps $index 3]/$clock_port] [lindex $pads $index]]
    }

    # the top's registers are balanced to one target: the taps' arrival and the slice's own latency,
    # which its routed timing view gives; a chain of delay cells ahead of the top's root makes up the
    # difference, on the path that every top register shares
    proc slice_latency {} {
        set path [block_view $::slice_master lib]
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regexp {timing_type : max_clock_tree_path;[^v]*values\("([-0-9.]+)} $text -> value]} {
            error "no clock tree latency in $path"
        }
        return $value
    }
    proc mean_register_arrival {sample} {
        set total 0.0
        set count 0
        set index 0
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set name [get_full_name $pin]
            if {[string match u_slice* $name] || [string match *u_icg/* $name] || [incr index] % $sample} {
                continue
            }
            set total [expr {$total + [late_arrival $name]}]
            incr count
        }
        return [expr {$total / $count}]
    }
    set tap_arrival [tcl::mathfunc::max {*}[lmap entry $taps {late_arrival [lindex $entry 3]/$clock_port}]]
    set target [expr {$tap_arrival + [slice_latency]}]
    set stages 0
    while {$stages < $balance_limit} {
        set mean [mean_register_arrival $balance_sample]
        set short [expr {$target - $mean}]
        if {$short <= $balance_tolerance} {
            break
        }
        set cell [expr {$short > $balance_step ? $balance_buffer : $pad_buffer}]
        set head [insert_buffer -buffer_cell $cell -load_pins [list [$top_root getName]/A] \
            -location [list [microns [$port_box xMin]] [expr {3.0 + $stages}]] -buffer_name clock_balance_$stages -net_name clock_balance_$stages]
        incr stages
        detailed_placement
        estimate_parasitics -placement
    }
    # where the top's own tree is the later one, the trunk is delayed ahead of its first repeater, which
    # moves all four taps alike
    set trunk_stages 0
    while {$trunk_stages < $balance_limit} {
        set tap_arrival [tcl::mathfunc::max {*}[lmap entry $taps {late_arrival [lindex $entry 3]/$clock_port}]]
        set target [expr {$tap_arrival + [slice_latency]}]
        set late [expr {[mean_register_arrival $balance_sample] - $target}]
        if {$late <= $balance_tolerance} {
            break
        }
        set cell [expr {$late > $balance_step ? $balance_buffer : $pad_buffer}]
        lassign [pin_centre [[lindex $trunk 0] findITerm A]] trunk_x trunk_y
        insert_buffer -buffer_cell $cell -load_pins [list [[lindex $trunk 0] getName]/A] \
            -location [list [expr {$trunk_x + 2.0}] [expr {$trunk_y - 2.0 - $trunk_stages}]] \
            -buffer_name clock_balance_trunk_$trunk_stages -net_name clock_balance_trunk_$trunk_stages
        incr trunk_stages
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock: top registers at %.1f ps on average against %.1f ps (taps %.1f ps and the slice's %.1f ps), %d delay stages ahead of the top's tree, %d ahead of the trunk" \
        [mean_register_arrival $balance_sample] $target $tap_arrival [slice_latency] $stages $trunk_stages]
}

# the trunk stays as built
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]] ||
        [string match clock_pad_* [$inst getName]] || [string match clock_balance_* [$inst getName]] ||
        [string match clock_top_root [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
}

foreach entry $taps {
    set slice [lindex $entry 3]
    puts [format "clock: %s clock pin at %.1f ps" $slice [late_arrival $slice/$clock_port]]
}

# slices from south to north, with their clock pins
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $slice_masters} {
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

# taps: one buffer in the channel under each slice's clock pin; an upper slice's pin faces the
# stepped channel inside its pair's bounding boxes, where the placer sets no cell, so its tap
# stands beside its partner's in the straight channel under the pair
set taps {}
set index 0
foreach inst $slices {
    set pin [$inst findITerm $clock_port]
    lassign [pin_centre $pin] x y
    set tap_y [expr {$y - $channel / 2}]
    foreach other $slices {
        set box [$other getBBox]
        if {$other ne $inst && $tap_y > [microns [$box yMin]] && $tap_y < [microns [$box yMax]]} {
            set tap_y [expr {[microns [$box yMin]] - $channel / 2}]
            set x [expr {$x + $tap_offset}]
        }
    }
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

# The top's registers stand in the strip, the two edge columns and the straight channels, kept
# apart by the slices' bands, where no cell of the top may stand. Each region gets a root of its
# own under the top's root at the centre of its loads, and the tree builder clusters each region
# by itself: one tree over all of them put its buffers in the channels, 41 levels deep, with
# 369 ps of skew (a trial of the interlocked floorplan).
set region_loads [dict create]
foreach iterm [[[$top_root findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [pin_centre $iterm] x y
    dict lappend region_loads [clock_region $x $y] [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
}
set region_nets {}
dict for {region loads} $region_loads {
    set count [llength $loads]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $loads {lindex $entry 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $loads {lindex $entry 2}]] / $count}]
    set root [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap entry $loads {lindex $entry 0}] \
        -location [list $x $y] -buffer_name clock_region_${region}_ -net_name clock_region_${region}_]
    lappend region_nets [[[$root findITerm Y] getNet] getName]
    puts [format "clock: region %s, %d loads, root at %.1f %.1f" $region $count $x $y]
}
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
    -clk_nets [concat $region_nets [list [[[$block findBTerm ahb_clk] getNet] getName]]] \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -distance_between_buffers $clock_buffer_distance

# The top's root reaches the region roots, up to 600 um away, with the largest buffers at the
# spacing the tree builder picks: at the regions' 40 um it took 19 levels to the far columns.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_trunk_buffers \
    -clk_nets [list [[[$top_root findITerm Y] getNet] getName]] -max_slew $clock_max_slew
estimate_parasitics -placement

# The taps and the top's registers are balanced after a global route of the tree stage
# (clock_trim.tcl), since placement's estimates put the top's registers 121 ps and the taps about
# 45 ps later than the extracted routes of run r05.

# the trunk stays as built
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_tap_* [$inst getName]] ||
        [string match clock_region_* [$inst getName]] || [string match clock_top_root* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
}

foreach entry $taps {
    set slice [lindex $entry 3]
    puts [format "clock: %s clock pin at %.1f ps" $slice [late_arrival $slice/$clock_port]]
}

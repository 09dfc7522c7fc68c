proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock port and its sinks
set clock_source [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set clock_bterm [$block findBTerm [get_full_name $clock_source]]
set clock_net [$clock_bterm getNet]
lassign [pin_centre $clock_bterm] port_x port_y

# band: the full-width part of the shape, which the flat west edge of the die spans
set points [lmap point [[$block getDieAreaPolygon] getPoints] {list [microns [lindex $point 0]] [microns [lindex $point 1]]}]
set west [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
set east [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
set edge_ys [lmap point $points {expr {[lindex $point 0] == $west ? [lindex $point 1] : [continue]}}]
set band_bottom [tcl::mathfunc::min {*}$edge_ys]
set band_top [tcl::mathfunc::max {*}$edge_ys]
set trunk_y [expr {($band_bottom + $band_top) / 2}]

# regions about as wide as the band is tall, a power of two of them so that the trunk is balanced
set depth [expr {max(1, round(log(($east - $west) / ($band_top - $band_bottom)) / log(2)))}]
set regions [expr {1 << $depth}]
set region_width [expr {($east - $west) / $regions}]
puts [format "clock: band %.2f to %.2f um, trunk at %.2f um, %d regions %.1f um wide" \
    $band_bottom $band_top $trunk_y $regions $region_width]

# trunk cells stand clear of the macros, on the side nearer their planned place
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - $spine_clearance}] [microns [$box yMin]] \
            [expr {[microns [$box xMax]] + $spine_clearance}] [microns [$box yMax]]]
    }
}
proc clear_spot {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set x [expr {$x - $x1 < $x2 - $x ? $x1 : $x2}]
        }
    }
    return [list $x $y]
}

proc region_of {x} {
    global west region_width regions
    return [expr {min($regions - 1, max(0, int(($x - $west) / $region_width)))}]
}

# sinks by region; the SRAMs' clock pins go apart, since they are clocked early
set region_sinks [dict create]
set region_registers [dict create]
set region_plain [dict create]
set gate_registers [dict create]
set gate_region [dict create]
set memory_sinks [dict create]
set gated_nets {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend memory_sinks [$inst getName] $iterm
        continue
    }
    set region [region_of [lindex [pin_centre $iterm] 0]]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    dict lappend region_sinks $region $pin
    if {[string match ICG* [$master getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        lappend gated_nets [$gated_net getName]
        foreach gated [$gated_net getITerms] {
            if {[[$gated getMTerm] getIoType] eq "INPUT"} {
                dict lappend region_registers $region [[$gated getInst] getName]/[[$gated getMTerm] getName]
                dict lappend gate_registers [$inst getName] [[$gated getInst] getName]/[[$gated getMTerm] getName]
            }
        }
        dict set gate_region [$inst getName] $region
    } else {
        dict lappend region_registers $region $pin
        dict lappend region_plain $region $pin
    }
}

# taps: one buffer at the middle of each region on the trunk
set spine_cells {}
set spine_nets {}
set level_nodes {}
set taps {}
for {set region 0} {$region < $regions} {incr region} {
    set location [clear_spot [expr {$west + ($region + 0.5) * $region_width}] $trunk_y]
    set tap [insert_buffer -buffer_cell $tap_buffer -load_pins [dict get $region_sinks $region] \
        -load_pins_on_diff_nets -location $location -buffer_name clock_tap_$region -net_name clock_tap_$region]
    lappend spine_cells $tap
    lappend taps $tap
    lappend level_nodes [list $tap $region [expr {$region + 1}]]
}
set tap_nets [lmap node $level_nodes {[[[lindex $node 0] findITerm Y] getNet] getName}]

# Each SRAM gets a buffer of its own, fed from the trunk above its tap, so that it is clocked
# ahead of the registers around it. Its inputs need about 50 ps of hold at every corner and
# have the setup slack for an early clock, which spares delay cells on each input.
set memory_loads [dict create]
dict for {name iterms} $memory_sinks {
    set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
    set x [expr {[tcl::mathfunc::min {*}$xs] - $memory_clock_offset}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set region [region_of [lindex $xs 0]]
    set pins [lmap iterm $iterms {string cat $name / [[$iterm getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins -load_pins_on_diff_nets \
        -location [clear_spot $x $y] -buffer_name clock_memory -net_name clock_memory]
    lappend spine_cells $buffer
    lappend spine_nets [[[$buffer findITerm Y] getNet] getName]
    dict lappend memory_loads [expr {$region >> $memory_clock_rise}] [$buffer getName]/A
    puts [format "clock: %s clocked from the trunk above region %d by %s" $name $region [$buffer getName]]
}

# trunk: each level joins the nodes below it in pairs, at the middle of their span, up to a
# root above the clock port
set trunk_nets {}
set level 0
while {[llength $level_nodes] > 1} {
    incr level
    set upper_nodes {}
    foreach {first second} $level_nodes {
        lassign $first first_cell low
        lassign $second second_cell - high
        set loads [list [$first_cell getName]/A [$second_cell getName]/A]
        set group [expr {$low >> $level}]
        if {$level == $memory_clock_rise && [dict exists $memory_loads $group]} {
            lappend loads {*}[dict get $memory_loads $group]
        }
        set x [expr {$level == $depth ? $port_x : $west + ($low + $high) / 2.0 * $region_width}]
        set name clock_trunk_${level}_$group
        set cell [insert_buffer -buffer_cell $spine_buffer -load_pins $loads -load_pins_on_diff_nets \
            -location [clear_spot $x $trunk_y] -buffer_name $name -net_name $name]
        lappend spine_cells $cell
        lappend trunk_nets [[[$cell findITerm Y] getNet] getName]
        lappend upper_nodes [list $cell $low $high]
    }
    set level_nodes $upper_nodes
}
detailed_placement

# wide, spaced trunk wires on the upper layers
create_ndr -name clock_spine -width $spine_wire_width -spacing $spine_wire_spacing
foreach name $trunk_nets {
    assign_ndr -ndr clock_spine -net $name
}
set_net_routing -layers $spine_layers [get_nets $trunk_nets]

# trees: first behind the clock gates, then each region under its tap, which then counts the
# delay behind each gate
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $gated_nets \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $tap_nets \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew
estimate_parasitics -placement

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc sample_of {pins} {
    global tap_balance_sample
    set step [expr {max(1, [llength $pins] / $tap_balance_sample)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    return $sample
}

# A gate whose registers the tree builder left early against the other registers of its region
# gets pad buffers ahead of its clock pin. The builder hung the GMP loop's round gate straight on
# its tap, and its 180 registers came 49 ps ahead of their region's others, which the paths into
# them lost as setup slack (run r08).
set plain_arrivals [dict map {region pins} $region_plain {mean_arrival [sample_of $pins]}]
set gate_pads 0
for {set round 0} {$round < $gate_balance_rounds} {incr round} {
    set padded 0
    dict for {gate pins} $gate_registers {
        set region [dict get $gate_region $gate]
        if {![dict exists $plain_arrivals $region]} {
            continue
        }
        set early [expr {[dict get $plain_arrivals $region] - [mean_arrival [sample_of $pins]]}]
        if {$early <= $tap_balance_tolerance} {
            continue
        }
        set box [[$block findInst $gate] getBBox]
        set pad [insert_buffer -buffer_cell $tap_pad_buffer -load_pins [list $gate/CLK] \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name clock_gate_pad -net_name clock_gate_pad]
        lappend spine_cells $pad
        lappend spine_nets [[[$pad findITerm Y] getNet] getName]
        puts [format "clock: %s %.1f ps early against its region, padded" $gate $early]
        incr padded
    }
    if {$padded == 0} {
        break
    }
    incr gate_pads $padded
    detailed_placement
    estimate_parasitics -placement
}
puts "clock: $gate_pads pad buffers ahead of gates"

# Taps are balanced to the latest by pad buffers in front of them, since a region's latency
# follows its deepest gated branch and the tree builder balances each tap alone.
set samples [dict map {region pins} $region_registers {sample_of $pins}]
set arrivals [dict map {region pins} $samples {mean_arrival $pins}]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set pads 0
dict for {region pins} $samples {
    set tap [lindex $taps $region]
    while {$latest - [dict get $arrivals $region] > $tap_balance_tolerance} {
        set box [$tap getBBox]
        set pad [insert_buffer -buffer_cell $tap_pad_buffer -load_pins [list [$tap getName]/A] \
            -location [clear_spot [expr {[microns [$box xMin]] - 1.0}] [microns [$box yMin]]] \
            -buffer_name clock_pad_$region -net_name clock_pad_$region]
        lappend spine_cells $pad
        lappend spine_nets [[[$pad findITerm Y] getNet] getName]
        estimate_parasitics -placement
        dict set arrivals $region [mean_arrival $pins]
        incr pads
    }
}
puts [format "clock: %d pad buffers; mean register arrival by region %s ps" $pads \
    [join [lmap region [lsort -integer [dict keys $arrivals]] {format %.0f [dict get $arrivals $region]}] " "]]

detailed_placement

# the trunk stays as built
foreach cell $spine_cells {
    $cell setPlacementStatus FIRM
    set_dont_touch [get_cells [$cell getName]]
}
set_dont_touch [get_nets [concat $trunk_nets $spine_nets]]

# Scan links are stitched again on the tree, under one leaf where they can be and between
# siblings where not, because a link across branches takes their variation as skew and needs
# hold buffers; each chain keeps its flops and ports.
source [level_file scan_order.tcl]

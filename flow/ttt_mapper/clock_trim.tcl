# Measure and trim the top's clock on the parasitics at hand: the four slice taps to the latest,
# then the top's registers to the taps plus the slice's own latency. Sourced by the top's tree
# stage after a global route, and by its ECO where the trim is on.

# A trim cell adds 18 ps at least, so a tap or the top's registers take one only where they are
# more than half of that short; the sizes of a tap's pads then bring it within the tolerance.
set trim_least 9.0
set trim_tolerance 4.0
set trim_balance_tolerance 9.0

# latest arrival at a pin at SS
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

# the cell that drives a net, or NULL where a port or nothing does
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc instance_with_prefix {prefix} {
    foreach inst [$::block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            return $inst
        }
    }
    error "no instance named $prefix..."
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the loads of the net that a cell's output drives
proc output_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $loads
}

# the trunk's cells are dont_touch, which stops insert_buffer at their pins: it is lifted for
# the insertion and put back
proc insert_clock_buffer {cell load_pins location name} {
    set cells [lsort -unique [lmap pin $load_pins {file dirname $pin}]]
    set driver [net_driver [[[$::block findInst [lindex $cells 0]] findITerm [file tail [lindex $load_pins 0]]] getNet]]
    if {$driver ne "NULL"} {
        lappend cells [$driver getName]
    }
    set held [get_cells $cells]
    unset_dont_touch $held
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location -buffer_name $name -net_name $name
    set_dont_touch $held
}

# each shape's clock latency at SS, from its routed timing view
proc slice_latency {master} {
    set handle [open [block_view $master lib]]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;[^v]*values\("([-0-9.]+)} $text -> value]} {
        error "no clock tree latency in the view of $master"
    }
    return $value
}

# a slice's clock at its registers: the tap's arrival at its pin and its shape's own latency
proc slice_arrival {slice} {
    set master [[[$::block findInst $slice] getMaster] getName]
    return [expr {[late_arrival $slice/$::clock_port] + [slice_latency $master]}]
}

proc latest_slice_arrival {} {
    return [tcl::mathfunc::max {*}[lmap slice $::slices {slice_arrival $slice}]]
}

# the top's clock region of a point: the strip, the channel above as many slices as lie wholly
# below the point, or the stretch of an edge column beside them; a column's tree over its whole
# height reached 192 to 296 ps of skew in a trial
proc clock_region {x y} {
    if {![info exists ::slice_boxes]} {
        set ::slice_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] in $::slice_masters} {
                set box [$inst getBBox]
                lappend ::slice_boxes [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    set below 0
    set side channel
    foreach box $::slice_boxes {
        lassign $box west east top
        if {$x < $west} {
            set side west
        } elseif {$x > $east} {
            set side east
        }
        if {$top <= $y} {
            incr below
        }
    }
    if {$side eq "channel" && $y < $::top_strip} {
        return strip
    }
    return $side$below
}

# Sampled register clock pins of each region, once. A region that the sampling misses, such as an
# edge column with a few dozen registers, takes all of its own.
proc region_pins {region} {
    if {![info exists ::region_samples]} {
        set ::region_samples [dict create]
        set ::region_registers [dict create]
        set index 0
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set name [get_full_name $pin]
            if {[string match u_slice* $name] || [string match *u_icg/* $name]} {
                continue
            }
            set iterm [[ord::get_db_block] findITerm $name]
            set box [$iterm getBBox]
            set place [clock_region [microns [$box xMin]] [microns [$box yMin]]]
            dict lappend ::region_registers $place $name
            if {[incr index] % $::balance_sample == 0} {
                dict lappend ::region_samples $place $name
            }
        }
    }
    if {[dict exists $::region_samples $region]} {
        return [dict get $::region_samples $region]
    }
    if {[dict exists $::region_registers $region]} {
        return [dict get $::region_registers $region]
    }
    return {}
}

proc mean_region_arrival {region} {
    set pins [region_pins $region]
    if {[llength $pins] == 0} {
        error "no sampled register in the clock region $region"
    }
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / double([llength $pins])}]
}

proc region_roots {} {
    return [lsort [lmap inst [$::block getInsts] {expr {[regexp {^clock_region_[a-z]+[0-9]*_[0-9]*$} [$inst getName]] ? [$inst getName] : [continue]}}]]
}

proc root_region {root} {
    regexp {^clock_region_([a-z]+[0-9]*)_} $root -> region
    return $region
}

proc latest_region_arrival {} {
    return [tcl::mathfunc::max {*}[lmap root [region_roots] {mean_region_arrival [root_region $root]}]]
}

proc mean_top_arrival {} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_slice* $name] || [string match *u_icg/* $name] || [incr index] % $::balance_sample} {
            continue
        }
        set total [expr {$total + [late_arrival $name]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Each trim cell is tried as each of these cells, and the one that lands nearest its goal stays:
# buffer and delay cells between about 18 and 90 ps at SS. A pad that the tree stage put in may
# only change among buffers, since the first of them drives the slice's clock pin.
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set pad_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}

# Tries each cell for a trim and keeps the one nearest the goal that does not pass it by more than
# the tolerance (sign -1 where the measure falls as delay is added), so that a shortfall too large
# for one cell is left for a second one rather than overshot.
proc fit_cell {inst cells measure goal {sign 1}} {
    set held [get_cells [$inst getName]]
    unset_dont_touch $held
    set best ""
    set best_over ""
    foreach cell $cells {
        replace_cell $inst $cell
        set value [{*}$measure]
        set over [expr {$sign * ($value - $goal)}]
        set gap [expr {abs($value - $goal)}]
        set fits [expr {$over <= $::trim_tolerance}]
        if {$best eq "" || ($fits && (!$best_fits || $gap < $best_gap)) || (!$fits && !$best_fits && $over < $best_over)} {
            set best $cell
            set best_gap $gap
            set best_over $over
            set best_fits $fits
        }
    }
    replace_cell $inst $best
    set_dont_touch $held
    return $best
}

# the pads and trims between a tap and its slice
proc tap_chain {slice} {
    set chain {}
    set inst [net_driver [[[$::block findInst $slice] findITerm $::clock_port] getNet]]
    while {![string match clock_tap_* [$inst getName]]} {
        lappend chain $inst
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return [list $inst $chain]
}

# the slices, their tap arrivals and the top's registers' mean arrival, at SS
proc report_clock_balance {stage} {
    global block slice_masters clock_port
    set ::slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $slice_masters} {
            lappend ::slices [$inst getName]
        }
    }
    set ::slices [lsort $::slices]
    set arrivals [lmap slice $::slices {late_arrival $slice/$clock_port}]
    puts [format "$stage: taps at %s ps as the parasitics stand" [join [lmap value $arrivals {format %.1f $value}] ", "]]
    puts [format "$stage: taps and shapes' latencies at %s ps" [join [lmap slice $::slices {format %.1f [slice_arrival $slice]}] ", "]]
    puts [format "$stage: top registers at %.1f ps on average" [mean_top_arrival]]
}

proc trim_clock {stage} {
    global block slices clock_port pad_limit trim_least trim_tolerance trim_cells pad_cells balance_limit trim_balance_tolerance
    # taps: a trim cell ahead of each tap that the routes leave short brings tap and shape latency
    # to the latest, then the pads' sizes take up what is left. The trim goes ahead of the tap, so
    # that the tap still drives the wire to the slice's pin: a trim cell after it gave an upper
    # slice's pin 143 ps of slew at SS (r08).
    set target [latest_slice_arrival]
    set trims [lrepeat [llength $slices] 0]
    foreach slice $slices index [lsearch -all $slices *] {
        for {set count 0} {$count < $pad_limit} {incr count} {
            set short [expr {$target - [slice_arrival $slice]}]
            if {$short <= $trim_least} {
                break
            }
            set tap [lindex [tap_chain $slice] 0]
            lassign [centre $tap] x y
            insert_clock_buffer [lindex $trim_cells 0] [list [$tap getName]/A] [list [expr {$x - 2.0 - $count}] $y] clock_trim_${index}_$count
            set trim [instance_with_prefix clock_trim_${index}_$count]
            set_dont_touch [get_cells [$trim getName]]
            set cell [fit_cell $trim $trim_cells [list slice_arrival $slice] $target]
            puts [format "$stage: %s %.1f ps short, trimmed with %s" $slice $short $cell]
            lset trims $index [expr {$count + 1}]
        }
        foreach pad [lindex [tap_chain $slice] 1] {
            if {abs([slice_arrival $slice] - $target) <= $trim_tolerance} {
                break
            }
            if {[string match clock_pad_* [$pad getName]]} {
                fit_cell $pad $pad_cells [list slice_arrival $slice] $target
            }
        }
    }
    set arrivals [lmap slice $slices {slice_arrival $slice}]
    puts [format "$stage: taps and shapes' latencies at %s ps after %s trim cells" [join [lmap value $arrivals {format %.1f $value}] ", "] [join $trims ", "]]

    # each region's registers against the taps and the shapes' own latency: delay ahead of the
    # trunk while the latest region is late, then ahead of each region's root while it is early
    set trunk_head [instance_with_prefix clock_trunk_0]
    for {set step 0} {$step < $balance_limit} {incr step} {
        set late [expr {[latest_region_arrival] - [latest_slice_arrival]}]
        if {$late <= $trim_balance_tolerance} {
            break
        }
        lassign [centre $trunk_head] x y
        insert_clock_buffer [lindex $trim_cells 0] [list [$trunk_head getName]/A] [list [expr {$x + 2.0}] [expr {$y + 1.0 + $step}]] clock_trim_trunk_$step
        set trim [instance_with_prefix clock_trim_trunk_$step]
        set_dont_touch [get_cells [$trim getName]]
        set cell [fit_cell $trim $trim_cells {apply {{} {expr {[latest_region_arrival] - [latest_slice_arrival]}}}} 0.0 -1]
        puts [format "$stage: the latest region %.1f ps late, %s ahead of the trunk" $late $cell]
    }
    foreach root [region_roots] {
        set region [root_region $root]
        set head [$::block findInst $root]
        for {set step 0} {$step < $balance_limit} {incr step} {
            set goal [latest_slice_arrival]
            set short [expr {$goal - [mean_region_arrival $region]}]
            if {$short <= $trim_balance_tolerance} {
                break
            }
            lassign [centre $head] x y
            insert_clock_buffer [lindex $trim_cells 0] [list $root/A] [list [expr {$x + 1.0 + $step}] $y] clock_trim_${region}_$step
            set trim [instance_with_prefix clock_trim_${region}_$step]
            set_dont_touch [get_cells [$trim getName]]
            set cell [fit_cell $trim $trim_cells [list mean_region_arrival $region] $goal]
            puts [format "$stage: region %s %.1f ps early, %s ahead of its root" $region $short $cell]
        }
    }
    puts [format "$stage: regions at %s ps against %.1f ps (latest tap and shape latency)" \
        [join [lmap root [region_roots] {format "%s %.1f" [root_region $root] [mean_region_arrival [root_region $root]]}] ", "] \
        [latest_slice_arrival]]
}

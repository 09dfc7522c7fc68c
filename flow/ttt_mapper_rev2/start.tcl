source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/rev2/chains.tcl

# The slices' views stay out: the netlist is only taken apart here, and the revision's shapes
# come in with the floorplan.
read_db $::env(BASE_LAYOUT)
set masters [design_masters]
read_timing_libraries [dict get $masters vts] [lmap master [dict get $masters blocks] {
    expr {$master in $hardened_blocks ? [continue] : $master}
}]
set block [ord::get_db_block]
puts "start: [llength [$block getInsts]] instances in [file tail $::env(BASE_LAYOUT)] of $base_level"

# the base's outline and every signal pin's shapes, which the revision's floorplan keeps
set die [$block getDieArea]
set handle [open $out_dir/0_start_pins.txt w]
puts $handle [list die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $handle [list pin [$bterm getName] [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    incr pins
}
close $handle
puts [format "start: %d signal pins of a die %.3f x %.3f um" $pins [microns [$die dx]] [microns [$die dy]]]

# fillers and taps, which the new rows get afresh
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "start: $removed fillers and taps removed"

# The trunk, taps, trims, trees, hold, repair and port buffers are all taken out, so that placement
# and the tree start from the logic alone. The trunk was held dont_touch, which would keep it.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
proc buffer_names {} {
    lmap inst [[ord::get_db_block] getInsts] {expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}
}
set before [llength [$block getInsts]]
remove_buffers
# the cells that the buffer removal leaves, delay cells among them, go only when named
set left [buffer_names]
if {[llength $left] > 0} {
    remove_buffers [get_cells $left]
}
# The removal refuses some buffers, each named with its first driver that is no buffer.
set kept [buffer_names]
set sources [dict create]
foreach name $kept {
    set inst [$block findInst $name]
    while {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
    }
    dict incr sources [expr {[[$inst getMaster] isBlock] ? "a slice's output" : [[$inst getMaster] getName]}]
}
puts "start: [expr {$before - [llength [$block getInsts]]}] buffers removed, [llength $kept] kept[join [lmap {source count} $sources {format ", %d after %s" $count $source}] {}]"

# every register, clock gate, SRAM and slice now hangs on a clock port's net or a clock gate's output
set clock_nets [lmap port [dict keys $scan_chain_plan] {[$block findBTerm $port] getNet}]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
}
set sinks [dict create]
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict set sinks [[$iterm getInst] getName] 1
        }
    }
}
set sequentials [llength [lmap inst [$block getInsts] {expr {[sequential $inst] ? $inst : [continue]}}]]
puts "start: [dict size $sinks] of $sequentials registers, clock gates, SRAMs and slices clocked from [join [dict keys $scan_chain_plan] { or }] or a clock gate"
if {[dict size $sinks] != $sequentials} {
    error "start: a clock sink hangs on something other than a clock port or a clock gate"
}

# The top's own chains as the base ordered them; the other scan ports pass through to the slices.
set handle [open $out_dir/0_start_chains.txt w]
dict for {domain plan} $scan_chain_plan {
    lassign $plan count first
    for {set index $first} {$index < $first + $count} {incr index} {
        set flops [scan_chain "$scan_in_port\[$index\]"]
        puts $handle [lmap inst $flops {$inst getName}]
        puts "start: chain $index of [llength $flops] flops in $domain, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    }
}
close $handle

# Each instance's pins go on lines of their own, as synthesis writes them, since the floorplan
# finds the libraries to read from the lines that open an instance.
write_verilog $out_dir/0_start.v
set handle [open $out_dir/0_start.v]
set text [read $handle]
close $handle
set handle [open $out_dir/0_start.v w]
puts -nonewline $handle [regsub -all -line {^(\s*[A-Za-z_]\w*\s+\S+\s*\()(\.)} $text "\\1\n    \\2"]
close $handle
puts "start: [llength [$block getInsts]] instances written to $out_dir/0_start.v"

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# The netlist comes with its scan flops and the base's chains, which stay as they are, so the
# chains are not stitched again after global placement.
read_stage 1_floorplan
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Each cell starts where the base's final layout has it, moved into the revision's outline: the
# two outlines have the same corners, so x and y are each mapped piecewise linearly between their
# corner coordinates. Global placement then goes on from there, so that the revision keeps the
# arrangement that closed the base instead of drawing a new one.
proc die_steps {points axis} {
    return [lsort -real -unique [lmap point $points {lindex $point $axis}]]
}
proc map_coordinate {value from to} {
    set count [llength $from]
    for {set index 1} {$index < $count} {incr index} {
        set low [lindex $from [expr {$index - 1}]]
        set high [lindex $from $index]
        if {$value <= $high || $index == $count - 1} {
            set new_low [lindex $to [expr {$index - 1}]]
            set new_high [lindex $to $index]
            return [expr {$new_low + ($value - $low) * ($new_high - $new_low) / double($high - $low)}]
        }
    }
}
if {$place_from_base} {
    set base_def [file rootname $::env(BASE_LAYOUT)].def
    set handle [open $base_def]
    set text [read $handle]
    close $handle
    if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> die_text]} {
        error "place: no DIEAREA in $base_def"
    }
    set base_points [lmap {x y} [regexp -all -inline {\-?\d+} $die_text] {list $x $y}]
    set new_points [lmap point [[$block getDieAreaPolygon] getPoints] {list [lindex $point 0] [lindex $point 1]}]
    set from_x [die_steps $base_points 0]
    set from_y [die_steps $base_points 1]
    set to_x [die_steps $new_points 0]
    set to_y [die_steps $new_points 1]
    if {[llength $from_x] != [llength $to_x] || [llength $from_y] != [llength $to_y]} {
        error "place: the base's outline ($from_x; $from_y) and the revision's ($to_x; $to_y) differ in their corners"
    }
    set seeded 0
    set unseeded 0
    foreach {- name x y} [regexp -all -inline -line {^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        $inst setLocation [expr {round([map_coordinate $x $from_x $to_x])}] [expr {round([map_coordinate $y $from_y $to_y])}]
        $inst setPlacementStatus PLACED
        incr seeded
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unseeded
        }
    }
    unset text
    puts "place: $seeded cells start at the base's places mapped into the outline, $unseeded have none"
    global_placement {*}$place_options -density $place_density -incremental
} else {
    global_placement {*}$place_options -density $place_density
}

# the hold bands only steer global placement; legalization must not see them, since row-end taps lie in them
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
stage_hook global_place
write_stage 3_global

# repair and legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins -quiet */TIELO*/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins -quiet */TIEHI*/H] 0]
detailed_placement
if {$place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap -skip_gate_cloning
    detailed_placement
}
check_layout_placement
stage_hook detailed_place
estimate_parasitics -placement
write_stage 4_place

source $flow_dir/reports.tcl
report_stage 4_place

# The base's floorplan links the design by the level's name, while the revision's design keeps
# the base's name.
rename link_design link_design_by_name
proc link_design {args} {
    link_design_by_name $::base_level
}

# the base's floorplan with the revision's slice shapes and channels
source [file join [file dirname [file dirname [file normalize [info script]]]] ttt_mapper floorplan.tcl]

# The line DSP takes its share of the base's height along the north edge, and no more.
set die [$block getDieArea]
set handle [open $out_dir/0_start_pins.txt]
set records [lmap line [split [string trim [read $handle]] "\n"] {string trim $line}]
close $handle
lassign [lindex $records 0] kind base_dbu base_x1 base_y1 base_x2 base_y2
if {$kind ne "die" || $base_dbu != $dbu} {
    error "pins: $out_dir/0_start_pins.txt opens with no die in $dbu units per um"
}
set base_height [microns [expr {$base_y2 - $base_y1}]]
set allowed [expr {(1.0 - $north_strip_share) * $base_height}]
puts [format "outline: second revision, die %.3f x %.3f um, base %.3f x %.3f um less %.0f%% of its height is %.3f um" \
    [microns [$die dx]] [microns [$die dy]] [microns [expr {$base_x2 - $base_x1}]] $base_height \
    [expr {100 * $north_strip_share}] $allowed]
if {[$die xMin] != $base_x1 || [$die yMin] != $base_y1 || [$die xMax] != $base_x2 || [microns [$die yMax]] > $allowed + 1e-6} {
    error "outline: the die keeps neither the base's west, east and south edges nor the revision's height"
}

# pins: every signal pin back on the base's shapes, which the base kept clear of the revision's
# reserved height
set shapes [dict create]
foreach record [lrange $records 1 end] {
    lassign $record kind name status layer x1 y1 x2 y2
    dict lappend shapes $name [list $status $layer $x1 $y1 $x2 $y2]
}
set tech [ord::get_db_tech]
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
        error "pins: $name has no shape in the base"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
        lassign $shape status layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        if {$x1 <= [$die xMin]} {
            set side west
        } elseif {$x2 >= [$die xMax]} {
            set side east
        } elseif {$y1 <= [$die yMin]} {
            set side south
        } else {
            error "pins: $name lies on no west, east or south edge"
        }
    }
    $bpin setPlacementStatus $status
    dict incr sides $side
    dict unset shapes $name
}
if {[dict size $shapes] > 0} {
    error "pins: the base has pins that the revision lacks: [dict keys $shapes]"
}
puts "pins: every pin at the base's coordinates, [join [lmap {side count} $sides {format "%d %s" $count $side}] {, }]"

write_stage 1_floorplan

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set partition_defs {}
if {[info exists ::env(CHECK_PARTITION_DEFS)]} {
    set partition_defs [lsearch -all -inline -not -exact [split $::env(CHECK_PARTITION_DEFS) "\n"] ""]
}
set root [file dirname [file dirname [file normalize [info script]]]]

# The flow's settings and procs make a stage folder on loading, so the layout's own folder
# stands in for it.
set ::env(LEVEL) $level
set ::env(OUT_DIR) [file dirname [file normalize $def_file]]
unset -nocomplain ::env(PNR_HOOKS)
source $root/flow/common.tcl
if {[llength $partition_defs] > 0 && [llength $hardened_blocks] == 0} {
    error "$level holds no partition, so it takes no partition layout"
}

# every threshold's cells, every SRAM of the kit, and the level's hardened blocks
proc read_views {reader views} {
    global platform root
    {*}$reader $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        {*}$reader $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    dict for {master view} $views {
        set path [file join $root [dict get $view lef]]
        if {![file exists $path]} {
            error "no view of $master: $path"
        }
        {*}$reader $path
    }
    foreach lef [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef] {
        if {![dict exists $views [file rootname [file tail $lef]]]} {
            {*}$reader $lef
        }
    }
}
read_views read_lef $block_views
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set misses 0
proc figure {name value limit ok} {
    global misses
    puts [format "check %-34s %-24s %-28s %s" $name $value $limit [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} {
        incr misses
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Geometry is in database units, and a rectangle is {x1 y1 x2 y2}. The die's corners are read
# from the DEF's text, since OpenROAD's Tcl returns a polygon's points as a pointer.
proc die_points {path} {
    set handle [open $path]
    set text ""
    while {[gets $handle line] >= 0} {
        if {[string match "DIEAREA *" $line]} {
            set text $line
            while {[string first ";" $text] < 0 && [gets $handle line] >= 0} {
                append text " " $line
            }
            break
        }
    }
    close $handle
    set points [regexp -all -inline {\-?[0-9]+} $text]
    if {[llength $points] == 4} {
        lassign $points x1 y1 x2 y2
        set points [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
    }
    if {[llength $points] < 8 || [llength $points] % 2} {
        error "$path has no DIEAREA"
    }
    set area 0
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $index}]] * [lindex $points [expr {2 * $next + 1}]] - \
            [lindex $points [expr {2 * $next}]] * [lindex $points [expr {2 * $index + 1}]]}]
    }
    if {$area >= 0} {
        return $points
    }
    set reversed {}
    foreach {x y} $points {
        set reversed [linsert $reversed 0 $x $y]
    }
    return $reversed
}

# a rectilinear polygon cut into rectangles between the heights of its corners
proc polygon_rectangles {points} {
    set edges {}
    set heights {}
    set count [expr {[llength $points] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] ax ay
        lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] bx by
        lappend heights $ay
        if {$ax == $bx} {
            lappend edges [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
        }
    }
    set heights [lsort -integer -unique $heights]
    set rectangles {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set crossings [lsort -integer [lmap edge $edges {
            lassign $edge x y1 y2
            expr {$y1 <= $low && $y2 >= $high ? $x : [continue]}
        }]]
        foreach {x1 x2} $crossings {
            lappend rectangles [list $x1 $low $x2 $high]
        }
    }
    return $rectangles
}

# rectangles that may overlap, as disjoint rectangles of the same union
proc union_rectangles {rectangles} {
    set xs {}
    set ys {}
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set result {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set start ""
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set filled 0
            foreach rectangle $rectangles {
                lassign $rectangle x1 y1 x2 y2
                if {$x1 <= $left && $x2 >= $right && $y1 <= $low && $y2 >= $high} {
                    set filled 1
                    break
                }
            }
            if {$filled && $start eq ""} {
                set start $left
            } elseif {!$filled && $start ne ""} {
                lappend result [list $start $low $left $high]
                set start ""
            }
        }
        if {$start ne ""} {
            lappend result [list $start $low [lindex $xs end] $high]
        }
    }
    return $result
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc shared_area {rectangles others} {
    set area 0.0
    foreach a $rectangles {
        foreach b $others {
            set area [expr {$area + [overlap $a $b]}]
        }
    }
    return $area
}

proc rectangles_area {rectangles} {
    set area 0.0
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    return $area
}

# gap between two sets of rectangles, the larger of its x and y parts
proc separation {rectangles others} {
    set nearest ""
    foreach a $rectangles {
        lassign $a ax1 ay1 ax2 ay2
        foreach b $others {
            lassign $b bx1 by1 bx2 by2
            set gap [expr {max(0, $bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
    }
    return $nearest
}

proc bloat {rectangles x y} {
    return [lmap rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        list [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
    }]
}

proc bounds {rectangles} {
    set x1 [tcl::mathfunc::min {*}[lmap rectangle $rectangles {lindex $rectangle 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap rectangle $rectangles {lindex $rectangle 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap rectangle $rectangles {lindex $rectangle 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap rectangle $rectangles {lindex $rectangle 3}]]
    return [list $x1 $y1 $x2 $y2]
}

# core: a rectilinear die inset by the margins, or the rows' box
proc core_rectangles {layout points margins} {
    set scale [$layout getDbUnitsPerMicron]
    if {[llength $points] > 8} {
        set microns [lmap value $points {expr {double($value) / $scale}}]
        set inset [lmap value [inset_polygon $microns $margins] {expr {round($value * $scale)}}]
        return [polygon_rectangles $inset]
    }
    set core [$layout getCoreArea]
    return [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
}

# edges of a counter-clockwise outline: side, ends, and whether both corners turn inwards
proc outline_edges {points} {
    set count [expr {[llength $points] / 2}]
    set convex {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $points [expr {2 * (($index + $count - 1) % $count)}] end] px py
        lassign [lrange $points [expr {2 * $index}] end] x y
        lassign [lrange $points [expr {2 * (($index + 1) % $count)}] end] nx ny
        lappend convex [expr {($x - $px) * ($ny - $y) - ($y - $py) * ($nx - $x) > 0}]
    }
    set edges {}
    for {set index 0} {$index < $count} {incr index} {
        set next [expr {($index + 1) % $count}]
        lassign [lrange $points [expr {2 * $index}] end] x1 y1
        lassign [lrange $points [expr {2 * $next}] end] x2 y2
        if {$y1 == $y2} {
            set side [expr {$x2 > $x1 ? "south" : "north"}]
        } else {
            set side [expr {$y2 > $y1 ? "east" : "west"}]
        }
        set recessed [expr {![lindex $convex $index] && ![lindex $convex $next]}]
        lappend edges [list $side [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] $recessed]
    }
    return $edges
}

# the edge of the outline that a pin box stands on
proc pin_edge {box edges} {
    lassign $box x1 y1 x2 y2
    foreach edge $edges {
        lassign $edge side ex1 ey1 ex2 ey2
        switch $side {
            south { set on [expr {$y1 == $ey1 && $x1 >= $ex1 && $x2 <= $ex2}] }
            north { set on [expr {$y2 == $ey1 && $x1 >= $ex1 && $x2 <= $ex2}] }
            west  { set on [expr {$x1 == $ex1 && $y1 >= $ey1 && $y2 <= $ey2}] }
            east  { set on [expr {$x2 == $ex1 && $y1 >= $ey1 && $y2 <= $ey2}] }
        }
        if {$on} {
            return $edge
        }
    }
    return {none 0 0 0 0 0}
}

# a hardened block's outline: the union of its abstract's obstructions over every layer
set master_outlines [dict create]
proc master_outline {master} {
    global master_outlines
    set name [$master getName]
    if {![dict exists $master_outlines $name]} {
        set rectangles [lmap box [$master getObstructions] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        dict set master_outlines $name [union_rectangles $rectangles]
    }
    return [dict get $master_outlines $name]
}

# rectangles of a master placed as an instance stands
proc placed_rectangles {inst rectangles} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [box_of $inst] left bottom
    set result {}
    foreach rectangle $rectangles {
        set corners {}
        foreach {x y} [concat [lrange $rectangle 0 1] [lrange $rectangle 2 3]] {
            switch [$inst getOrient] {
                R0     { lappend corners $x $y }
                MX     { lappend corners $x [expr {$height - $y}] }
                MY     { lappend corners [expr {$width - $x}] $y }
                R180   { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
                R90    { lappend corners [expr {$height - $y}] $x }
                R270   { lappend corners $y [expr {$width - $x}] }
                MXR90  { lappend corners $y $x }
                MYR90  { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
            }
        }
        lassign $corners ax ay bx by
        lappend result [list [expr {$left + min($ax, $bx)}] [expr {$bottom + min($ay, $by)}] \
            [expr {$left + max($ax, $bx)}] [expr {$bottom + max($ay, $by)}]]
    }
    return $result
}

# Channel pieces are the largest empty rectangles among the outlines, so that a piece's
# smaller side is the channel's width there, around the steps as well.
proc free_rectangles {region obstacles} {
    lassign $region rx1 ry1 rx2 ry2
    set xs [list $rx1 $rx2]
    set ys [list $ry1 $ry2]
    foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        foreach x [list $x1 $x2] {
            if {$x > $rx1 && $x < $rx2} {
                lappend xs $x
            }
        }
        foreach y [list $y1 $y2] {
            if {$y > $ry1 && $y < $ry2} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set columns [expr {[llength $xs] - 1}]
    set rows [expr {[llength $ys] - 1}]
    for {set i 0} {$i <= $columns} {incr i} {
        set sums($i,0) 0
    }
    for {set j 0} {$j <= $rows} {incr j} {
        set sums(0,$j) 0
    }
    for {set i 1} {$i <= $columns} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j <= $rows} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set taken 0
            foreach obstacle $obstacles {
                lassign $obstacle x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set taken 1
                    break
                }
            }
            set sums($i,$j) [expr {$taken + $sums([expr {$i - 1}],$j) + $sums($i,[expr {$j - 1}]) - $sums([expr {$i - 1}],[expr {$j - 1}])}]
        }
    }
    set blocked {{a b c d} {
        upvar sums sums
        expr {$sums($b,$d) - $sums($a,$d) - $sums($b,$c) + $sums($a,$c) > 0}
    }}
    set pieces {}
    for {set a 0} {$a < $columns} {incr a} {
        for {set b [expr {$a + 1}]} {$b <= $columns} {incr b} {
            for {set c 0} {$c < $rows} {incr c} {
                for {set d [expr {$c + 1}]} {$d <= $rows} {incr d} {
                    if {[apply $blocked $a $b $c $d]} {
                        break
                    }
                    if {($a == 0 || [apply $blocked [expr {$a - 1}] $a $c $d]) &&
                        ($b == $columns || [apply $blocked $b [expr {$b + 1}] $c $d]) &&
                        ($c == 0 || [apply $blocked $a $b [expr {$c - 1}] $c]) &&
                        ($d == $rows || [apply $blocked $a $b $d [expr {$d + 1}]])} {
                        lappend pieces [list [lindex $xs $a] [lindex $ys $c] [lindex $xs $b] [lindex $ys $d]]
                    }
                }
            }
        }
    }
    return $pieces
}

# utilization: cells, taps and macros over the core, flops at their scan twins' size
proc layout_stage {layout} {
    foreach net [$layout getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return final
        }
    }
    set cells 0
    set placed 0
    foreach inst [$layout getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr cells
            incr placed [$inst isPlaced]
        }
    }
    return [expr {$placed > $cells / 2 ? "placed" : "floorplan"}]
}
proc utilization {name layout points library margins limits {skipped {}} {taken 0.0}} {
    set used 0.0
    foreach inst [$layout getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master getName] in $skipped} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne "" && [$library findMaster $twin] ne "NULL"} {
            set master [$library findMaster $twin]
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set area [expr {[rectangles_area [core_rectangles $layout $points $margins]] - $taken}]
    set percent [expr {100.0 * $used / $area}]
    set stage [layout_stage $layout]
    lassign [dict get $limits $stage] low high
    figure "$name ($stage)" [format %.2f $percent] "$low to $high" [expr {$percent >= $low && $percent <= $high}]
    return $stage
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_points [die_points $def_file]
set die_rectangles [polygon_rectangles $die_points]
set edges [outline_edges $die_points]
set core_rectangles [core_rectangles $block $die_points $core_margin]

set macros {}
set blocks {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] in $hardened_blocks} {
            lappend blocks [list [$inst getName] $inst]
        }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}
set blocks [lmap entry [lsort -index 0 $blocks] {lindex $entry 1}]
set placed 0
foreach inst $cells {
    if {[$inst isPlaced]} {
        incr placed
    }
}

# blocks' own outlines as placed
set outlines [dict create]
foreach inst $blocks {
    dict set outlines $inst [placed_rectangles $inst [master_outline [$inst getMaster]]]
}

# own utilization, the slices' outlines taken off the top's core
set taken 0.0
dict for {inst rectangles} $outlines {
    set taken [expr {$taken + [shared_area $rectangles $core_rectangles]}]
}
set limits [dict create floorplan $utilization_floorplan placed $utilization_placed final $utilization_final]
set stage [utilization utilization_pct $block $die_points [ord::get_db] $core_margin $limits $hardened_blocks $taken]
figure die_um [format "%.3f x %.3f" $die_width $die_height] "" 1

# macros: orientation, pin side, inside the core
proc pins_face {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} {
            return south
        } elseif {[$pin yMax] == [$box yMax]} {
            return north
        } elseif {[$pin xMin] == [$box xMin]} {
            return west
        } elseif {[$pin xMax] == [$box xMax]} {
            return east
        }
    }
    return none
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$inst in $blocks} {
        figure "macro $name" $orient R0 [expr {$orient eq "R0"}]
        continue
    }
    if {![dict exists $macro_plan $master]} {
        figure "macro $name" $master "a planned master" 0
        continue
    }
    lassign [dict get $macro_plan $master] turned sides
    set is_turned [expr {$orient ni {R0 R180 MX MY}}]
    set face [expr {$sides eq "any" ? "any" : [pins_face $inst]}]
    figure "macro $name" "$orient, pins $face" "[expr {$turned ? "turned" : "upright"}], pins [join $sides " or "]" \
        [expr {$is_turned == $turned && ($sides eq "any" || $face in $sides)}]
    set box [box_of $inst]
    set inside [expr {[shared_area [list $box] $core_rectangles] == [rectangles_area [list $box]]}]
    figure "macro $name inside" [expr {$inside ? "yes" : "no"}] core $inside
}

# keep-outs and hold bands
set cell_boxes [lmap cell [concat $cells $taps] {box_of $cell}]
foreach inst $macros {
    if {$inst in $blocks} {
        lassign $block_halo halo_x halo_y
        set zones [dict get $outlines $inst]
    } else {
        lassign $macro_halo halo_x halo_y
        set zones [list [box_of $inst]]
    }
    set zones [bloat $zones [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
    set reach [bounds $zones]
    set inside 0
    foreach box $cell_boxes {
        if {[overlap $box $reach] > 0 && [shared_area [list $box] $zones] > 0} {
            incr inside
        }
    }
    figure "halo [$inst getName]" "$inside cells" 0 [expr {$inside == 0}]
}
set bands 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        incr bands
    }
}
set memories [expr {[llength $macros] - [llength $blocks]}]
if {$bands > 0} {
    figure hold_bands "$bands partial blockages" "one per memory" [expr {$bands == $memories}]
} else {
    foreach inst $macros {
        if {$inst in $blocks} {
            continue
        }
        set box [$inst getBBox]
        set band [expr {round($hold_band_check * $dbu)}]
        switch [pins_face $inst] {
            south { set area [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]] }
            north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] }
            west  { set area [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]] }
            east  { set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]] }
            default {
                figure "pin band [$inst getName]" "no pin edge" "at most $hold_band_limit%" 0
                continue
            }
        }
        set filled 0.0
        foreach box [lrange $cell_boxes 0 [llength $cells]-1] {
            set filled [expr {$filled + [overlap $box $area]}]
        }
        set density [expr {100.0 * $filled / [rectangles_area [list $area]]}]
        figure "pin band [$inst getName]" [format "%.0f%% used" $density] "at most $hold_band_limit%" \
            [expr {$density <= $hold_band_limit}]
    }
}

# taps: the nearest tap in a cell's row
set rows [dict create]
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend rows $y $x
}
set worst 0.0
foreach cell $cells {
    if {![$cell isPlaced]} {
        continue
    }
    lassign [$cell getLocation] x y
    set nearest 1e9
    if {[dict exists $rows $y]} {
        foreach tap_x [dict get $rows $y] {
            set nearest [expr {min($nearest, abs($x - $tap_x))}]
        }
    }
    set worst [expr {max($worst, [um $nearest])}]
}
figure tap_distance_um [expr {$placed ? [format %.1f $worst] : "cells unplaced"}] "at most $tap_limit" [expr {$worst <= $tap_limit}]

# Pins: west and east ones on the die's own west and east edges, south ones on any south edge
# but a notch's ceiling, none north. The clock stands at mid-width, clear of its edge's corners.
set sides [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [box_of $bterm]
    set edge [pin_edge $box $edges]
    lassign $edge side ex1 ey1 ex2 ey2 recessed
    if {($side eq "west" && $ex1 != [$die xMin]) || ($side eq "east" && $ex1 != [$die xMax])} {
        set side "$side, inside the die's box"
    } elseif {$side eq "south" && $recessed} {
        set side "south, under a notch"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set sides [$bterm getName] [list $side $layer {*}[lmap value $box {um $value}] [lmap value [lrange $edge 1 4] {um $value}]]
}
if {[dict size $sides] == 0} {
    error "$def_file has no signal pins"
}
proc bus_of {port} {
    regsub {\[[0-9]+\]$} $port {} base
    return $base
}
set wrong {}
set north 0
dict for {port entry} $sides {
    lassign $entry side layer
    if {$side eq "north"} {
        incr north
    }
    set planned ""
    dict for {edge buses} $pin_plan {
        if {[bus_of $port] in $buses} {
            set planned $edge
        }
    }
    if {$planned ne $side} {
        lappend wrong "$port on $side, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
}
figure pins_north $north 0 [expr {$north == 0}]
figure pins_on_planned_side "[expr {[dict size $sides] - [llength $wrong]}] of [dict size $sides]" all [expr {[llength $wrong] == 0}]
foreach line [lrange $wrong 0 9] {
    puts "  $line"
}
set heights [dict create]
dict for {port entry} $sides {
    if {[lindex $entry 0] eq "south"} {
        dict incr heights [format %.3f [lindex $entry 3]]
    }
}
dict for {height count} $heights {
    puts "  $count south pins at y $height"
}
lassign [dict get $sides $clock_port] side layer x1 y1 x2 y2 piece
lassign $piece piece_x1 piece_y1 piece_x2 piece_y2
set centre [expr {($x1 + $x2) / 2}]
set offset [expr {abs($centre - ([um [$die xMin]] + [um [$die xMax]]) / 2)}]
set clearance [expr {$side eq "south" ? min($centre - $piece_x1, $piece_x2 - $centre) : 0.0}]
figure clock_pin_offset_um [format "%.3f, %.3f from a corner" $offset $clearance] \
    [format "at most %.1f, at least %.1f" $clock_pin_tolerance $clock_pin_clearance] \
    [expr {$side eq "south" && $offset <= $clock_pin_tolerance && $clearance >= $clock_pin_clearance}]
set highest 0.0
set west_edge_bottom $die_height
foreach edge $edges {
    lassign $edge edge_side ex1 ey1
    if {$edge_side eq "west" && $ex1 == [$die xMin]} {
        set west_edge_bottom [expr {min($west_edge_bottom, [um $ey1])}]
    }
}
dict for {port entry} $sides {
    lassign $entry side layer x1 y1 x2 y2
    if {$side in {west east}} {
        set highest [expr {max($highest, $y2)}]
    }
}
set ceiling [expr $side_pin_ceiling]
figure side_pins_top_um [format %.3f $highest] [format "at most %.3f" $ceiling] [expr {$highest <= $ceiling}]

# routing layers: pins, supply pins and any signal wire no higher than the level's top layer
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high_pins 0
dict for {port entry} $sides {
    if {[[[ord::get_db_tech] findLayer [lindex $entry 1]] getRoutingLevel] > $top_level} {
        incr high_pins
    }
}
figure pins_above_top_layer $high_pins "0 above $top_routing_layer" [expr {$high_pins == 0}]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
figure signal_wires_above_top $high_wires "0 above $top_routing_layer" [expr {$high_wires == 0}]
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
figure supply_pin_layers $supply_layers $supply_pin_layer [expr {$supply_layers eq $supply_pin_layer}]

# scan: each chain from its scan_in port through SI and QN to its scan_out port
set flops {}
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        lappend flops $cell
    }
}
# nets reached from a net through buffers and inverters, which repair may have put into a chain
proc net_fanout {net} {
    set reached [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [$output getNet] ni $reached} {
                    lappend reached [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $reached
}
set chained [dict create]
set chains 0
set stitched 0
dict for {domain plan} $scan_chain_plan {
    lassign $plan count first
    for {set index $first} {$index < $first + $count} {incr index} {
        incr chains
        set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
        set length 0
        set last ""
        set ends 0
        while {$net ne "NULL"} {
            set next ""
            set ports {}
            foreach reached [net_fanout $net] {
                foreach iterm [$reached getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        set next [$iterm getInst]
                    }
                }
                foreach bterm [$reached getBTerms] {
                    lappend ports [$bterm getName]
                }
            }
            if {"$scan_out_port\[$index\]" in $ports} {
                set ends 1
            }
            if {$next eq "" || [dict exists $chained [$next getName]]} {
                break
            }
            dict set chained [$next getName] $index
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$length > 0} {
            incr stitched
        }
        set first_stage 0
        foreach {stage1 stage2} $sync_stage_names {
            if {$last ne "" && [string match "*$stage1*" [$last getName]]} {
                set first_stage 1
            }
        }
        figure "chain $index" "$length flops" "reaches $scan_out_port\[$index\]" [expr {$length == 0 || ($ends && !$first_stage)}]
    }
}
if {$stitched == 0} {
    figure scan_chains "not stitched" "stitched after global placement" 1
} else {
    figure scan_chains "$stitched of $chains" "$chains chains" [expr {$stitched == $chains}]
    figure scan_flops_chained "[dict size $chained] of [llength $flops]" "every scan flop" [expr {[dict size $chained] == [llength $flops]}]
}
if {$placed} {
    set fanout 0
    set reached 0
    foreach net [net_fanout [[$block findBTerm $scan_enable_port] getNet]] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "SE"} {
                    incr reached
                }
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    figure scan_enable_tree "$reached SE pins, fanout $fanout" "at most $scan_enable_fanout" \
        [expr {$fanout <= $scan_enable_fanout && $reached >= [llength $flops]}]
}
set plain 0
foreach cell $cells {
    if {[regexp {^DFFHQN} [[$cell getMaster] getName]]} {
        incr plain
    }
}
if {$stage eq "floorplan"} {
    figure flops_without_scan $plain "0 from the scan stage on" 1
} else {
    figure flops_without_scan $plain 0 [expr {$plain == 0}]
}

# a level over hardened blocks
if {[llength $blocks] > 0} {
    set aspect [expr {$die_width / $die_height}]
    figure die_aspect [format %.3f $aspect] [format "%.2f within %.2f" $die_aspect $aspect_tolerance] \
        [expr {abs($aspect - $die_aspect) <= $aspect_tolerance}]
    set stack [lmap entry [lsort -integer -index 0 [lmap inst $blocks {list [[$inst getBBox] yMin] $inst}]] {lindex $entry 1}]
    set names [lmap inst $stack {$inst getName}]
    figure block_order [join $names ","] "south to north by name" [expr {$names eq [lsort $names]}]

    # outlines from the abstracts
    foreach master [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]] {
        set view [[ord::get_db] findMaster $master]
        set rectangles [master_outline $view]
        set box [expr {double([$view getWidth]) * [$view getHeight]}]
        figure "abstract $master" [format "%d rectangles, %.0f um2" [llength $rectangles] [expr {[rectangles_area $rectangles] / $dbu / $dbu}]] \
            [format "within its %.0f um2 box" [expr {$box / $dbu / $dbu}]] [expr {[llength $rectangles] > 0}]
    }

    # Sign-off's macro check compares bounding boxes, which overlap within a pair by design, so
    # the slices' own outlines stand in for it. Top cells may stand inside a pair's boxes.
    set crossing {}
    set boxes_crossing {}
    foreach first $stack {
        foreach second [lrange $stack [expr {[lsearch $stack $first] + 1}] end] {
            set shared [shared_area [dict get $outlines $first] [dict get $outlines $second]]
            if {$shared > 0} {
                lappend crossing [format "%s-%s %.1f um2" [$first getName] [$second getName] [expr {$shared / $dbu / $dbu}]]
            }
            set first_box [box_of $first]
            set second_box [box_of $second]
            if {[overlap $first_box $second_box] > 0} {
                lappend boxes_crossing [format "%s-%s %.3f um" [$first getName] [$second getName] \
                    [um [expr {min([lindex $first_box 3], [lindex $second_box 3]) - max([lindex $first_box 1], [lindex $second_box 1])}]]]
            }
        }
    }
    figure slice_outlines_apart [expr {[llength $crossing] ? [join $crossing ", "] : "none overlap"}] "no overlap" [expr {[llength $crossing] == 0}]
    figure slice_boxes_overlapping [expr {[llength $boxes_crossing] ? [join $boxes_crossing ", "] : "none"}] "allowed" 1
    set outside {}
    foreach inst $stack {
        set rectangles [dict get $outlines $inst]
        if {[shared_area $rectangles $die_rectangles] < [rectangles_area $rectangles]} {
            lappend outside [$inst getName]
        }
    }
    figure slice_outlines_inside_die "[expr {[llength $stack] - [llength $outside]}] of [llength $stack]" all [expr {[llength $outside] == 0}]
    foreach name $outside {
        puts "  $name reaches outside the die"
    }
    set intruders {}
    set channel_cells 0
    set slice_boxes [lmap slice $stack {box_of $slice}]
    foreach inst [$block getInsts] {
        if {$inst in $blocks} {
            continue
        }
        set box [box_of $inst]
        set within_box 0
        foreach slice $stack slice_box $slice_boxes {
            if {[overlap $box $slice_box] == 0} {
                continue
            }
            set within_box 1
            if {[shared_area [list $box] [dict get $outlines $slice]] > 0} {
                lappend intruders "[$inst getName] in [$slice getName]"
            }
        }
        incr channel_cells $within_box
    }
    figure cells_in_slice_outlines [llength $intruders] 0 [expr {[llength $intruders] == 0}]
    foreach line [lrange $intruders 0 9] {
        puts "  $line"
    }
    figure cells_in_slice_boxes [expr {$channel_cells - [llength $intruders]}] "allowed outside the outlines" 1

    # channels between the strip and the outlines, each piece under the highest slice it touches
    set top_of_stack [tcl::mathfunc::max {*}[lmap inst $stack {lindex [box_of $inst] 3}]]
    set region [list [tcl::mathfunc::min {*}[lmap inst $stack {lindex [box_of $inst] 0}]] [expr {round($top_strip * $dbu)}] \
        [tcl::mathfunc::max {*}[lmap inst $stack {lindex [box_of $inst] 2}]] $top_of_stack]
    lassign $region region_x1 region_y1 region_x2
    set strip [list [list $region_x1 0 $region_x2 $region_y1]]
    set obstacles [concat {*}[dict values $outlines]]
    set channels [dict create]
    foreach piece [free_rectangles $region $obstacles] {
        lassign $piece x1 y1 x2 y2
        set owner 0
        foreach inst $stack {
            foreach rectangle [dict get $outlines $inst] {
                lassign $rectangle rx1 ry1 rx2 ry2
                if {(($ry1 == $y2 || $ry2 == $y1) && min($rx2, $x2) > max($rx1, $x1)) ||
                    (($rx1 == $x2 || $rx2 == $x1) && min($ry2, $y2) > max($ry1, $y1))} {
                    set owner [expr {max($owner, [lsearch $stack $inst])}]
                }
            }
        }
        dict lappend channels $owner $piece
    }
    foreach inst $stack {
        set index [lsearch $stack $inst]
        set below $strip
        foreach lower [lrange $stack 0 [expr {$index - 1}]] {
            set below [concat $below [dict get $outlines $lower]]
        }
        set nearest [um [separation [dict get $outlines $inst] $below]]
        set pieces [expr {[dict exists $channels $index] ? [dict get $channels $index] : {}}]
        set widths [lmap piece $pieces {
            lassign $piece x1 y1 x2 y2
            um [expr {min($x2 - $x1, $y2 - $y1)}]
        }]
        set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0.0}]
        set count [expr {[llength $pieces] == 1 ? "1 piece" : "[llength $pieces] pieces"}]
        figure "channel under [$inst getName]" [format "%.3f to %.3f um, %s" $nearest $widest $count] \
            "more than 0, at most $channel_limit" [expr {$nearest > 0 && [llength $pieces] > 0 && $widest <= $channel_limit}]
        foreach piece [lsort -index 1 -integer [lsort -index 0 -integer $pieces]] width $widths {
            lassign $piece x1 y1 x2 y2
            puts [format "  piece %.3f %.3f to %.3f %.3f um, %.3f wide" [um $x1] [um $y1] [um $x2] [um $y2] \
                [um [expr {min($x2 - $x1, $y2 - $y1)}]]]
        }
        set box [$inst getBBox]
        set west [um [$box xMin]]
        set east [expr {$die_width - [um [$box xMax]]}]
        figure "columns beside [$inst getName]" [format "%.3f, %.3f um" $west $east] "at least $edge_column" \
            [expr {$west >= $edge_column && $east >= $edge_column}]
    }

    # partitions' own layouts, one for each master
    if {[llength $partition_defs] > 0} {
        set partitions [dict create]
        foreach path $partition_defs {
            set handle [open $path]
            set design ""
            while {$design eq "" && [gets $handle line] >= 0} {
                regexp {^DESIGN (\S+) ;} $line -> design
            }
            close $handle
            if {$design ni $hardened_blocks} {
                figure "partition [file tail $path]" [expr {$design eq "" ? "no design" : $design}] [join $hardened_blocks " or "] 0
                continue
            }
            # a revision of the top takes its partitions' limits from the same revision's settings
            set partition_level $design
            if {[regexp {_rev2$} $level] && [file exists $root/flow/${design}_rev2/settings.tcl]} {
                set partition_level ${design}_rev2
            }
            set settings [interp create]
            $settings eval [list set flow_dir $root/flow]
            $settings eval [list set level $partition_level]
            $settings eval [list source $root/flow/$partition_level/settings.tcl]
            set database [odb::dbDatabase_create]
            read_views [list odb::read_lef $database] [$settings eval {set block_views}]
            set partition [[odb::read_def [$database getTech] $path] getBlock]
            if {[$partition getDbUnitsPerMicron] != $dbu} {
                error "$path is drawn at [$partition getDbUnitsPerMicron] units per um, the top at $dbu"
            }
            dict set partitions $design [list $partition [die_points $path] $database [$settings eval {set core_margin}] \
                [dict create floorplan [$settings eval {set utilization_floorplan}] placed [$settings eval {set utilization_placed}] \
                    final [$settings eval {set utilization_final}]]]
            interp delete $settings
        }
        foreach master [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]] {
            if {![dict exists $partitions $master]} {
                figure "partition $master" "no layout" "one for each master" 0
            }
        }
        foreach inst $stack {
            set master [[$inst getMaster] getName]
            if {![dict exists $partitions $master]} {
                continue
            }
            lassign [dict get $partitions $master] partition points database margins limits
            set drawn [polygon_rectangles $points]
            set abstract [master_outline [$inst getMaster]]
            set apart [expr {([rectangles_area $drawn] + [rectangles_area $abstract] - 2 * [shared_area $drawn $abstract]) / $dbu / $dbu}]
            figure "outline [$inst getName]" [expr {$apart == 0 ? "as the abstract" : [format "%.1f um2 off" $apart]}] \
                "the abstract's" [expr {$apart == 0}]
            utilization "utilization_pct [$inst getName]" $partition $points $database $margins $limits
        }
    }

    # the strip between the columns, now and with the second revision's strip_give_up taken off
    # its height, at most as full as the placer's target density
    set core [$block getCoreArea]
    if {$placed} {
        set strip_west [um [[[lindex $stack 0] getBBox] xMin]]
        set strip_east [um [[[lindex $stack 0] getBBox] xMax]]
        set strip_bottom [um [$core yMin]]
        set filled 0.0
        foreach inst [concat $cells $taps $macros] {
            set box [$inst getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$y < $top_strip && $x > $strip_west && $x < $strip_east} {
                set filled [expr {$filled + [um [$box getDX]] * [um [$box getDY]]}]
            }
        }
        set width [expr {$strip_east - $strip_west}]
        set now [expr {100.0 * $filled / ($width * ($top_strip - $strip_bottom))}]
        set later [expr {100.0 * $filled / ($width * ($top_strip - $strip_give_up - $strip_bottom))}]
        figure strip_utilization_pct [format "%.1f, %.1f %.0f um lower" $now $later $strip_give_up] \
            [format "at most %.0f" [expr {100 * $place_density}]] [expr {$later <= 100 * $place_density}]
    }

    # port registers in their edge column
    set column_west [um [[[lindex $stack 0] getBBox] xMin]]
    set column_east [um [[[lindex $stack 0] getBBox] xMax]]
    foreach {side patterns} [list west $west_column east $east_column] {
        set total 0
        set outside 0
        foreach cell $cells {
            if {![$cell isPlaced]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match "$pattern.*" [$cell getName]]} {
                    incr total
                    set box [$cell getBBox]
                    if {($side eq "west" && [um [$box xMax]] > $column_west) || ($side eq "east" && [um [$box xMin]] < $column_east)} {
                        incr outside
                    }
                    break
                }
            }
        }
        figure "$side column registers" "[expr {$total - $outside}] of $total inside" all [expr {$outside == 0 && ($total > 0 || !$placed)}]
    }

    # each slice's client and payload ports level with its pins; the top slice's within its lowest band
    set top_slice [lindex $stack end]
    foreach inst $stack {
        set index [lsearch $stack $inst]
        set worst 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            foreach {side prefix} $slice_port_groups {
                if {![string match "${prefix}_*" $pin]} {
                    continue
                }
                set port [string map [list ${prefix}_ ${prefix}${index}_] $pin]
                if {![dict exists $sides $port]} {
                    continue
                }
                incr count
                lassign [dict get $sides $port] port_side layer x1 y1 x2 y2
                set box [$iterm getBBox]
                set offset [expr {abs(($y1 + $y2) / 2 - [um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
                if {$inst eq $top_slice} {
                    set bottom [um [[$inst getBBox] yMin]]
                    if {($y1 + $y2) / 2 <= $bottom + $lowest_band && ($y1 + $y2) / 2 >= $bottom} {
                        set offset 0.0
                    }
                }
                set worst [expr {max($worst, $offset)}]
            }
        }
        figure "ports level with [$inst getName]" [format "%d, %.3f um off" $count $worst] "within $pin_level_tolerance" \
            [expr {$count > 0 && $worst <= $pin_level_tolerance}]
    }

    # M7 straps over each block's outline, joined to its M6 supply pins
    foreach inst $stack {
        set rectangles [dict get $outlines $inst]
        set straps 0
        set vias 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[shared_area [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] $rectangles] == 0} {
                        continue
                    }
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getBlockVia]
                        }
                        if {[[$via getBottomLayer] getName] eq "M6"} {
                            incr vias
                        }
                    } elseif {[[$shape getTechLayer] getName] eq "M7"} {
                        incr straps
                    }
                }
            }
        }
        figure "M7 over [$inst getName]" "$straps straps, $vias M6 vias" "joined" [expr {$straps > 0 && $vias > 0}]
    }
}

puts "check_floorplan $level: $misses misses"
exit [expr {$misses > 0}]

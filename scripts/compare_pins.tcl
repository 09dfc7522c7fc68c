if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/compare_pins.tcl BASE_DEF OTHER_DEF"
    exit 2
}
lassign $argv base_def other_def

# signal pins of a DEF: {name {side {layer x1 y1 x2 y2}...}} in um, the side taken from its own die
proc read_pins {path} {
    set handle [open $path]
    set dbu ""
    set die ""
    set pins [dict create]
    set inside 0
    set statement ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> dbu]} {
        } elseif {[regexp {^DIEAREA \( *(-?[0-9]+) +(-?[0-9]+) *\) \( *(-?[0-9]+) +(-?[0-9]+) *\)} $line -> x1 y1 x2 y2]} {
            set die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^PINS [0-9]+ ;} $line]} {
            set inside 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$inside} {
            append statement " " [string trim $line]
            if {[string index $statement end] eq ";"} {
                set pin [pin_shapes $statement]
                if {$pin ne ""} {
                    dict set pins {*}$pin
                }
                set statement ""
            }
        }
    }
    close $handle
    if {$dbu eq "" || $die eq "" || !$inside} {
        error "$path has no UNITS, DIEAREA or PINS"
    }
    set result [dict create]
    lassign $die die_x1 die_y1 die_x2 die_y2
    dict for {name shapes} $pins {
        set x1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
        set y1 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
        set x2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
        set y2 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
        if {$x1 <= $die_x1} {
            set side west
        } elseif {$x2 >= $die_x2} {
            set side east
        } elseif {$y1 <= $die_y1} {
            set side south
        } elseif {$y2 >= $die_y2} {
            set side north
        } else {
            set side inside
        }
        set microns [lmap shape [lsort $shapes] {
            lassign $shape layer sx1 sy1 sx2 sy2
            format "%s %.4f %.4f %.4f %.4f" $layer [expr {double($sx1) / $dbu}] [expr {double($sy1) / $dbu}] \
                [expr {double($sx2) / $dbu}] [expr {double($sy2) / $dbu}]
        }]
        dict set result $name [list $side $microns]
    }
    return [list $result [lmap value $die {expr {double($value) / $dbu}}]]
}

# the shapes of one pin statement, placed; supply pins are left out
proc pin_shapes {statement} {
    if {![regexp {^\s*- (\S+) } $statement -> name]} {
        error "unreadable pin statement: [string range $statement 0 80]"
    }
    if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
        return ""
    }
    set shapes {}
    foreach port [split [regsub -all {\+ PORT} $statement "\x01"] "\x01"] {
        if {![regexp {\+ (?:PLACED|FIXED|COVER) \( *(-?[0-9]+) +(-?[0-9]+) *\) +(\S+)} $port -> x y orient]} {
            continue
        }
        foreach {match layer lx1 ly1 lx2 ly2} [regexp -all -inline \
            {\+ LAYER (\S+)(?: +\+ \S+ \S+)? +\( *(-?[0-9]+) +(-?[0-9]+) *\) +\( *(-?[0-9]+) +(-?[0-9]+) *\)} $port] {
            set corners {}
            foreach {px py} [list $lx1 $ly1 $lx2 $ly2] {
                switch $orient {
                    N  { lappend corners [expr {$x + $px}] [expr {$y + $py}] }
                    S  { lappend corners [expr {$x - $px}] [expr {$y - $py}] }
                    W  { lappend corners [expr {$x - $py}] [expr {$y + $px}] }
                    E  { lappend corners [expr {$x + $py}] [expr {$y - $px}] }
                    FN { lappend corners [expr {$x - $px}] [expr {$y + $py}] }
                    FS { lappend corners [expr {$x + $px}] [expr {$y - $py}] }
                    FW { lappend corners [expr {$x + $py}] [expr {$y + $px}] }
                    FE { lappend corners [expr {$x - $py}] [expr {$y - $px}] }
                    default { error "pin $name has orientation $orient" }
                }
            }
            lassign $corners ax ay bx by
            lappend shapes [list $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
        }
    }
    if {[llength $shapes] == 0} {
        error "pin $name has no placed shape"
    }
    return [list $name $shapes]
}

lassign [read_pins $base_def] base base_die
lassign [read_pins $other_def] other other_die
puts [format "pins: base %s, die %.3f x %.3f um" $base_def [lindex $base_die 2] [lindex $base_die 3]]
puts [format "pins: other %s, die %.3f x %.3f um" $other_def [lindex $other_die 2] [lindex $other_die 3]]

# every west, east and south pin of either layout the same in both; no pin on the north edge or
# off the edges in either
set faults {}
set counts [dict create]
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base] [dict keys $other]]]] {
    set was [expr {[dict exists $base $name] ? [dict get $base $name] : ""}]
    set now [expr {[dict exists $other $name] ? [dict get $other $name] : ""}]
    lassign $was was_side was_shapes
    lassign $now now_side now_shapes
    foreach {which side} [list base $was_side other $now_side] {
        if {$side eq "north"} {
            lappend faults "$name: on the north edge in the $which layout"
        } elseif {$side eq "inside"} {
            lappend faults "$name: off the edges in the $which layout"
        }
    }
    set side [expr {$was_side ne "" ? $was_side : $now_side}]
    if {$side ni {west east south}} {
        continue
    }
    dict incr counts $side
    if {$was eq ""} {
        lappend faults "$name: only in the other layout, on its $now_side edge"
    } elseif {$now eq ""} {
        lappend faults "$name: only in the base layout, on its $was_side edge"
    } elseif {$was_side ne $now_side} {
        lappend faults "$name: $was_side edge, then $now_side edge"
    } elseif {$was_shapes ne $now_shapes} {
        lappend faults "$name: [join $was_shapes {, }], then [join $now_shapes {, }]"
    }
}
dict for {side count} $counts {
    puts "pins: $count on the $side edge"
}
if {[dict size $counts] == 0} {
    lappend faults "no pin on the west, east or south edge"
}
foreach fault [lrange $faults 0 49] {
    puts "  $fault"
}
if {[llength $faults] > 50} {
    puts "  and [expr {[llength $faults] - 50}] more"
}
puts "compare_pins: [llength $faults] differences"
exit [expr {[llength $faults] > 0}]

set usage "usage: tclsh scripts/break_def.tcl SOURCE TARGET move_pin PORT DX DY | mirror_pin PORT |\
 move_component NAME DX DY | orient_component NAME ORIENT | add_cells MASTER COUNT X Y |\
 swap_driver INSTANCE PIN MASTER (distances in um, orientations as DEF writes them)"
if {[llength $argv] < 4} {
    puts stderr $usage
    exit 2
}
set args [lassign $argv source target action]

# a copy of a DEF with one thing changed, for the checks' failure cases
set input [open $source]
set text [read $input]
close $input
if {![regexp -line {^UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> dbu]} {
    error "$source has no UNITS line"
}
proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# where one statement of a section begins and ends, and its text
proc find_statement {section name} {
    global text
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text]
    set head [string first "\n    - $name " $text $start]
    if {$start < 0 || $head < 0 || $head > $end} {
        error "no $name in $section"
    }
    set tail [string first ";" $text $head]
    return [list $head $tail [string range $text $head $tail]]
}

# the location of one statement in a section, moved
proc move_statement {section name dx dy} {
    global text
    lassign [find_statement $section $name] head tail statement
    if {![regexp -indices {\+ (?:PLACED|FIXED) \( *(-?[0-9]+) +(-?[0-9]+) *\)} $statement -> x_at y_at]} {
        error "$name in $section has no location"
    }
    set x [expr {[string range $statement {*}$x_at] + [dbu $dx]}]
    set y [expr {[string range $statement {*}$y_at] + [dbu $dy]}]
    set statement [string replace $statement [lindex $y_at 0] [lindex $y_at 1] $y]
    set statement [string replace $statement [lindex $x_at 0] [lindex $x_at 1] $x]
    set text [string replace $text $head $tail $statement]
    return "$name moved by $dx $dy um to [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]"
}

switch $action {
    move_pin {
        lassign $args port dx dy
        set note [move_statement PINS $port $dx $dy]
    }
    mirror_pin {
        lassign $args port
        if {![regexp -line {^DIEAREA (.*);} $text -> corners]} {
            error "$source has no DIEAREA line"
        }
        set points [regexp -all -inline {\-?[0-9]+} $corners]
        if {[llength $points] == 4} {
            lassign $points x1 y1 x2 y2
            set points [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2]
        }
        set top [tcl::mathfunc::max {*}[lmap {x y} $points {set y}]]
        set spans {}
        foreach {x1 y1} $points {x2 y2} [concat [lrange $points 2 end] [lrange $points 0 1]] {
            if {$y1 == $top && $y2 == $top} {
                lappend spans [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
            }
        }
        lassign [find_statement PINS $port] head tail statement
        if {![regexp -indices {\+ (?:PLACED|FIXED) \( *(-?[0-9]+) +(-?[0-9]+) *\) +(N) ;} $statement -> x_at y_at orient_at]} {
            error "$port is not placed upright"
        }
        # a rectilinear die's north edge may not lie above the pin, so the pin goes to the middle
        # of the highest piece of edge unless it already stands under one
        set x [string range $statement {*}$x_at]
        set under 0
        foreach span $spans {
            lassign $span low high
            set under [expr {$under || ($x > $low && $x < $high)}]
        }
        if {!$under} {
            lassign [lindex $spans 0] low high
            set x [expr {($low + $high) / 2}]
        }
        if {![regexp {\+ LAYER \S+ \( *-?[0-9]+ +(-?[0-9]+) *\) \( *-?[0-9]+ +(-?[0-9]+) *\)} $statement -> low high]} {
            error "$port has no shape"
        }
        set y [expr {$top + min($low, $high)}]
        set statement [string replace $statement {*}$orient_at S]
        set statement [string replace $statement {*}$y_at $y]
        set statement [string replace $statement {*}$x_at $x]
        set text [string replace $text $head $tail $statement]
        set note "$port mirrored onto the north edge at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    orient_component {
        lassign $args name orient
        lassign [find_statement COMPONENTS $name] head tail statement
        if {![regexp -indices {\+ (?:PLACED|FIXED) \( *-?[0-9]+ +-?[0-9]+ *\) +(F?[NSEW]) ;} $statement -> orient_at]} {
            error "$name in COMPONENTS has no orientation"
        }
        set statement [string replace $statement {*}$orient_at $orient]
        set text [string replace $text $head $tail $statement]
        set note "$name set to orientation $orient"
    }
    move_component {
        lassign $args name dx dy
        set note [move_statement COMPONENTS $name $dx $dy]
    }
    add_cells {
        lassign $args master count x y
        if {![regexp -line {^COMPONENTS ([0-9]+) ;} $text line total]} {
            error "$source has no COMPONENTS section"
        }
        set added ""
        for {set index 0} {$index < $count} {incr index} {
            append added "    - extra_$index $master + PLACED ( [dbu $x] [dbu $y] ) N ;\n"
        }
        set end [string first "END COMPONENTS" $text]
        set text "[string range $text 0 $end-1]$added[string range $text $end end]"
        regsub -line {^COMPONENTS [0-9]+ ;} $text "COMPONENTS [expr {$total + $count}] ;" text
        set note "$count cells of $master added at $x $y um"
    }
    swap_driver {
        lassign $args instance pin master
        set start [string first "\nNETS " $text]
        set at [string first "( $instance $pin )" $text $start]
        if {$start < 0 || $at < 0} {
            error "no net reaches $instance $pin"
        }
        set head [string last "\n    - " $text $at]
        set statement [string range $text $head [string first ";" $text $head]]
        if {![regexp {\( (\S+) Y \)} $statement -> driver]} {
            error "no driver with pin Y on the net of $instance $pin"
        }
        set component [string first "\n    - $driver " $text [string first "\nCOMPONENTS " $text]]
        if {$component < 0 || $component > $start} {
            error "no component $driver"
        }
        set first [expr {$component + [string length "\n    - $driver "]}]
        set last [expr {[string first " " $text $first] - 1}]
        set text [string replace $text $first $last $master]
        set note "$driver, which drives $instance $pin, swapped to $master"
    }
    default {
        puts stderr $usage
        exit 2
    }
}

set output [open $target w]
puts -nonewline $output $text
close $output
puts "break_def: $note in $target"

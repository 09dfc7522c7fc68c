source [file join [file dirname [file normalize [info script]]] common.tcl]
source [level_file closing.tcl]

# views are written with the clock port undriven, so that no driver is counted into the arcs
# one corner a session, since a session with several corners gives every view the slow arcs
# A rectilinear block is blocked over its own outline only, not its bounding box, so that the
# top can use the channel and its neighbour's tooth inside the box. The outline is cut into
# rectangles between the heights of its corners.
proc outline_rectangles {} {
    set block [ord::get_db_block]
    set points [[$block getDieAreaPolygon] getPoints]
    set edges {}
    set heights {}
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] ax ay
        lassign [lindex $points [expr {($index + 1) % $count}]] bx by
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

# The block is obstructed on its own layers only: clock rules name every layer, and the writer
# took them for layers in use, which closed the top's M7 over the slice. The supply mesh below
# the supply pins' layer stays obstructed, since the top's M8 straps are neither pin nor
# routing layer.
proc rectilinear_obstructions {path} {
    global top_routing_layer supply_pin_layer
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set highest [expr {max([[$tech findLayer $top_routing_layer] getNumber], [[$tech findLayer $supply_pin_layer] getNumber] - 2)}]
    set highest_name [lindex [lmap layer [$tech getLayers] {expr {[$layer getNumber] == $highest ? [$layer getName] : [continue]}}] 0]
    set rectangles [outline_rectangles]
    set die [$block getDieArea]
    set whole [format "RECT  0 0 %s %s ;" [microns [$die getDX]] [microns [$die getDY]]]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set lines {}
    set above 0
    set obstructions 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "OBS"} {
            set obstructions 1
        } elseif {$obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
            set layer [$tech findLayer $name]
            set above [expr {$layer ne "NULL" && [$layer getNumber] > $highest}]
        } elseif {$obstructions && [string trim $line] eq "END"} {
            set obstructions 0
            set above 0
        }
        if {$above} {
            continue
        }
        if {[string trim $line] eq $whole && [llength $rectangles] > 1} {
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            foreach rectangle $rectangles {
                lassign $rectangle x1 y1 x2 y2
                lappend lines [format "%sRECT  %s %s %s %s ;" $indent [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
            }
        } else {
            lappend lines $line
        }
    }
    set handle [open $path w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    puts "abstract: obstructions up to $highest_name over the outline in [llength $rectangles] rectangles"
}

set ::writing_views 1
if {[info exists ::env(PNR_VIEW_HOOKS)] && [file exists $::env(PNR_VIEW_HOOKS)]} {
    source $::env(PNR_VIEW_HOOKS)
}
read_stage $abstract_stage 1
stage_hook views
read_spef $out_dir/$abstract_stage.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    rectilinear_obstructions $out_dir/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $out_dir/${level}_$corner.lib
puts "abstract: $out_dir/${level}_$corner.lib from $abstract_stage"

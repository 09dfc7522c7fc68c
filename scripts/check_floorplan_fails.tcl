lassign $argv level source
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $root/flow
source $flow_dir/$level/settings.tcl

# the placed layout's components: name, master, location in database units and orientation
set handle [open $source]
set text [read $handle]
close $handle
if {![regexp -line {^UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> dbu]} {
    error "$source has no UNITS line"
}
set components {}
foreach {match name master x y orient} [regexp -all -inline -line \
    {^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (F?[NSEW]) ;$} $text] {
    lappend components [list $name $master $x $y $orient]
}
if {[llength $components] == 0} {
    error "$source has no placed components"
}

# Each case prints its name, the pattern of the check's line that must miss, and the change
# that break_def makes. The first south port after the clock goes onto the north edge.
puts [join [list pin_north {^check pins_north } mirror_pin [lindex [dict get $pin_plan south] 1]] "\t"]

# the first SRAM turned by 90 degrees
set sram ""
foreach component $components {
    lassign $component name master
    if {[dict exists $macro_plan $master] && $master ni $hardened_blocks} {
        set sram $name
        break
    }
}
if {$sram eq ""} {
    error "$source has no SRAM"
}
puts [join [list sram_turned "^check macro [string map {. \\.} $sram] +R90," orient_component $sram W] "\t"]

if {[llength $hardened_blocks] == 0} {
    exit 0
}

# The first standard cell moved into the middle of the first rectangle of the southernmost
# block's outline, as its abstract draws it, and the block's partner moved down into it.
set blocks [lsort -integer -index 3 [lmap component $components {
    expr {[lindex $component 1] in $hardened_blocks ? $component : [continue]}
}]]
lassign [lindex $blocks 0] block_name block_master block_x block_y block_orient
if {$block_orient ne "N"} {
    error "$block_name is not placed unturned"
}
set handle [open [file join $root [dict get $block_views $block_master lef]]]
set lef [read $handle]
close $handle
set start [string first "MACRO $block_master\n" $lef]
set obstructions [string first "\n  OBS" $lef $start]
if {$start < 0 || $obstructions < 0 || ![regexp -start $obstructions {RECT +(\S+) +(\S+) +(\S+) +(\S+) *;} $lef -> x1 y1 x2 y2]} {
    error "the abstract of $block_master has no obstruction"
}
set target_x [expr {$block_x / double($dbu) + ($x1 + $x2) / 2.0}]
set target_y [expr {$block_y / double($dbu) + ($y1 + $y2) / 2.0}]
set cell ""
foreach component $components {
    lassign $component name master x y
    if {[regexp {_ASAP7_75t_[A-Z]+$} $master] && ![string match TAPCELL* $master] && [regexp {^[A-Za-z0-9_.]+$} $name]} {
        set cell $name
        break
    }
}
if {$cell eq ""} {
    error "$source has no placed standard cell"
}
set dx [format %.3f [expr {$target_x - $x / double($dbu)}]]
set dy [format %.3f [expr {$target_y - $y / double($dbu)}]]
puts [join [list cell_in_outline {^check cells_in_slice_outlines } move_component $cell $dx $dy] "\t"]
set partner [lindex [lindex $blocks 1] 0]
puts [join [list pair_overlap {^check slice_outlines_apart } move_component $partner 0 [expr {-($channel + 2.0)}]] "\t"]

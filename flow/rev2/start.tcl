source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/rev2/chains.tcl

read_db $::env(BASE_LAYOUT)
set masters [design_masters]
read_timing_libraries [dict get $masters vts] [dict get $masters blocks]
set block [ord::get_db_block]
puts "start: [llength [$block getInsts]] instances in [file tail $::env(BASE_LAYOUT)] of $base_level"

# fillers and taps, which the new rows get afresh
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "start: $removed fillers and taps removed"

# The base's spine, tree, hold and repair buffers are all taken out, so that placement and the
# tree start from the logic alone. The spine was held dont_touch, which would keep it.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set before [llength [$block getInsts]]
remove_buffers
# the spine's cells, set in place by hand, go only when named
set spine [lmap inst [$block getInsts] {expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
if {[llength $spine] > 0} {
    remove_buffers [get_cells $spine]
}
puts "start: [expr {$before - [llength [$block getInsts]]}] buffers removed, [llength $spine] of them in the spine"

# every register, clock gate and SRAM now hangs on the clock port's net or a clock gate's output
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks [dict create]
foreach net [concat [list $clock_net] [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] ? [[$inst findITerm GCLK] getNet] : [continue]}}]] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict set sinks [[$iterm getInst] getName] 1
        }
    }
}
set sequentials [llength [lmap inst [$block getInsts] {expr {[sequential $inst] ? $inst : [continue]}}]]
puts "start: [dict size $sinks] of $sequentials registers, clock gates and SRAMs clocked from the port or a clock gate"
if {[dict size $sinks] != $sequentials} {
    error "start: a clock sink hangs on something other than the clock port or a clock gate"
}

# the chains as the base ordered them after its tree
write_chains $out_dir/0_start_chains.txt
set handle [open $out_dir/0_start_chains.txt]
set index 0
foreach line [split [string trim [read $handle]] "\n"] {
    puts "start: chain $index of [llength $line] flops, from [lindex $line 0] to [lindex $line end]"
    incr index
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

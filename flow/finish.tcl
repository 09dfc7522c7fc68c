source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

read_stage_corners 6_eco 1
set block [ord::get_db_block]

# logic that drives nothing: the buffered tie-offs of the scan outputs, which the chains replaced
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength $drivers] != 1} {
            continue
        }
        set inst [lindex $drivers 0]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" ||
            ![regexp {^(BUF|TIE|INV|HB)} [$master getName]]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
    }
}
puts "6_final: $removed cells that drove nothing removed"

# fillers in the gaps of the rows; decaps stay out, since cells added after routing can break
# spacing to the wires
filler_placement $filler_cells
global_connect
check_layout_placement
stage_hook finish
write_stage 6_final
write_verilog -remove_cells $filler_cells $out_dir/6_final.v

# extracted parasitics of the final layout, which the views and the flat timing read; extraction
# comes after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# the last report reads the SPEF at each corner, since plain extraction leaves the timer without wires
foreach corner_name $repair_corners {
    read_spef -corner $corner_name $out_dir/6_final.spef
}
report_corners 6_final
report_clock_skew -digits 1

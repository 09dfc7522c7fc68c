source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

# The netlist comes with its scan flops and the base's chains, which stay as they are, so the
# chains are not stitched again after global placement.
read_stage 1_floorplan
set_dont_use $dont_use_cells
set block [ord::get_db_block]
global_placement {*}$place_options -density $place_density

# the hold bands only steer global placement; legalization must not see them, since row-end taps lie in them
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
stage_hook global_place
write_stage 3_global

# Regions hold their units through global placement only, as in the base. The members of a held
# region are legalized where global placement left them and stay there.
set held {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[$region getName] in $held_regions} {
                lappend held $inst
            }
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    puts "place: region [$region getName] removed after global placement"
    odb::dbRegion_destroy $region
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $held] cells of the held regions legalized and held"

# repair and legalize; setup repair copies no gates, so that the netlist's logic stays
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

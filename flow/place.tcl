source [file join [file dirname [file normalize [info script]]] common.tcl]

read_stage 2_scan
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global placement timed at the slow corner, then the chains by location
global_placement {*}$place_options -density $place_density
source $flow_dir/scan_stitch.tcl

# the hold bands only steer global placement; legalization must not see them, since row-end taps lie in them
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
stage_hook global_place
write_stage 3_global

# Regions hold their units through global placement only. The placer closes a region to every
# cell outside its group, so the repair and clock buffers of the units inside would stand outside
# it, in the channels (run r07). The members of a held region are legalized where global placement
# left them and stay there.
set held {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[info exists held_regions] && [$region getName] in $held_regions} {
                lappend held $inst
            }
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    puts "place: region [$region getName] removed after global placement"
    odb::dbRegion_destroy $region
}
if {[llength $held] > 0} {
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus FIRM
    }
    puts "place: [llength $held] cells of the held regions legalized and held"
}

# repair and legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins -quiet */TIELO*/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins -quiet */TIEHI*/H] 0]
detailed_placement
if {$place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
}
check_layout_placement
stage_hook detailed_place
estimate_parasitics -placement
write_stage 4_place

source $flow_dir/reports.tcl
report_stage 4_place

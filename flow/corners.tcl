# repairs after the clock tree see the slow and the fast corner at once
set repair_corners {SS FF}

# a hardened block has a timing view for each corner; an SRAM has one typical view, which both
# corners read
proc corner_view {master view_corner} {
    set path [block_view $master lib]
    if {[regsub {_SS\.lib$} $path _$view_corner.lib path_corner]} {
        return $path_corner
    }
    return $path
}

proc read_stage_corners {name tree} {
    global out_dir platform vt_long liberty_groups repair_corners
    read_db $out_dir/$name.odb
    set masters [design_masters]
    define_corners {*}$repair_corners
    foreach corner_name $repair_corners {
        foreach vt [dict get $masters vts] {
            set long [dict get $vt_long $vt]
            foreach group $liberty_groups {
                foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${long}_${corner_name}_nldm_*.lib*] {
                    read_liberty -corner $corner_name $file
                }
            }
        }
        foreach master [dict get $masters blocks] {
            read_liberty -corner $corner_name [corner_view $master $corner_name]
        }
    }
    set ::clock_tree_built $tree
    read_sdc $::env(SDC)
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    stage_hook after_read
}

# hold repair on the scan shift paths, which the functional constraints leave untimed by
# holding scan_en at 0
proc repair_shift_hold {margin} {
    global scan_enable_port
    set_case_analysis 1 [get_ports $scan_enable_port]
    if {[llength [get_ports -quiet scan_mode]] > 0} {
        set_case_analysis 1 [get_ports scan_mode]
    }
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports $scan_enable_port]
    if {[llength [get_ports -quiet scan_mode]] > 0} {
        set_case_analysis 0 [get_ports scan_mode]
    }
}

proc report_corners {stage} {
    foreach corner_name $::repair_corners {
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner_name \
            [worst_slack -corner $corner_name -max] [total_negative_slack -corner $corner_name -max] \
            [worst_slack -corner $corner_name -min] [total_negative_slack -corner $corner_name -min]]
    }
}

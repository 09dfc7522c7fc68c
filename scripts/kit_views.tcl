set kit $::env(FLOW_HOME)/platforms/asap7
set kit_vt_names {L LVT R RVT SL SLVT}

# thresholds of the kit's cells that a netlist or DEF names
proc kit_thresholds {path} {
    set handle [open $path]
    set vts {}
    while {[gets $handle line] >= 0} {
        if {[regexp {_ASAP7_75t_([A-Z]+)\M} $line -> vt]} {
            dict set vts $vt 1
        }
    }
    close $handle
    return [lsort [dict keys $vts]]
}

# Liberty of the kit's cells at one corner, the first release of a group where the kit holds two
proc read_kit_liberty {vts corner} {
    global kit kit_vt_names
    foreach vt $vts {
        if {![dict exists $kit_vt_names $vt]} {
            error "no threshold $vt in the kit"
        }
        set name [dict get $kit_vt_names $vt]
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib*]]
            if {[llength $files] == 0} {
                error "no $group $name library at corner $corner"
            }
            read_liberty [lindex $files 0]
        }
    }
}

# an SRAM's Liberty, which is typical only and serves every corner
proc macro_liberty {master} {
    global kit
    set path $kit/lib/NLDM/$master.lib
    if {![file exists $path]} {
        error "no Liberty for $master"
    }
    return $path
}

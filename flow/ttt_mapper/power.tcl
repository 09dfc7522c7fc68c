add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps for the top's own rows, M7 over everything, M8 and M9 mesh with the pins
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# slices: the M7 straps join their M6 supply pins
define_pdn_grid -name slices -macro -cells $slice_masters -halo $block_halo -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# The loop filter's SRAMs stand upright with their pins facing east. Dense M5 straps over each one
# join its M4 stripes to the strip's M6 straps, and stop short of the pin edge, so that the pins and
# the hold band beside them keep their access.
lassign $macro_strap_m5 width spacing pitch offset
foreach master_name $lpf_macros {
    set macro_width [expr {[[[ord::get_db] findMaster $master_name] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set straps [expr {int(($macro_width - $macro_pin_clearance - $offset - 2 * $width - $spacing) / $pitch) + 1}]
    define_pdn_grid -name upright_$master_name -macro -cells $master_name -orient {R0 R180 MX MY} \
        -halo $macro_grid_halo -voltage_domains CORE
    add_pdn_stripe -grid upright_$master_name -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset \
        -number_of_straps $straps
    add_pdn_connect -grid upright_$master_name -layers {M4 M5}
    add_pdn_connect -grid upright_$master_name -layers {M5 M6}
}

pdngen

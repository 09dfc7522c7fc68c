add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M6 straps are the slice's supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid slice -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer M2 -width $rail_width -followpins
lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid slice -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_m6 width spacing pitch offset
add_pdn_stripe -grid slice -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# upright SRAMs: the core's M5 straps cross their M4 stripes
define_pdn_grid -name upright -macro -cells [list $ebuf_master $xbuf_master] -orient {R0 R180 MX MY} \
    -halo $macro_grid_halo -voltage_domains CORE
add_pdn_connect -grid upright -layers {M4 M5}

pdngen

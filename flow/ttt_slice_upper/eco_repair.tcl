# setup kept in hand on the shape's own paths, as its timing views read them: 10 ps of the
# top's period, and 4 ps for the wires that the repair changes
set eco_setup_margin 14

# routed wires, extracted at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_eco_routed.spef
foreach corner_name $repair_corners {
    read_spef -corner $corner_name $out_dir/6_eco_routed.spef
}
report_corners 6_eco_routed

# The top checks this shape by the minimum period of its slow view, which is timed without the
# allowance for crosstalk that the steps' hooks add. With that allowance the shape misses by about
# 100 ps where the view and sign-off read a few ps, so the repair is timed as the views are, and
# the allowance is taken up again after it.
if {[info exists ::env(PNR_VIEW_HOOKS)] && [file exists $::env(PNR_VIEW_HOOKS)]} {
    source $::env(PNR_VIEW_HOOKS)
}
stage_hook views
report_clock_min_period
repair_timing -setup -setup_margin $eco_setup_margin
report_clock_min_period
stage_hook after_read
report_corners 6_eco_repaired

# Hooks of the layout flow for laypnr. The flow calls hook_NAME at each stage when this file
# defines it, and runs without it on any tool that takes OpenROAD's commands.

# Steps, repairs and reports aim at what the sign-off timer will read: crosstalk, the data
# factor that clock gates bring, and port clocks that follow the tree. The placed slice read
# 240 ps more slack without it.
# A partition's timing views are written as the sign-off timer reads the partition, without that
# allowance: with it, the upper shape's view gave a minimum period of 826 ps, which sign-off checks
# at the top's clock pins, where sign-off read the shape itself at +10 ps of setup (r07, r08).
proc hook_after_read {} {
    if {[info exists ::writing_views] && $::writing_views} {
        return
    }
    set_signoff_aim
}

# where the late paths lose their time: logic, wire or skew, register by register
proc hook_report_4_place {} {
    report_failing_paths -format tsv -max_count 100 -file $::out_dir/4_place_failing.tsv
}

# after the detailed route: repair on extracted wires, routing each round again, then mend the
# markers that remain
proc hook_routed {} {
    repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
    puts "route: [finish_route] markers left after the repair"
}

# the router's check of a routed database, with no routing
proc hook_route_check {} {
    detailed_route -check_only -output_drc $::out_dir/6_route_check_drc.rpt
}

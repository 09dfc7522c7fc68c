# Hooks of the second revision's layout flow for laypnr: the base's, with the netlist kept apart
# from buffering and sizing, which the revision's equivalence and frozen logic checks hold it to.
source [file join [file dirname [file normalize [info script]]] pnr_hooks.tcl]

# stored in the design, so that no later step swaps pins or rebuilds logic
rename hook_after_read base_hook_after_read
proc hook_after_read {} {
    base_hook_after_read
    set_opt_config -keep_logic 1
}

# repair on extracted wires copies no gates either
proc hook_routed {} {
    repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] -repair_args {-skip_gate_cloning -skip_pin_swap}
    puts "route: [finish_route] markers left after the repair"
}

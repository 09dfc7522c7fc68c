lassign $argv top out
set sources [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The LVT cells come first and set the units. Their SLVT twins are offered for the paths
# that LVT cannot close, and the SRAMs' typical views come last.
foreach library $::env(CELL_LIBS) {
    read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach view $::env(VIEW_LEFS) {
    read_lef $view
}

# cell choice
# Weak cells are barred as in the platform. Every flip-flop needs a scan twin for the scan
# swap after the floorplan, so DFFHQx4 and the negative-edge flops go, as do latches and
# the scan flops themselves. DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx* DHLx* DLLx* SDFH* SDFL*}

# registers
# Every register of the RTL keeps its name and polarity, also where constant or equal to
# another, so that the equivalence check and the scan chains find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# A level above a partition keeps the partition as a black box.
set boxes {}
foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -fields {fanout cap slew} > $out/paths.txt
report_self_check > $out/self_check.txt

# threshold share
set cells 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
set summary [open $out/vt.txt w]
puts $summary "kit_cells $cells"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary

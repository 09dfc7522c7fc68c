source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/corners.tcl
source [level_file closing.tcl]

# changes to the routed database that the sign-off run called for
read_stage_corners 6_route 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# a level's own repair on the routed wires, where it has one
set repair_script [level_file eco_repair.tcl]
if {[file exists $repair_script]} {
    source $repair_script
}

# a buffer on each input port whose net meets logic or a flip-flop's data pin directly, so that
# every input sees one known load
set buffered 0
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set meets_logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" ||
            [regexp {^(BUF|HB)} [$master getName]]} {
            continue
        }
        set meets_logic 1
    }
    if {!$meets_logic} {
        continue
    }
    set box [$bterm getBBox]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer_$name -net_name port_buffer_$name
    puts "eco: buffer on input [$bterm getName]"
    incr buffered
}
puts "eco: $buffered input ports buffered"
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
stage_hook eco
write_stage 6_eco

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/$level/closing.tcl

# views are written with the clock port undriven, so that no driver is counted into the arcs
# one corner a session, since a session with several corners gives every view the slow arcs
set ::writing_views 1
read_stage $abstract_stage 1
read_spef $out_dir/$abstract_stage.spef
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $out_dir/${level}_$corner.lib
puts "abstract: $out_dir/${level}_$corner.lib from $abstract_stage"

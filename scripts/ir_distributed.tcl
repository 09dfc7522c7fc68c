foreach name {IR_ODB IR_POWER IR_SLICE_MW IR_MACRO_MW IR_FEEDS IR_NET IR_VOLTS IR_LIMIT_PCT IR_SLICE_MODEL IR_LOAD_PITCH IR_OUT} {
    if {![info exists ::env($name)]} {
        puts "ir_distributed: $name is not set"
        exit 1
    }
}
set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set model $::env(IR_SLICE_MODEL)
if {$model ni {pins point}} {
    puts "ir_distributed: IR_SLICE_MODEL must be pins or point"
    exit 1
}
file mkdir $::env(IR_OUT)

# the load cell: a small master with one supply pin on M6, read as a LEF so that the timer's
# network knows it
set load_lef $::env(IR_OUT)/ir_load_$net_name.lef
set handle [open $load_lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO ir_load_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;\n  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}] ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $net_name\nEND ir_load_$net_name\nEND LIBRARY"
close $handle

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "ir_distributed: no net $net_name"
    exit 1
}

# Resistances are the kit's per-micron values from the platform's RC settings times each layer's
# minimum width, and per cut for the vias. The kit gives none for M8 and M9, which take M7's.
set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $handle]
close $handle
set set_layers 0
foreach line [split $rc_text "\n"] {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.Ee+-]+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
        incr set_layers
    } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
        incr set_layers
    }
}
if {$set_layers < 14} {
    puts "ir_distributed: only $set_layers layer resistances found in setRC.tcl"
    exit 1
}
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $m7
}

# instance powers of the sign-off run
set powers [dict create]
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    puts "ir_distributed: unexpected header in $::env(IR_POWER): $header"
    exit 1
}
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    dict set powers [lindex $fields 0] [lindex $fields end]
}
close $handle
set macro_mw [dict create]
foreach entry $::env(IR_MACRO_MW) {
    lassign [split $entry =] master value
    dict set macro_mw $master $value
}

# each slice master's power from its own sign-off run, which the top's file leaves out
set slice_mw [dict create]
foreach entry $::env(IR_SLICE_MW) {
    lassign [split $entry =] master value
    if {![string is double -strict $value]} {
        puts "ir_distributed: no power for $master in IR_SLICE_MW ($entry)"
        exit 1
    }
    dict set slice_mw $master $value
}

# Every block instance must be an SRAM with an estimate or a slice with its own run's power, or
# its current would be left out of the solve.
set blocks {}
set found [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    lappend blocks [string map {\\ {}} [$inst getName]]
    if {[dict exists $slice_mw $master_name]} {
        dict lappend found $master_name [$inst getName]
    } elseif {![dict exists $macro_mw $master_name]} {
        puts "ir_distributed: [$inst getName] of $master_name has no power of its own run and no estimate"
        exit 1
    }
}
dict for {master_name value} $slice_mw {
    if {![dict exists $found $master_name]} {
        puts "ir_distributed: no instance of $master_name in $::env(IR_ODB)"
        exit 1
    }
}

set total 0.0
set slice_power 0.0
set slices {}
foreach inst [$block getInsts] {
    # the database escapes brackets and dollar signs in names; the power file does not
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $powers $plain]} {
        if {[dict exists $slice_mw $master_name]} {
            puts "ir_distributed: $plain is missing from $::env(IR_POWER)"
            exit 1
        }
        continue
    }
    set watts [dict get $powers $plain]
    if {[dict exists $slice_mw $master_name]} {
        set watts [expr {$watts + [dict get $slice_mw $master_name] / 1000.0}]
    } elseif {[dict exists $macro_mw $master_name]} {
        set watts [expr {$watts + [dict get $macro_mw $master_name] / 1000.0}]
    }
    set total [expr {$total + $watts}]
    if {[dict exists $slice_mw $master_name]} {
        lappend slices [list $inst $watts]
        set slice_power [expr {$slice_power + $watts}]
        puts [format "ir_distributed %s: %s of %s draws %.2f mW" $net_name $plain $master_name [expr {$watts * 1000}]]
        if {$model eq "pins"} {
            continue
        }
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst $name -power $watts
    }
}
if {[llength $slices] == 0} {
    puts "ir_distributed: no slice in $::env(IR_ODB)"
    exit 1
}
puts [format "ir_distributed %s: %.1f mW in all, %.1f mW in %d slices, drawn %s" $net_name \
    [expr {$total * 1000}] [expr {$slice_power * 1000}] [llength $slices] \
    [expr {$model eq "pins" ? "along their M6 pins" : "at the slice instances"}]]

# load cells along each slice's pins of this net
if {$model eq "pins"} {
    read_lef -library $load_lef
    set load_master [[ord::get_db] findMaster ir_load_$net_name]
    if {$load_master eq "NULL"} {
        puts "ir_distributed: the load cell was not read"
        exit 1
    }
    set pitch [expr {round($::env(IR_LOAD_PITCH) * $dbu)}]
    set side [expr {$dbu / 10}]
    set loads 0
    foreach entry $slices {
        lassign $entry inst watts

        # The pin's M6 shapes, as placed, are merged where they overlap along one strap. A
        # rectilinear slice has short straps in its tooth and none over its notch, so the loads go
        # only where the pin has metal.
        set pieces [dict create]
        foreach shape [[$inst findITerm $net_name] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "M6"} {
                continue
            }
            if {[$rect dx] >= [$rect dy]} {
                dict lappend pieces [list x [$rect yMin] [$rect yMax]] [list [$rect xMin] [$rect xMax]]
            } else {
                dict lappend pieces [list y [$rect xMin] [$rect xMax]] [list [$rect yMin] [$rect yMax]]
            }
        }
        set strips {}
        dict for {key spans} $pieces {
            set merged {}
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span low high
                if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
                } else {
                    lappend merged [list $low $high]
                }
            }
            foreach span $merged {
                lappend strips [concat $key $span]
            }
        }

        # one load every pitch along each strip, or one in the middle of a strip shorter than that,
        # each taking the power of the length it stands for
        set spots {}
        set length 0
        foreach strip $strips {
            lassign $strip along edge_low edge_high low high
            set middle [expr {($edge_low + $edge_high) / 2 - $side / 2}]
            set places {}
            for {set at [expr {$low + $pitch / 2}]} {$at + $side <= $high} {incr at $pitch} {
                lappend places $at
            }
            if {[llength $places] == 0} {
                lappend places [expr {($low + $high) / 2 - $side / 2}]
            }
            set part [expr {double($high - $low) / [llength $places]}]
            foreach at $places {
                lappend spots [expr {$along eq "x" ? [list $at $middle $part] : [list $middle $at $part]}]
            }
            incr length [expr {$high - $low}]
        }
        if {[llength $spots] == 0} {
            puts "ir_distributed: [$inst getName] has no M6 pin of $net_name"
            exit 1
        }
        foreach spot $spots {
            lassign $spot x y part
            set load [odb::dbInst_create $block $load_master ir_load_[incr loads]]
            $load setLocation $x $y
            $load setPlacementStatus FIRM
            [$load findITerm $net_name] connect $net
            set_pdnsim_inst_power -inst [$load getName] -power [expr {$watts * $part / $length}]
        }
        puts [format "ir_distributed %s: %s drawn at %d points on %d strips, %.1f um of pin, %.3f mW a point on average" \
            $net_name [$inst getName] [llength $spots] [llength $strips] [expr {double($length) / $dbu}] \
            [expr {$watts * 1000 / [llength $spots]}]]
    }
}

# feed points: the net's pins become plain wires, and the feed points its only pins
set handle [open $::env(IR_FEEDS)]
set feeds_text [read $handle]
close $handle
if {![regexp "sources\\.$net_name = \\\[(.*?)\\\]\\\]" $feeds_text -> list_text]} {
    puts "ir_distributed: no sources.$net_name in $::env(IR_FEEDS)"
    exit 1
}
set points [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)} $list_text]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_feed]
}
set pin [odb::dbBPin_create $port]
set half [expr {round(0.8 * $dbu)}]
set feeds 0
foreach {match layer x y} $points {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr feeds
}
$pin setPlacementStatus FIRM
puts "ir_distributed $net_name: $feeds feed points"

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.$model.voltage.csv

# the worst drop over every terminal in the voltage file
set handle [open $::env(IR_OUT)/$net_name.$model.voltage.csv]
gets $handle header
set worst 0.0
set where ""
set count 0
# the worst of each kind of terminal: standard cells, macros and slice loads
set kinds [dict create cells {0.0 ""} macros {0.0 ""} loads {0.0 ""}]
while {[gets $handle line] >= 0} {
    set fields [split $line ","]
    set volt [lindex $fields end]
    set drop [expr {[$net getSigType] eq "GROUND" ? $volt : $volts - $volt}]
    set spot "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    if {$drop > $worst} {
        set worst $drop
        set where $spot
    }
    set kind [expr {[string match ir_load_* [lindex $fields 0]] ? "loads" : ([lindex $fields 0] in $blocks ? "macros" : "cells")}]
    if {$drop > [lindex [dict get $kinds $kind] 0]} {
        dict set kinds $kind [list $drop $spot]
    }
    incr count
}
close $handle
dict for {kind entry} $kinds {
    lassign $entry drop spot
    if {$spot ne ""} {
        puts [format "ir_distributed %s: worst at %s %.3f%% (%.1f mV at %s)" $net_name $kind [expr {100.0 * $drop / $volts}] [expr {$drop * 1000}] $spot]
    }
}
if {$count == 0} {
    puts "ir_distributed: the voltage file has no terminal"
    exit 1
}
set pct [expr {100.0 * $worst / $volts}]
set verdict [expr {$pct <= $::env(IR_LIMIT_PCT) ? "ok" : "MISS"}]
puts [format "check ir_drop_pct %s %-6s %.3f%% (%.1f mV at %s)  at most %s%%  %s" $net_name $model $pct [expr {$worst * 1000}] $where $::env(IR_LIMIT_PCT) $verdict]
puts "ir_distributed $net_name: [expr {$verdict eq "ok" ? 0 : 1}] misses"
exit [expr {$verdict eq "ok" ? 0 : 2}]

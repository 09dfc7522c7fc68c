lassign $argv top limit
set netlists [lrange $argv 2 end]
if {[llength $netlists] == 0} {
    puts stderr "usage: tclsh scripts/slvt_share.tcl TOP LIMIT_PCT NETLIST..."
    exit 2
}

# instances of each module, by master
set keywords {module endmodule input output inout wire assign supply0 supply1}
set modules [dict create]
foreach path $netlists {
    set handle [open $path]
    set module ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
            if {[dict exists $modules $module]} {
                error "module $module defined twice"
            }
            dict set modules $module [dict create]
        } elseif {[regexp {^\s*endmodule} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
            if {$master ni $keywords} {
                dict update modules $module cells {
                    dict incr cells $master
                }
            }
        }
    }
    close $handle
}
if {![dict exists $modules $top]} {
    error "no module $top in [join $netlists {, }]"
}

# Cells without logic (taps, fillers, decaps) count neither way; the SRAMs are macros, not cells.
proc classify {master} {
    if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master]} {
        return physical
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        return $vt
    }
    if {[regexp {^(fakeram|fakeregfile)} $master]} {
        return macro
    }
    return ""
}

# own counts of a module, and counts with its submodules
proc own_counts {module} {
    global modules
    set counts [dict create]
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            continue
        }
        set kind [classify $master]
        if {$kind eq ""} {
            error "$module holds $master, which is neither a cell of the kit, an SRAM nor a module of the netlists"
        }
        dict incr counts $kind $count
    }
    return $counts
}
proc all_counts {module} {
    global modules
    set counts [own_counts $module]
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            dict for {kind number} [all_counts $master] {
                dict incr counts $kind [expr {$count * $number}]
            }
        }
    }
    return $counts
}

set misses 0
proc share {name counts} {
    global limit misses
    set cells 0
    dict for {kind count} $counts {
        if {$kind ni {physical macro}} {
            incr cells $count
        }
    }
    set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
    if {$cells == 0} {
        puts [format "%-24s no cells of the kit" $name]
        incr misses
        return
    }
    set percent [expr {100.0 * $slvt / $cells}]
    set ok [expr {$percent <= $limit}]
    set others [lmap kind [lsort [dict keys $counts]] {
        expr {$kind in {SL physical macro} ? [continue] : "$kind [dict get $counts $kind]"}
    }]
    puts [string trimright [format "%-24s %8d %8d %7.2f%%  at most %s%%  %-4s %s" $name $cells $slvt $percent $limit \
        [expr {$ok ? "ok" : "MISS"}] [expr {[llength $others] ? "([join $others {, }])" : ""}]]]
    if {!$ok} {
        incr misses
    }
}

# each level that holds cells of its own, then the whole design
puts [format "%-24s %8s %8s %8s" level cells SLVT share]
set levels {}
set queue [list $top]
while {[llength $queue] > 0} {
    set queue [lassign $queue module]
    if {$module in $levels} {
        continue
    }
    lappend levels $module
    foreach master [dict keys [dict get $modules $module]] {
        if {[dict exists $modules $master]} {
            lappend queue $master
        }
    }
}
foreach module $levels {
    share "$module (own)" [own_counts $module]
}
set copies {}
dict for {master count} [dict get $modules $top] {
    if {[dict exists $modules $master]} {
        lappend copies "$count $master"
    }
}
share "$top (whole)" [all_counts $top]
if {[llength $copies] > 0} {
    puts "  the whole counts [join $copies {, }] with the top's own cells"
}
puts "slvt_share $top: $misses misses"
exit [expr {$misses > 0}]

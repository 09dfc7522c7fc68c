# The placer blocks a slice's whole bounding box, so the stepped channel inside a pair takes no
# cell of its own accord, and the cells facing an upper slice's pins on its tooth's foot
# stood up to 100 um away in a trial placement. Each is set here, beside the pin it serves, in
# the piece of channel under the foot, and held FIRM; the floorplan check proves that none
# stands inside a slice's outline.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $block_halo 0] * $dbu)}]
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $slice_masters ? $inst : [continue]}}]
foreach upper $slices {
    if {[[$upper getMaster] getName] ne "ttt_slice_upper"} {
        continue
    }
    set foot [[$upper getBBox] yMin]

    # the foot's span, and the floor of the channel under it: the highest outline below the foot
    set foot_west ""
    set foot_east ""
    foreach box [outline_boxes $upper] {
        lassign $box x1 y1 x2 y2
        if {$y1 == $foot} {
            set foot_west $x1
            set foot_east $x2
        }
    }
    set floor ""
    foreach other $slices {
        foreach box [outline_boxes $other] {
            lassign $box x1 y1 x2 y2
            if {$y2 <= $foot && $x2 > $foot_west && $x1 < $foot_east && ($floor eq "" || $y2 > $floor)} {
                set floor $y2
            }
        }
    }
    set low [expr {$floor + $halo}]
    set high [expr {$foot - $halo}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            lappend rows [list [$box yMin] [$row getOrient] [$row getSite]]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    # the cells on the nets of the pins on the foot, registers or the buffers that placement put
    # in front of them, in the order of their pins
    set cells {}
    foreach iterm [$upper getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getBBox] yMin] != $foot} {
            continue
        }
        # only nets from one cell to the pin, so that no other load is pulled along
        set others [lmap other [$net getITerms] {expr {[$other getInst] ne $upper ? [$other getInst] : [continue]}}]
        if {[llength $others] != 1 || [llength [$net getBTerms]] > 0 || [[[lindex $others 0] getMaster] isBlock]} {
            continue
        }
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        lappend cells [list $pin_x [[lindex $others 0] getName]]
    }
    set cells [lsort -integer -index 0 -unique $cells]

    # packed along the rows, on their sites, each as near its pin as the cells before it allow
    set site [[lindex $rows 0 2] getWidth]
    set origin [[[lindex [$block getRows] 0] getBBox] xMin]
    set west [expr {$origin + (($foot_west - $origin + $site - 1) / $site) * $site}]
    set east $foot_east
    set free [lrepeat [llength $rows] $west]
    set placed 0
    foreach entry $cells {
        lassign $entry pin_x name
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set best ""
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set x [expr {max([lindex $free $index], $pin_x - $width / 2)}]
            set x [expr {$west + (($x - $west + $site - 1) / $site) * $site}]
            if {$x + $width > $east} {
                continue
            }
            if {$best eq "" || abs($x - $pin_x) < abs([lindex $best 1] - $pin_x)} {
                set best [list $index $x]
            }
        }
        if {$best eq ""} {
            error "no room under the foot of [$upper getName] for $name"
        }
        lassign $best index x
        lassign [lindex $rows $index] y orient
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset free $index [expr {$x + $width}]
        incr placed
    }
    puts [format "channel: %d cells under the foot of %s, %d rows from %.3f to %.3f um" $placed [$upper getName] \
        [llength $rows] [microns $low] [microns $high]]
}

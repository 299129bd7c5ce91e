# trunk and H-tree guides on M6 and M7
# the global router put the trunk and H-tree nets on M4 and M5 (about 20
# ohm/um), and it takes no layer range per net, so the guides of every such
# net without wires are redrawn after it: horizontal runs on M6, vertical
# runs on M7 (about 12 ohm/um), and a via stack at every pin and turn.
# guides are widened so that the wires can pass the M7 straps.
set trunk_rule_name clock_trunk

proc trunk_guide_box {box grow_x grow_y} {
    set die [[ord::get_db_block] getDieArea]
    return [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $grow_x)}] [expr {max([$die yMin], [$box yMin] - $grow_y)}] \
                      [expr {min([$die xMax], [$box xMax] + $grow_x)}] [expr {min([$die yMax], [$box yMax] + $grow_y)}]]
}

proc trunk_nets {} {
    global trunk_rule_name
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $trunk_rule_name} { lappend found $net }
    }
    return $found
}

proc trunk_guides_high {} {
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set m7 [$tech findLayer M7]
    set grid [[ord::get_db_block] getGCellGrid]
    set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set count 0
    foreach net [trunk_nets] {
        # nets that keep their wires are left alone
        if {[$net getWire] ne "NULL"} continue
        set guides [$net getGuides]
        if {![llength $guides]} { error "trunk net [$net getName] has no guides" }
        set wires {}
        set joints {}
        foreach guide $guides {
            set box [$guide getBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$width > $gcell} {
                lappend wires [list $m6 [trunk_guide_box $box 0 [expr {2 * $gcell}]]]
            } elseif {$height > $gcell} {
                lappend wires [list $m7 [trunk_guide_box $box [expr {4 * $gcell}] 0]]
            } else {
                lappend joints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm] \
                                    [[$guide getLayer] getRoutingLevel]]
            }
        }
        $net clearGuides
        foreach wire $wires {
            lassign $wire layer box
            odb::dbGuide_create $net $layer $layer $box 0
        }
        # a stack from the lowest layer of each joint cell up to M7
        set lowest [dict create]
        foreach joint $joints {
            lassign $joint x0 y0 x1 y1 term level
            # turns need only M6 and M7
            if {!$term} { set level 6 }
            set key "$x0 $y0 $x1 $y1"
            if {![dict exists $lowest $key] || $level < [lindex [dict get $lowest $key] 0]} {
                dict set lowest $key [list $level $term]
            } elseif {$level == [lindex [dict get $lowest $key] 0] && $term} {
                dict set lowest $key [list $level 1]
            }
        }
        dict for {key entry} $lowest {
            lassign $entry level term
            set box [trunk_guide_box [odb::new_Rect {*}$key] [expr {2 * $gcell}] [expr {2 * $gcell}]]
            for {set k $level} {$k <= 7} {incr k} {
                set layer [$tech findRoutingLayer $k]
                set above [$tech findRoutingLayer [expr {min(7, $k + 1)}]]
                set guide [odb::dbGuide_create $net $layer $above [expr {$k == $level ? [odb::new_Rect {*}$key] : $box}] 0]
                if {$k == $level && $term} { $guide setIsConnectedToTerm 1 }
            }
        }
        incr count
    }
    puts "trunk guides: $count nets on M6 and M7"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# unit of every cell
# registers keep their unit's prefix. logic takes the unit of the register it
# feeds, found backwards from the registers, and cells left over stay free.
set units {tx_in basis kernel rx sched classify bank blend rls regs}
array unset unit_of
set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[regexp {^u_([a-z_]+?)\.} [$inst getName] -> unit] && $unit in $units} {
        set unit_of([$inst getId]) $unit
        lappend pending $inst
    }
}
# nets with a large fanout (resets, enables, scan_en) say nothing about the
# unit and are not followed.
proc driver_of {net} {
    if {[info exists ::driver_cache([$net getId])]} { return $::driver_cache([$net getId]) }
    set found ""
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] <= 64} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set found [$iterm getInst]; break }
        }
    }
    set ::driver_cache([$net getId]) $found
    return $found
}
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set unit $unit_of([$inst getId])
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set source [driver_of $net]
            if {$source eq "" || [info exists unit_of([$source getId])] || [$source isFixed]} continue
            if {[[$source getMaster] isBlock]} continue
            set unit_of([$source getId]) $unit
            lappend next $source
        }
    }
    set pending $next
}

# the unit stays with the cell, for reports and pictures of later stages
foreach inst [$block getInsts] {
    if {[info exists unit_of([$inst getId])]} {
        odb::dbStringProperty_create $inst unit $unit_of([$inst getId])
    }
}

array unset area
foreach unit $units { set area($unit) 0.0 }
set free_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[info exists unit_of([$inst getId])]} {
        set unit $unit_of([$inst getId])
        set area($unit) [expr {$area($unit) + $size}]
    } else {
        set free_area [expr {$free_area + $size}]
    }
}

# geometry
# regions follow the data flow from west to east: transmit input, basis and
# control in the west, kernel below the bank and its blender in the centre,
# RLS, scheduler and receive path in the east. each is sized from its units'
# cell area at the region density.
set gap 2.0
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set bank_0 [find_macro u_bank.u_ram0.*]
set bank_1 [find_macro u_bank.u_ram1.*]
set p0 [find_macro u_rls.u_p0.*]
set p2 [find_macro u_rls.u_p2.*]
set bank_west [expr {[um [[$bank_0 getBBox] xMin]] - $macro_halo}]
set bank_east [expr {[um [[$bank_1 getBBox] xMax]] + $macro_halo}]
set bank_south [expr {[um [[$bank_0 getBBox] yMin]] - $macro_halo}]
set rls_west [expr {[um [[$p0 getBBox] xMin]] - $macro_halo}]
set rls_south_top [expr {[um [[$p0 getBBox] yMax]] + $macro_halo}]
set rls_north_bottom [expr {[um [[$p2 getBBox] yMin]] - $macro_halo}]

proc need {units} {
    set total 0.0
    foreach unit $units { set total [expr {$total + $::area($unit)}] }
    return [expr {$total / $::region_density}]
}

# free area of a box, macros and their halos taken out
proc free_area {box} {
    lassign $box bx0 by0 bx1 by1
    set free [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        set ox [expr {min($bx1, [um [$b xMax]] + $::macro_halo) - max($bx0, [um [$b xMin]] - $::macro_halo)}]
        set oy [expr {min($by1, [um [$b yMax]] + $::macro_halo) - max($by0, [um [$b yMin]] - $::macro_halo)}]
        if {$ox > 0 && $oy > 0} { set free [expr {$free - $ox * $oy}] }
    }
    return $free
}

# regions are filled a little above the design's own density, to leave room
set fixed_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst isFixed]} {
        set fixed_area [expr {$fixed_area + $size}]
    } else {
        set movable_area [expr {$movable_area + $size}]
    }
}
set core_density [expr {$movable_area / ([free_area [list $x0 $y0 $x1 $y1]] - $fixed_area)}]
set region_density [expr {min(0.85, 1.05 * $core_density)}]

set regions {}
proc macro_need {box} {
    lassign $box bx0 by0 bx1 by1
    return [expr {($bx1 - $bx0) * ($by1 - $by0) - [free_area $box]}]
}

# columns, sized by the area of their units and macros, and wide enough
# for the bank pair in the centre
set height [expr {$y1 - $y0}]
set east_need [expr {[need {rls sched rx}] + [macro_need [list $rls_west $y0 $x1 $y1]]}]
set west_need [need {tx_in basis classify regs}]
set east_x0 [expr {max($bank_east + $gap, $x1 - $east_need / $height)}]
set west_x1 [expr {min($bank_west - $gap, $x0 + $west_need / $height)}]

# west: control in the north-west corner, the transmit band and the basis below
set north_west_y0 [expr {max($y0 + 0.3 * $height, $y1 - [need {classify regs}] / ($west_x1 - $x0))}]
lappend regions {classify regs} [list [list $x0 $north_west_y0 $west_x1 $y1]]
set west_top [expr {$north_west_y0 - $gap}]
set tx_share [expr {$area(tx_in) / ($area(tx_in) + $area(basis))}]
set tx_x1 [expr {$x0 + $tx_share * ($west_x1 - $x0 - $gap)}]
lappend regions tx_in [list [list $x0 $y0 $tx_x1 $west_top]]
lappend regions basis [list [list [expr {$tx_x1 + $gap}] $y0 $west_x1 $west_top]]

# centre: bank and blender from the north edge down
set centre_x0 [expr {$west_x1 + $gap}]
set centre_x1 [expr {$east_x0 - $gap}]
set channel_need [expr {[need {bank blend}] - ($bank_channel - 2 * $macro_halo) * ($y1 - $bank_south)}]
set bank_logic_y0 [expr {$bank_south - max(0.0, $channel_need) / ($centre_x1 - $centre_x0)}]
set bank_logic_y0 [expr {max($y0 + 0.3 * $height, $bank_logic_y0)}]
lappend regions {bank blend} [list [list $centre_x0 $bank_logic_y0 $centre_x1 $y1]]

# east: scheduler strip by its pins, receive band by its pins, RLS in the rest
set sched_y0 [expr {max($y1 - 0.3 * $height, $y1 - [need sched] / ($rls_west - $east_x0))}]
lappend regions sched [list [list $east_x0 $sched_y0 $rls_west $y1]]
set rx_width [expr {[need rx] / ($rls_north_bottom - $rls_south_top)}]
lappend regions rx [list [list [expr {$x1 - $rx_width}] $rls_south_top $x1 $rls_north_bottom]]
set rls_box [list $east_x0 $y0 [expr {$x1 - $rx_width - $gap}] [expr {$sched_y0 - $gap}]]

# an RLS larger than the east column continues west under the bank, and the
# kernel keeps the rest of the centre.
set kernel_top [expr {$bank_logic_y0 - $gap}]
set rls_short [expr {[need rls] - [free_area $rls_box]}]
set rls_boxes [list $rls_box]
set kernel_x1 $centre_x1
if {$rls_short > 0} {
    set kernel_x1 [expr {max($centre_x0 + 0.3 * ($centre_x1 - $centre_x0),
                             $centre_x1 - $rls_short / ($kernel_top - $y0))}]
    lappend rls_boxes [list [expr {$kernel_x1 + $gap}] $y0 [expr {$east_x0 - $gap}] $kernel_top]
}
lappend regions rls $rls_boxes
lappend regions kernel [list [list $centre_x0 $y0 $kernel_x1 $kernel_top]]

# seed each unit in its region
# the global placer's own fences misjudge a region's free area (GPL-0301 at
# 320% for a region at 60%), so each unit starts in the middle quarter of its
# region, near full overflow, and the placer spreads it from there.
set seed_share 0.25
expr {srand(1)}
foreach {members boxes} $regions {
    set need 0.0
    foreach unit $members { set need [expr {$need + $area($unit)}] }
    set capacity 0.0
    set weights {}
    foreach box $boxes {
        lassign $box rx0 ry0 rx1 ry1
        if {$rx1 <= $rx0 || $ry1 <= $ry0} { error "region [join $members +] has an empty box: $box" }
        set capacity [expr {$capacity + [free_area $box]}]
        lappend weights $capacity
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![info exists unit_of([$inst getId])] || $unit_of([$inst getId]) ni $members} continue
        set pick [expr {rand() * $capacity}]
        set index 0
        while {$pick > [lindex $weights $index]} { incr index }
        lassign [lindex $boxes $index] rx0 ry0 rx1 ry1
        set x [expr {($rx0 + $rx1) / 2 + (rand() - 0.5) * $seed_share * ($rx1 - $rx0)}]
        set y [expr {($ry0 + $ry1) / 2 + (rand() - 0.5) * $seed_share * ($ry1 - $ry0)}]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        incr count
    }
    set density [expr {$need / $capacity}]
    foreach box $boxes {
        puts [format "region %-16s %7.1f %7.1f %7.1f %7.1f" [join $members +] {*}$box]
    }
    puts [format "region %-16s cells %6d  area %8.1f um2  density %.2f" [join $members +] $count $need $density]
    if {$density > 0.9} { puts "warning: region [join $members +] is over 90% full" }
}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![info exists unit_of([$inst getId])]} {
        $inst setLocation [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]]
        $inst setPlacementStatus PLACED
    }
}
puts [format "regions: %.1f um2 of cells left free, starting at the centre" $free_area]

# leaf evening and clk_fab padding, after the H-tree (clock_htree.tcl)
# on the H-tree every register is two cells below its tap, and the leaf
# trees below those cells differ only by their size: a leaf of one or two
# registers arrives up to 80 ps before its clock's mean at SS, which alone
# set the skew within clk_d4 (85.5 ps after credit against 80 ps on the
# first tree). each leaf, the registers below one second-stage cell, is
# measured at SS; a late leaf loses the tree builder's root buffer where that
# brings it nearer, and a leaf early by more than the tolerance gets a delay cell
# between its second-stage cell and its tree, the cell from the list that
# brings its mean nearest the clock's mean. clk_fab, alone on its port,
# gets delay cells before the shift-mode mux up to the clk_core mean, so
# that every clock of the block arrives about alike at its registers.
# sourced by cts.tcl with the propagated clocks and estimated parasitics.

set leaf_tolerance_ps 20
set leaf_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                      HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set leaf_stages 2
set leaf_late_gate ICGx8DC_ASAP7_75t_SL
set leaf_late_buffer BUFx16f_ASAP7_75t_SL
set fab_pad_cell HB4xp67_ASAP7_75t_L
set fab_pad_limit 8

# leaf_top (flow/clock_moves.tcl) names each register's leaf

# the clocks that reach a register's clock pin at SS, from the timer
proc leaf_clocks {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set clocks {}
    dict for {clock corners} $times {
        if {[dict exists $corners ss]} { lappend clocks $clock }
    }
    return $clocks
}

proc leaf_mean {pins} {
    # arrivals are read after the timer has caught up with the last edit
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_pin_arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

# a cell of the given master between a net's driver and all its loads
proc leaf_insert {net master name} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # the net is not named as its cell: a netlist may not give both one name
    set below [odb::dbNet_create $block ${name}_clk]
    $below setSigType CLOCK
    foreach iterm $loads { $iterm disconnect; $iterm connect $below }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $below
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        $inst setLocation {*}[[$driver getInst] getLocation]
    } else {
        $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    }
    $inst setPlacementStatus PLACED
    return $inst
}

# registers by clock and by leaf
sta::worst_slack_cmd max
set leaf_groups [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clocks [leaf_clocks $pin]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq "clk_fab"} continue
    dict lappend leaf_groups [list [lindex $clocks 0] [[leaf_top $inst] getName]] $pin
}
set leaf_clock_mean [dict create]
foreach clock {clk_core clk_d2 clk_d4} {
    set pins {}
    dict for {key group} $leaf_groups {
        if {[lindex $key 0] eq $clock} { lappend pins {*}$group }
    }
    if {[llength $pins]} { dict set leaf_clock_mean $clock [leaf_mean $pins] }
}

# late leaves: the tree builder's root buffer below the second-stage cell is
# taken out and the cell sized up to drive the buffers below it, kept where
# it brings the leaf nearer its clock's mean
set leaf_worst_before 0.0
set leaf_late_before 0.0
set late {}
dict for {key group} $leaf_groups {
    set offset [expr {[leaf_mean $group] - [dict get $leaf_clock_mean [lindex $key 0]]}]
    set leaf_worst_before [expr {min($leaf_worst_before, $offset)}]
    set leaf_late_before [expr {max($leaf_late_before, $offset)}]
    if {$offset > $leaf_tolerance_ps} { lappend late [list $key $offset] }
}
set leaf_trials {}
foreach entry $late {
    lassign $entry key offset
    set net [$block findNet [lindex $key 1]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    set below [[$root findITerm Y] getNet]
    set moved [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $moved { $iterm disconnect; $iterm connect $net }
    [$root findITerm A] disconnect
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster [expr {[string match ICG* $master] ? $leaf_late_gate : $leaf_late_buffer}]]
    lappend leaf_trials [list $key $offset $net $root $moved $driver $master]
}
estimate_parasitics -placement
set leaf_late_kept 0
foreach trial $leaf_trials {
    lassign $trial key offset net root moved driver master
    set now [expr {[leaf_mean [dict get $leaf_groups $key]] - [dict get $leaf_clock_mean [lindex $key 0]]}]
    if {abs($now) < abs($offset)} {
        set below [[$root findITerm Y] getNet]
        odb::dbInst_destroy $root
        odb::dbNet_destroy $below
        incr leaf_late_kept
    } else {
        foreach iterm $moved { $iterm disconnect; $iterm connect [[$root findITerm Y] getNet] }
        [$root findITerm A] connect $net
        $driver swapMaster [[ord::get_db] findMaster $master]
    }
}
estimate_parasitics -placement

# early leaves, one delay cell a stage
set pending {}
dict for {key group} $leaf_groups {
    set offset [expr {[leaf_mean $group] - [dict get $leaf_clock_mean [lindex $key 0]]}]
    if {$offset < -$leaf_tolerance_ps} { lappend pending $key }
}
set leaf_early [llength $pending]
set leaf_count 0
for {set stage 0} {$stage < $leaf_stages && [llength $pending]} {incr stage} {
    set cells {}
    foreach key $pending {
        set net [$block findNet [lindex $key 1]]
        lappend cells [leaf_insert $net [lindex $leaf_delay_cells 0] leaf_delay_$leaf_count]
        incr leaf_count
    }
    set trials [dict create]
    foreach master $leaf_delay_cells {
        foreach cell $cells { $cell swapMaster [[ord::get_db] findMaster $master] }
        estimate_parasitics -placement
        foreach key $pending cell $cells {
            set offset [expr {[leaf_mean [dict get $leaf_groups $key]] - [dict get $leaf_clock_mean [lindex $key 0]]}]
            dict set trials [$cell getName] $master $offset
        }
    }
    set still {}
    foreach key $pending cell $cells {
        lassign [nearest_zero [dict get $trials [$cell getName]]] best best_offset
        $cell swapMaster [[ord::get_db] findMaster $best]
        # the next stage starts from the net below this cell
        if {$best_offset < -$leaf_tolerance_ps} { lappend still [list [lindex $key 0] [[[$cell findITerm Y] getNet] getName]] }
    }
    estimate_parasitics -placement
    # the groups keep their registers under the new net names
    foreach key $pending cell $cells {
        dict set leaf_groups [list [lindex $key 0] [[[$cell findITerm Y] getNet] getName]] [dict get $leaf_groups $key]
    }
    set pending $still
}
set leaf_worst_after 0.0
set leaf_late_after 0.0
dict for {key group} $leaf_groups {
    set offset [expr {[leaf_mean $group] - [dict get $leaf_clock_mean [lindex $key 0]]}]
    set leaf_worst_after [expr {min($leaf_worst_after, $offset)}]
    set leaf_late_after [expr {max($leaf_late_after, $offset)}]
}

# clk_fab before its mux
set fab_net [$block findNet clk_fab]
set fab_pins {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[leaf_clocks $pin] eq "clk_fab"} { lappend fab_pins $pin }
}
set fab_target [dict get $leaf_clock_mean clk_core]
set fab_before [leaf_mean $fab_pins]
set fab_cells 0
while {$fab_cells < $fab_pad_limit} {
    set mean [leaf_mean $fab_pins]
    set cell [leaf_insert $fab_net $fab_pad_cell fab_pad_$fab_cells]
    estimate_parasitics -placement
    if {[leaf_mean $fab_pins] > $fab_target} {
        # the last cell overshoots: kept only if it lands nearer the target
        if {[leaf_mean $fab_pins] - $fab_target > $fab_target - $mean} {
            set below [[$cell findITerm Y] getNet]
            foreach iterm [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
                $iterm disconnect
                $iterm connect $fab_net
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $below
            estimate_parasitics -placement
        } else {
            incr fab_cells
        }
        break
    }
    incr fab_cells
}
set fab_after [leaf_mean $fab_pins]

set leaf_summary [format "leaf evening: %d leaves, clock means at SS %s; %d late leaves, %d of them without their root\
 buffer; %d early leaves, %d delay cells; leaf offsets %.1f to %.1f ps before, %.1f to %.1f ps after. clk_fab padded\
 with %d cells: mean %.1f ps before, %.1f ps after, target %.1f ps" \
    [dict size $leaf_groups] [join [dict values [dict map {clock mean} $leaf_clock_mean {format "%s %.1f" $clock $mean}]] ", "] \
    [llength $late] $leaf_late_kept $leaf_early $leaf_count $leaf_worst_before $leaf_late_before $leaf_worst_after \
    $leaf_late_after $fab_cells $fab_before $fab_after $fab_target]
puts $leaf_summary

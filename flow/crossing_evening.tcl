# crossing evening
# after the divider taps the divided clocks' crossing registers sat near the
# clk_core crossing mean, but registers on both sides still spread by up to
# 120 ps around it (the kernel's coefficient registers early, the RLS
# snapshot registers late), which is the crossing skew. the crossing
# registers of every pair are brought toward the clk_core mean, leaf by leaf:
# early ones get delay cells of their own, and a late leaf is taken up the
# tree by bypassing the buffer above it, or above the clock gate that feeds
# it. divider gates, the clk_fab mux and the port are never bypassed.
set crossing_tolerance_ps 20
set crossing_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                          HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# a late leaf's bypass overshot (worst leaf offset 35.3 ps before the
# evening, 56.2 ps after), and the leaf evening has taken late leaves up
# already, so only early leaves are delayed
set crossing_levels 0

proc crossing_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# the element of the tree that a leaf hangs from, and the buffer above it
# that can be bypassed: climbs through clock gates, since a gate is only a
# sink of the tree above it
proc crossing_bypass_point {leaf_net} {
    set element [[$leaf_net getFirstOutput] getInst]
    while {1} {
        set input [crossing_input $element]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set above [$driver getInst]
        set master [[$above getMaster] getName]
        if {[string match u_div_* [$above getName]] || [string match divider_* [$above getName]]} { return {} }
        if {[regexp {^(BUF|HB)} $master]} { return [list $element $above] }
        if {![string match ICG* $master]} { return {} }
        set element $above
    }
}

sta::worst_slack_cmd max
set crossing_target [mean_clock_arrival clk_core ss]
set crossing_pins [dict create]
dict for {pair registers} [crossing_sets] {
    dict for {clock pins} $registers {
        dict for {name pin} $pins {
            # clock gating checks end on gates, which are no registers here
            if {[string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} continue
            dict set crossing_pins $name $pin
        }
    }
}
set crossing_targets [dict map {name pin} $crossing_pins {set crossing_target}]

# leaves and their offsets
set crossing_leaves [dict create]
dict for {name pin} $crossing_pins {
    dict lappend crossing_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [list $name $pin]
}
set crossing_before [dict create]
set crossing_early {}
set crossing_late {}
dict for {net group} $crossing_leaves {
    set offset [group_offset $group $crossing_targets]
    dict set crossing_before $net $offset
    if {$offset < -$crossing_tolerance_ps} { lappend crossing_early $group }
    if {$offset > $crossing_tolerance_ps} { lappend crossing_late $net }
}

# late leaves, one level a round
set crossing_bypassed 0
set pending $crossing_late
for {set level 0} {$level < $crossing_levels && [llength $pending]} {incr level} {
    set moved {}
    foreach net $pending {
        set point [crossing_bypass_point [$block findNet $net]]
        if {![llength $point]} continue
        lassign $point element above
        if {[$element getName] in $moved} continue
        lappend moved [$element getName]
        set input [crossing_input $element]
        set upper [[$above findITerm A] getNet]
        $input disconnect
        $input connect $upper
        incr crossing_bypassed
    }
    estimate_parasitics -placement
    set pending [lmap net $pending {
        expr {[group_offset [dict get $crossing_leaves $net] $crossing_targets] > $crossing_tolerance_ps ? $net : [continue]}
    }]
}

# early registers, delay cells per leaf as it stands after the bypasses,
# for delay_group_pins registers at the most
set crossing_groups [dict create]
set crossing_group_sizes [dict create]
foreach group $crossing_early {
    foreach entry $group {
        set key [[[sta::sta_to_db_pin [lindex $entry 1]] getNet] getName]
        dict incr crossing_group_sizes $key
        dict lappend crossing_groups "$key [expr {([dict get $crossing_group_sizes $key] - 1) / $delay_group_pins}]" $entry
    }
}
set crossing_cells [delay_groups [dict values $crossing_groups] $crossing_targets $crossing_delay_cells 3 \
    $crossing_tolerance_ps crossing_delay crossing_delay_count]

set crossing_worst_before 0.0
set crossing_worst_after 0.0
dict for {net group} $crossing_leaves {
    set crossing_worst_before [expr {max($crossing_worst_before, abs([dict get $crossing_before $net]))}]
    set crossing_worst_after [expr {max($crossing_worst_after, abs([group_offset $group $crossing_targets]))}]
}
set crossing_summary [format "crossing evening: %d registers on %d leaves, target %.1f ps (clk_core mean at SS);\
 worst leaf offset %.1f ps before, %.1f ps after; %d early leaves delayed (%d delay cells), %d late leaves,\
 %d bypasses" [dict size $crossing_pins] [dict size $crossing_leaves] $crossing_target $crossing_worst_before \
    $crossing_worst_after [llength $crossing_early] $crossing_delay_count [llength $crossing_late] $crossing_bypassed]
puts $crossing_summary

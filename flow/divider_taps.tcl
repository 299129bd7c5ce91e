# divider gates at the taps
# hung on leaves of the clk_core tree, the divided clocks reached their
# crossing registers 120 to 240 ps after clk_core at SS. each gate moves up
# the clk_core tree to the tap that puts the mean arrival of its crossing
# registers (all its registers where it has none) nearest the clk_core mean
# at the same crossings, fed by its own buffer at the tap, and a delay cell
# beside the gate takes up the rest.
set divider_gates {u_div_d2.u_icg d2 u_div_d4_*.u_icg d4}
set divider_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                         HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# the tap buffer and its wire to the gate, allowed for when the tap is chosen
set divider_tap_cell BUFx12_ASAP7_75t_SL
set divider_wire_ps 35.0
set divider_max_wire_um 60

proc divider_arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock ss]} { error "divider taps: no $clock arrival at [get_full_name $pin]" }
    return [expr {1e12 * [dict get $times $clock ss]}]
}

proc divider_mean {pins clock} {
    if {![llength $pins]} { error "divider taps: no registers to measure on $clock" }
    set total 0.0
    foreach pin $pins { set total [expr {$total + [divider_arrival $pin $clock]}] }
    return [expr {$total / [llength $pins]}]
}

# register clock pins below a gate, through buffers, inverters and functional gates
proc divider_sinks {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        # the tree builder's dummy loads leave their outputs open
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}

# the nets of the clk_core tree from a gate's clock net up to the port, each
# with the pin that drives it
proc divider_taps_above {gate} {
    set taps {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend taps [list $net ""]
            break
        }
        set inst [$driver getInst]
        lappend taps [list $net $driver]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $taps
}

proc divider_tap_arrival {tap} {
    lassign $tap net driver
    if {$driver eq ""} { return 0.0 }
    return [divider_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk_core]
}

sta::worst_slack_cmd max
set divider_sets [crossing_sets]
set divider_gate_list {}
foreach {pattern kind} $divider_gates {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend divider_gate_list [list $inst $kind] }
    }
}
if {[llength $divider_gate_list] != 8} { error "divider taps: found [llength $divider_gate_list] divider gates, not 8" }

# what each gate is evened on, and against what
set divider_plan {}
foreach entry $divider_gate_list {
    lassign $entry gate kind
    set clock clk_$kind
    set pair [list clk_core $clock]
    set sinks [divider_sinks $gate]
    set crossing [dict values [dict get $divider_sets $pair $clock]]
    set own {}
    set sink_names [dict create]
    foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }
    foreach pin $crossing {
        if {[dict exists $sink_names [get_full_name $pin]]} { lappend own $pin }
    }
    set measured [expr {[llength $own] ? $own : $sinks}]
    set target [divider_mean [dict values [dict get $divider_sets $pair clk_core]] clk_core]
    lappend divider_plan [list $gate $clock $measured $target [expr {[llength $own] ? "crossing" : "all"}]]
}

proc divider_target {pair} {
    global divider_sets
    return [divider_mean [dict values [dict get $divider_sets $pair clk_core]] clk_core]
}

proc divider_gaps {} {
    global divider_plan
    set gaps {}
    set targets [dict create]
    foreach plan $divider_plan {
        lassign $plan gate clock measured
        if {![dict exists $targets $clock]} { dict set targets $clock [divider_target [list clk_core $clock]] }
        lappend gaps [expr {[divider_mean $measured $clock] - [dict get $targets $clock]}]
    }
    return $gaps
}

# a strong buffer at the driver of the chosen tap feeds each gate, so that
# the wire to the gate loads that buffer and not the tap
set divider_table {}
set divider_tap_buffers {}
foreach plan $divider_plan {
    lassign $plan gate clock measured target basis
    set mean [divider_mean $measured $clock]
    set clock_pin [get_pins [$gate getName]/CLK]
    set gate_arrival [divider_arrival $clock_pin clk_core]
    set wanted [expr {$gate_arrival + $target - $mean}]
    set taps [divider_taps_above $gate]
    set chosen [lindex $taps end]
    foreach tap $taps {
        if {[divider_tap_arrival $tap] + $divider_wire_ps <= $wanted} {
            set chosen $tap
            break
        }
    }
    set levels [lsearch -exact [lmap tap $taps {lindex $tap 0}] [lindex $chosen 0]]
    lassign $chosen tap_net tap_driver
    set name divider_tap_[llength $divider_tap_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_tap_cell] $name]
    # a net named like its buffer is read back from SPEF as that buffer's pins
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {$tap_driver ne ""} {
        $buffer setLocation {*}[[$tap_driver getInst] getLocation]
    } else {
        # the port net: beside the first cell it drives
        foreach load [$tap_net getITerms] {
            if {[$load isInputSignal]} {
                $buffer setLocation {*}[[$load getInst] getLocation]
                break
            }
        }
    }
    $buffer setPlacementStatus PLACED
    lappend divider_tap_buffers $buffer
    lappend divider_table [list [$gate getName] $clock $basis [llength $measured] $target $mean $levels]
}
# a tap far from its gate gets repeaters: one BUFx12 across the die put
# 80 ps of wire delay into the clk_d4 gate of the RLS engine
# (repair_clock_nets stops on EST-0104 unless parasitics follow the new taps)
estimate_parasitics -placement
repair_clock_nets -max_wire_length $divider_max_wire_um
estimate_parasitics -placement
sta::worst_slack_cmd max

# delay cells beside the gates, every cell tried on every gate in one
# estimate each, and none where that is nearest
set divider_trials [dict create]
set index 0
foreach gap [divider_gaps] {
    dict set divider_trials $index none $gap
    incr index
}
set divider_buffers {}
foreach plan $divider_plan {
    lassign $plan gate
    set iterm [$gate findITerm CLK]
    set name divider_delay_[llength $divider_buffers]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list [get_pins [$gate getName]/CLK]] \
        -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0] -buffer_name $name -net_name $name
    set net [$iterm getNet]
    $net setSigType CLOCK
    set buffer [[$net getFirstOutput] getInst]
    $buffer setLocation {*}[$gate getLocation]
    lappend divider_buffers $buffer
}
foreach cell $divider_delay_cells {
    foreach buffer $divider_buffers { replace_cell [$buffer getName] [lindex [get_lib_cells */$cell] 0] }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set index 0
    foreach gap [divider_gaps] {
        dict set divider_trials $index $cell $gap
        incr index
    }
}
set divider_cells {}
set index 0
foreach buffer $divider_buffers plan $divider_plan {
    set best [lindex [nearest_zero [dict get $divider_trials $index]] 0]
    if {$best eq "none"} {
        set gate [lindex $plan 0]
        set iterm [$gate findITerm CLK]
        set input_net [[$buffer findITerm A] getNet]
        set output_net [$iterm getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        $iterm connect $input_net
    } else {
        replace_cell [$buffer getName] [lindex [get_lib_cells */$best] 0]
    }
    lappend divider_cells $best
    incr index
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set divider_rows {}
set divider_worst 0.0
foreach row $divider_table gap [divider_gaps] cell $divider_cells plan $divider_plan {
    lassign $row name clock basis count target mean levels
    set target [divider_target [list clk_core $clock]]
    set divider_worst [expr {max($divider_worst, abs($gap))}]
    lappend divider_rows [format "%-24s %-8s %-8s %6d %8.1f %8.1f %8.1f %6d  %s" $name $clock $basis $count $target \
        [expr {$mean - [lindex $row 4]}] $gap $levels $cell]
}
set divider_summary [format "divider gates: worst gap of a gate's registers to the clk_core crossing mean at SS %.1f ps" $divider_worst]
set divider_header [format "%-24s %-8s %-8s %6s %8s %8s %8s %6s  %s" gate clock basis sinks target "gap was" "gap now" \
    levels "delay cell"]
puts $divider_summary
puts $divider_header
foreach row $divider_rows { puts $row }

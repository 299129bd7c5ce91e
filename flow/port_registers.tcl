# port registers near the mean arrival
# port budgets count from each clock's mean arrival, and sign-off holds the
# registers on port paths to within 5% of the period of it at every corner.
# early ones share delay cells per leaf net, and late ones are taken up the
# tree past buffers, never past a clock gate.
set port_register_target_ps 20
set port_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                      HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set port_register_inputs {sync_pulse tx_* rx_* sched_data* sched_valid ahb_h* scan_in*}
set port_register_outputs {res_* sched_ready ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}

proc port_register_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { return 0 }
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# the first registers that a port reaches through logic, forward for an input
# and backward for an output
proc port_register_cone {bterm} {
    set found {}
    set seen [dict create]
    set nets [list [$bterm getNet]]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[port_register_is_register $inst]} {
                lappend found $inst
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach other [$inst getITerms] {
                if {$output ? [$other isInputSignal] : [$other isOutputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    return $found
}

proc port_register_clock_pins {} {
    global port_register_inputs port_register_outputs
    set found [dict create]
    foreach pattern [concat $port_register_inputs $port_register_outputs] {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            foreach inst [port_register_cone $bterm] {
                set name [$inst getName]/CLK
                dict set found $name [get_pins $name]
            }
        }
    }
    return $found
}

proc port_register_clock {pin} {
    return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
}

proc port_register_offset {pin means} {
    sta::worst_slack_cmd max
    return [expr {[clock_pin_arrival $pin] - [dict get $means [port_register_clock $pin]]}]
}

sta::worst_slack_cmd max
set port_pins [port_register_clock_pins]
set port_means [dict create]
foreach clock {clk_core clk_d2 clk_d4 clk_fab} {
    dict set port_means $clock [mean_clock_arrival $clock ss]
}
set port_table {}
set port_left 0
set port_worst_before 0.0
set port_early {}
set port_late {}
set port_targets [dict create]
dict for {name pin} $port_pins {
    set clock [port_register_clock $pin]
    if {$clock eq ""} continue
    dict set port_targets $name [dict get $port_means $clock]
    set offset [expr {[clock_pin_arrival $pin] - [dict get $port_means $clock]}]
    set port_worst_before [expr {max($port_worst_before, abs($offset))}]
    if {abs($offset) <= $port_register_target_ps} continue
    set db_pin [sta::sta_to_db_pin $pin]
    set leaf [$db_pin getNet]
    if {$offset < 0} {
        lappend port_early [list $name $pin $clock $offset]
        continue
    }
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        incr port_left
        lappend port_table [format "%-48s %-9s %7.1f %7s  left: its leaf is driven by %s" $name $clock $offset - \
            [[$driver getMaster] getName]]
        continue
    }
    lappend port_late [list $name $pin $clock $offset $driver]
}

# late registers move up one level at a time, all at once, while they are
# still late by more than the target and their driver is a buffer
set port_levels [dict create]
set port_pending $port_late
for {set level 0} {$level < 3 && [llength $port_pending]} {incr level} {
    foreach entry $port_pending {
        lassign $entry name pin
        set db_pin [sta::sta_to_db_pin $pin]
        set driver [[[$db_pin getNet] getFirstOutput] getInst]
        $db_pin disconnect
        $db_pin connect [[$driver findITerm A] getNet]
        dict lappend port_levels $name [$driver getName]
    }
    estimate_parasitics -placement
    set still {}
    foreach entry $port_pending {
        lassign $entry name pin
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[port_register_offset $pin $port_means] > $port_register_target_ps} { lappend still $entry }
    }
    set port_pending $still
}
# insert_buffer stops on EST-0104 unless parasitics follow the new connections
estimate_parasitics -placement

# early registers on one leaf net whose offsets lie within port_group_ps
# share delay cells, delay_group_pins at the most, since an HB cell driving
# a whole leaf gave 163 ps of clock slew at TT
set port_group_ps 10.0
set port_groups [dict create]
set port_group_sizes [dict create]
foreach entry $port_early {
    lassign $entry name pin clock offset
    set net [[sta::sta_to_db_pin $pin] getNet]
    set key "[$net getName] [expr {int(floor($offset / $port_group_ps))}]"
    dict incr port_group_sizes $key
    dict lappend port_groups "$key [expr {([dict get $port_group_sizes $key] - 1) / $delay_group_pins}]" [list $name $pin]
}
set port_cells [delay_groups [dict values $port_groups] $port_targets $port_delay_cells 3 \
    $port_register_target_ps port_clock_delay port_buffer_count]

set port_worst_after 0.0
foreach entry $port_late {
    lassign $entry name pin clock offset driver
    set after [port_register_offset $pin $port_means]
    set port_worst_after [expr {max($port_worst_after, abs($after))}]
    lappend port_table [format "%-48s %-9s %7.1f %7.1f  taken up past %s" $name $clock $offset $after \
        [join [dict get $port_levels $name] ", "]]
}
foreach entry $port_early {
    lassign $entry name pin clock offset
    set after [port_register_offset $pin $port_means]
    set port_worst_after [expr {max($port_worst_after, abs($after))}]
    lappend port_table [format "%-48s %-9s %7.1f %7.1f  delayed by %s" $name $clock $offset $after \
        [join [dict get $port_cells $name] " + "]]
}
set port_summary [format "port registers: %d, worst offset from the mean at SS %.1f ps before, %.1f ps for those moved;\
 %d delayed (%d delay cells), %d taken up, %d left" [dict size $port_pins] $port_worst_before $port_worst_after \
    [llength $port_early] $port_buffer_count [llength $port_late] $port_left]
puts $port_summary
foreach line $port_table { puts "  $line" }

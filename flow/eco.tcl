# ECO on the routed database, one step a session (ECO_STEP)
# a cell added in a session has no parasitics there, so its nets count pin
# capacitance only (a delay cell's input wire is missed, up to 6 ps of hold
# slack on one endpoint), and the route step's result is judged by the next
# round's extraction and by sign-off, not by these sessions.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/trunk_route.tcl

proc eco_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set eco_step $::env(ECO_STEP)
set eco_from $::env(ECO_FROM)
# the round's letter, which names the clones of clock drivers
set ::eco_round [eco_env ECO_ROUND a]

set eco_slew_ps 55.0
set eco_split_ps 80.0
set eco_hold_margin_ps [eco_env ECO_HOLD_MARGIN 8.0]
set eco_setup_margin_ps 10.0
set eco_port_target_ps 12.0
set eco_load_buffer BUFx4f_ASAP7_75t_SL
set eco_largest_gate ICGx8DC_ASAP7_75t_SL
# the skew step's bounds: a gate's output slew at SS, and how far its
# registers' mean arrival lies after their clock's mean
set eco_skew_slew_ps 40.0
set eco_skew_late_ps 20.0
set eco_skew_guard_ps 1.0
set eco_ladder {
    {}
    {HB1xp67_ASAP7_75t_L}
    {HB2xp67_ASAP7_75t_L}
    {HB3xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
    {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}
set eco_port_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# sizes for a moved leaf delay cell; a trial must gain this much to change a size
set eco_leaf_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco_trial_gain_ps 1.0
set eco_leaf_tolerance_ps 5.0
set eco_port_mean_ps 25.0
set eco_port_inputs {sync_pulse tx_* rx_* sched_data* sched_valid ahb_h*}
set eco_port_outputs {res_* sched_ready ahb_hrdata* ahb_hreadyout ahb_hresp}
set eco_walk_fanout 16

# instances added or moved by the edits, whose nets are routed again
set ::eco_changed [dict create]
# delay cells at each pin, farthest first
set ::eco_chains [dict create]

proc eco_um {dbu} { return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc eco_dbu {um} { return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}] }

# a pin by its timer name or its database name (brackets escaped)
proc eco_iterm {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { error "no pin $name" }
    return [sta::sta_to_db_pin $pins]
}

proc eco_iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc eco_iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# edits, written to the edit scripts and replayed by later sessions

# split a clock net: its driver keeps the first group and moves to its
# centre, and each further group gets a clone of the driver at its centre
proc eco_split {driver_name groups} {
    set block [ord::get_db_block]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} { error "no clock driver $driver_name" }
    # every input of the driver, a clock gate's enables too, and its output
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set output [$driver getFirstOutput]
    set net [$output getNet]
    set index 0
    foreach group $groups {
        lassign $group x y pins
        if {$index == 0} {
            set inst $driver
        } else {
            # a clone of a later round carries the round's letter
            set suffix [expr {$::eco_round eq "a" ? "split$index" : "split$::eco_round$index"}]
            set inst [odb::dbInst_create $block [$driver getMaster] ${driver_name}_$suffix]
            set new_net [odb::dbNet_create $block [$net getName]_$suffix]
            if {$inst eq "NULL" || $new_net eq "NULL"} { error "clone ${driver_name}_$suffix exists already" }
            $new_net setSigType CLOCK
            foreach {pin input} $inputs { [$inst findITerm $pin] connect $input }
            [$inst findITerm [[$output getMTerm] getName]] connect $new_net
            foreach pin $pins {
                set iterm [eco_iterm $pin]
                $iterm disconnect
                $iterm connect $new_net
            }
        }
        $inst setLocation [eco_dbu $x] [eco_dbu $y]
        $inst setPlacementStatus PLACED
        dict set ::eco_changed [$inst getName] 1
        incr index
    }
}

# a buffer named by the edit script takes over some loads of a net: the
# instance and its net are made in the database, so that a later session
# replays the same names (the resizer's own insertion numbers its buffers
# by session, and a replay then missed them)
proc eco_load_buffer {name master x y load_pins} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set net [[eco_iterm [lindex $load_pins 0]] getNet]
    set inst [odb::dbInst_create $block $cell $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    if {$inst eq "NULL" || $new_net eq "NULL"} { error "load buffer $name exists already" }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    foreach pin $load_pins {
        set iterm [eco_iterm $pin]
        if {[$iterm getNet] ne $net} { error "load pin $pin of $name is not on [$net getName]" }
        $iterm disconnect
        $iterm connect $new_net
    }
    $inst setLocation [eco_dbu $x] [eco_dbu $y]
    $inst setPlacementStatus PLACED
    dict set ::eco_changed $name 1
}

proc eco_swap {inst_name master} {
    replace_cell $inst_name $master
    dict set ::eco_changed $inst_name 1
}

# set the delay cells at a pin to those of a ladder step
proc eco_delay {pin masters} {
    set chain [expr {[dict exists $::eco_chains $pin] ? [dict get $::eco_chains $pin] : {}}]
    while {[llength $chain] > [llength $masters]} {
        set last [lindex $chain end]
        remove_buffers [list $last]
        dict unset ::eco_changed $last
        set chain [lrange $chain 0 end-1]
    }
    set index 0
    foreach master $masters {
        if {$index < [llength $chain]} {
            set inst [lindex $chain $index]
            if {[[[[ord::get_db_block] findInst $inst] getMaster] getName] ne $master} { replace_cell $inst $master }
        } else {
            set iterm [eco_iterm $pin]
            lassign [eco_iterm_xy $iterm] x y
            set added [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
                -location [list [eco_um $x] [eco_um $y]] -buffer_name eco_hold -net_name eco_hold_net]
            set inst [get_full_name $added]
            lappend chain $inst
            dict set ::eco_changed $inst 1
        }
        incr index
    }
    dict set ::eco_chains $pin $chain
}

# worst setup slack of the paths that an instance launches
proc eco_launch_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set worst [expr {min($worst, [eco_slack [eco_iterm_name $iterm] max])}]
    }
    return $worst
}

# the clock of a register's clock pin, and the mean arrival of pins
proc eco_pin_clock {pin} {
    return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
}

proc eco_mean_arrival {pins} {
    sta::worst_slack_cmd max
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_pin_arrival $pin}]] / [llength $pins]}]
}

# register clock pins below a clock driver's output, through clock
# gates and buffers; memories are left out
proc eco_clock_sinks {iterm} {
    set sinks {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
            if {[[$load getMTerm] getName] eq "CLK"} { lappend sinks {*}[eco_clock_sinks [$inst findITerm GCLK]] }
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            lappend sinks {*}[eco_clock_sinks [$inst findITerm Y]]
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
            lappend sinks [eco_iterm_name $load]
        }
    }
    return $sinks
}

# registers on port paths
proc eco_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ICG|DLL)} [$master getName]]} { return 0 }
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# the first registers that nets reach through logic, forward from a
# driver or backward from a load, over functional pins only
proc eco_walk {start_nets output} {
    upvar #0 eco_walk_fanout fanout
    set found [dict create]
    set seen [dict create]
    set nets $start_nets
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} continue
        dict set seen [$net getName] 1
        if {[$net getITermCount] > $fanout + 1} continue
        foreach iterm [$net getITerms] {
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[eco_register $inst]} {
                if {$output || [[$iterm getMTerm] getName] ni {CLK SE SI}} { dict set found [$inst getName] $inst }
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            foreach other [$inst getITerms] {
                if {$output ? [$other isInputSignal] : [$other isOutputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    return [dict values $found]
}

# the edits come before the SDC, so that its generated clocks take the
# clones of divider gates that the clock step makes: a clone made after the
# SDC was read passed clk_core to its clk_d4 registers, and the first round
# of the clean run chased setup misses of up to 2,947 ps that were not there
proc eco_open {} {
    global build eco_from
    load_stage $eco_from
    set spef $build/$eco_from.spef
    if {![file exists $spef]} { error "no parasitics $spef: run the extract step first" }
    read_spef $spef
    foreach file [eco_env ECO_EDITS] { source $file }
    set ::eco_test_mode [read_timing_sdc]
}

proc eco_read_table {files} {
    set found [dict create]
    foreach path $files {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set fields [split $line \t]
            if {[llength $fields] < 2 || ![string is integer -strict [lindex $fields 1]]} {
                error "unparsed line in $path: $line"
            }
            lassign $fields pin index
            if {![dict exists $found $pin] || [dict get $found $pin] < $index} { dict set found $pin $index }
        }
        close $file
    }
    return $found
}

proc eco_slack {pin side} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports -quiet $pin] }
    if {[llength $object] != 1} { error "no pin or port $pin" }
    set value [get_property $object slack_$side]
    if {$value eq "" || ![string is double -strict $value]} { return 1e30 }
    return $value
}

switch $eco_step {
    extract {
        load_stage $eco_from
        extract_to $build/$eco_from.spef
    }

    clock {
        eco_open
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (clock step) from $eco_from: clock nets over $eco_slew_ps ps of pin slew at [lindex $corners 0]"
        set nets [dict create]
        foreach pin [get_pins -hierarchical {*/CLK */clk}] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $eco_slew_ps} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} continue
            set worst [expr {[dict exists $nets [$net getName]] ? max($slew, [dict get $nets [$net getName]]) : $slew}]
            dict set nets [$net getName] $worst
        }
        set block [ord::get_db_block]
        foreach name [lsort [dict keys $nets]] {
            set slew [dict get $nets $name]
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { puts "clock ECO: $name has no driver, left"; continue }
            set master [[$driver getInst] getMaster]
            # a clock gate under its largest size is sized up to it (on the
            # H-tree, divider gates below second-stage cells and a memory
            # reached 56 to 82 ps at TT after the route); at its largest size
            # it is split like a buffer
            if {[string match ICG* [$master getName]] && [$master getName] ne $eco_largest_gate} {
                puts [format "clock ECO: %s at %.1f ps, driver %s sized to %s" $name $slew [$master getName] $eco_largest_gate]
                puts $out [format "# %s at %.1f ps, driven by %s" $name $slew [$master getName]]
                puts $out [list eco_swap [[$driver getInst] getName] $eco_largest_gate]
                continue
            }
            if {![regexp {^(BUF|HB)} [$master getName]] && [$master getName] ne $eco_largest_gate} {
                puts [format "clock ECO: %s at %.1f ps is driven by %s, left" $name $slew [$master getName]]
                puts $out [format "# left: %s %.1f ps, driven by %s" $name $slew [$master getName]]
                continue
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend sinks [concat [eco_iterm_xy $iterm] [list [eco_iterm_name $iterm]]]
            }
            set count [expr {min([llength $sinks], $slew >= $eco_split_ps ? 3 : 2)}]
            # a delay cell of the leaf evening stands at its second-stage
            # cell and drives a register of a one-register leaf across the
            # wire (61 to 120 ps at TT after the route), so it is moved
            # beside that register and the stronger cell drives the wire (the
            # port step then sizes it for its old arrival). another driver of
            # one sink is left
            if {$count < 2 && ![string match HB* [$master getName]]} { puts "clock ECO: $name has one sink, left"; continue }
            if {$count < 2} {
                lassign [lindex $sinks 0] x y pin
                puts [format "clock ECO: %s at %.1f ps has one sink, driver %s moved beside %s" $name $slew [[$driver getInst] getName] $pin]
                puts $out [format "# %s at %.1f ps, one sink" $name $slew]
                puts $out [list eco_split [[$driver getInst] getName] [list [list [format %.3f [eco_um $x]] [format %.3f [eco_um $y]] {}]]]
                continue
            }
            set xs [lmap s $sinks {lindex $s 0}]
            set ys [lmap s $sinks {lindex $s 1}]
            set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
            set groups {}
            for {set k 0} {$k < $count} {incr k} {
                set first [expr {$k * [llength $sorted] / $count}]
                set last [expr {($k + 1) * [llength $sorted] / $count - 1}]
                set part [lrange $sorted $first $last]
                set x [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 0}]] / double([llength $part])}]
                set y [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]] / double([llength $part])}]
                lappend groups [list [format %.3f [eco_um $x]] [format %.3f [eco_um $y]] [lmap s $part {lindex $s 2}]]
            }
            puts [format "clock ECO: %s at %.1f ps, %d sinks in %d groups, driver %s" $name $slew [llength $sinks] $count [$master getName]]
            puts $out [format "# %s at %.1f ps, %d sinks" $name $slew [llength $sinks]]
            puts $out [list eco_split [[$driver getInst] getName] $groups]
        }
        close $out
    }

    skew {
        # clock gates with an output edge at SS slower than eco_skew_slew_ps,
        # whose registers arrive on average more than eco_skew_late_ps after
        # their clock's mean arrival, are the late branches. for each, the
        # gate and each buffer that it drives are tried at every size of
        # their kind in this session, one cell at a time, and a cell keeps
        # the size that brings the branch's latest register earliest, as long
        # as no other register below the gate's driver arrives more than
        # eco_skew_guard_ps later. on the H-tree's fifth route the worst skew
        # within clk_d4 (-81.6 ps after credit, against 80) was launched
        # behind two ICGx4 gates with 52 ps edges, whose registers arrived
        # about 40 ps after the clock's mean. the 20 ps bound lies in a gap
        # there: six gates with edges over 40 ps had their registers 23 to
        # 40 ps late, the next 9 ps. sizing those six gates up to ICGx8DC
        # without a trial made the branch 3 ps later once routed: the DC
        # gates' clock pins load their driver with 5.9 fF against 2.2.
        eco_open
        source $::env(FLOW_DIR)/clock_moves.tcl
        sta::worst_slack_cmd max
        set means [dict create]
        foreach clock {clk_core clk_d2 clk_d4 clk_fab} { dict set means $clock [mean_clock_arrival $clock ss] }
        proc eco_latest {pins} {
            sta::worst_slack_cmd max
            set latest -1e30
            foreach pin $pins { set latest [expr {max($latest, [clock_pin_arrival $pin])}] }
            return $latest
        }
        proc eco_arrivals {pins} {
            sta::worst_slack_cmd max
            return [lmap pin $pins { clock_pin_arrival $pin }]
        }
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (skew step) from $eco_from at [lindex $corners 0]: late branches below clock gates with over $eco_skew_slew_ps ps of output slew whose registers arrive over $eco_skew_late_ps ps after their clock's mean, sized by trial"
        set block [ord::get_db_block]
        set sized 0
        foreach name [lsort [lmap inst [$block getInsts] {
                expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
            set inst [$block findInst $name]
            set slew [get_property [get_pins [eco_iterm_name [$inst findITerm GCLK]]] slew_max]
            if {$slew eq "" || $slew <= $eco_skew_slew_ps} continue
            set own {}
            set late {}
            foreach pin [eco_clock_sinks [$inst findITerm GCLK]] {
                set object [get_pins $pin]
                set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$object vertices] 0] rise 1]] 0]
                if {$clock eq ""} continue
                if {![dict exists $means $clock]} { error "register $pin below $name takes clock $clock, which has no mean arrival" }
                lappend own $object
                lappend late [expr {[clock_pin_arrival $object] - [dict get $means $clock]}]
            }
            if {![llength $late]} continue
            set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
            if {$mean <= $eco_skew_late_ps} continue
            # the other registers below the gate's driver
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver eq "NULL"} { error "clock gate $name has no driver" }
            set own_names [dict create]
            foreach object $own { dict set own_names [get_full_name $object] 1 }
            set others {}
            foreach pin [eco_clock_sinks $driver] {
                if {![dict exists $own_names $pin]} { lappend others [get_pins $pin] }
            }
            set others_before [eco_arrivals $others]
            set before [eco_latest $own]
            puts $out [format "# %s (%s) at %.1f ps, %d registers %.1f ps late, latest %.1f ps" $name [[$inst getMaster] getName] $slew [llength $own] $mean $before]
            # the gate, then the buffers it drives
            set cells [list $name]
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} { lappend cells [[$load getInst] getName] }
            }
            foreach cell $cells {
                set current [[[$block findInst $cell] getMaster] getName]
                set kind [expr {[string match ICG* $current] ? "ICG*_ASAP7_75t_SL" : "BUFx*_ASAP7_75t_SL"}]
                set best $current
                set best_latest [eco_latest $own]
                foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells */$kind] { get_property $lib_cell name }]] {
                    if {$candidate eq $current} continue
                    set barred 0
                    foreach pattern $resize_dont_use { if {[string match $pattern $candidate]} { set barred 1 } }
                    if {$barred} continue
                    replace_cell $cell $candidate
                    set latest [eco_latest $own]
                    set worse 0.0
                    foreach a [eco_arrivals $others] b $others_before { set worse [expr {max($worse, $a - $b)}] }
                    if {$latest < $best_latest - 0.5 && $worse <= $eco_skew_guard_ps} {
                        set best $candidate
                        set best_latest $latest
                    }
                    replace_cell $cell $current
                }
                if {$best ne $current} {
                    replace_cell $cell $best
                    puts [format "skew ECO: %s %s to %s, latest register below %s %.1f ps" $cell $current $best $name $best_latest]
                    puts $out [list eco_swap $cell $best]
                    incr sized
                }
            }
            puts [format "skew ECO: below %s the latest register moved from %.1f to %.1f ps" $name $before [eco_latest $own]]
            puts $out [format "# latest %.1f ps after the sizes above" [eco_latest $own]]
        }
        close $out
        puts "skew ECO at [lindex $corners 0]: $sized cells sized"
    }

    leaf_targets {
        # the arrival of the registers below each leaf delay cell of one load,
        # on the routed database before any edit
        eco_open
        source $::env(FLOW_DIR)/clock_moves.tcl
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (leaf_targets step) from $eco_from at [lindex $corners 0]: cell, x, y, master, registers, mean arrival (ps)"
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                          [lmap inst [[ord::get_db_block] getInsts] {expr {[string match leaf_delay_* [$inst getName]] ? $inst : [continue]}}]] {
            set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} continue
            set pins [lmap pin [eco_clock_sinks [$inst findITerm Y]] {get_pins $pin}]
            if {![llength $pins]} continue
            lassign [$inst getLocation] x y
            puts $out [join [list [$inst getName] $x $y [[$inst getMaster] getName] [llength $pins] \
                                 [format %.2f [eco_mean_arrival $pins]]] \t]
        }
        close $out
    }

    port {
        # the delay cells that the clock tree stage put ahead of port
        # registers were chosen on estimated wires; each is resized to bring
        # its registers nearest the aim of their insertion band at SS
        eco_open
        set means [dict create]
        foreach clock {clk_core clk_d2 clk_d4 clk_fab} {
            dict set means $clock [expr {[dict get $insertion_targets $clock] - $port_aim_ps}]
        }
        source $::env(FLOW_DIR)/clock_moves.tcl
        proc eco_port_offsets {inst means} {
            # the arrivals are read from the timing graph, so it is brought up
            # to date first
            sta::worst_slack_cmd max
            set offsets {}
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set pin [get_pins [eco_iterm_name $iterm]]
                set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
                if {$clock eq ""} continue
                lappend offsets [expr {[clock_pin_arrival $pin] - [dict get $means $clock]}]
            }
            return $offsets
        }
        proc port_delay_clock {inst} {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set pin [get_pins [eco_iterm_name $iterm]]
                return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
            }
            return ""
        }
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (port step) from $eco_from at [lindex $corners 0]: port register delay cells, moved leaf delay cells and divider clones of early port registers sized"
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                          [lmap inst [[ord::get_db_block] getInsts] {expr {[string match port_clock_delay_* [$inst getName]] ? $inst : [continue]}}]] {
            set name [$inst getName]
            set offsets [eco_port_offsets $inst $means]
            if {![llength $offsets]} continue
            set worst [tcl::mathfunc::max {*}[lmap o $offsets {expr {abs($o)}}]]
            set before [[$inst getMaster] getName]
            set clock [port_delay_clock $inst]
            if {$worst <= $eco_port_target_ps} {
                puts [format "port ECO: %-32s %-9s %-22s worst offset %6.1f ps, kept" $name $clock $before $worst]
                continue
            }
            set best $before
            set best_worst $worst
            foreach master $eco_port_cells {
                replace_cell $name $master
                set trial [tcl::mathfunc::max {*}[lmap o [eco_port_offsets $inst $means] {expr {abs($o)}}]]
                if {$trial < $best_worst} { set best $master; set best_worst $trial }
            }
            replace_cell $name $best
            puts [format "port ECO: %-32s %-9s %-22s worst offset %6.1f ps, %s %6.1f ps" $name $clock $before $worst $best $best_worst]
            puts $out [format "# %s: worst offset %.1f ps with %s, %.1f ps with %s" $name $worst $before $best_worst $best]
            if {$best ne $before} { puts $out [list eco_swap $name $best] }
        }

        # a leaf delay cell that the clock step moved beside its register
        # loses the wire delay that it had, and its leaf comes early (15.7 ps
        # at u_rls.acc_lanes[83] after the first such move), so it takes the
        # size that brings its registers back to their arrival on the routed
        # database. a cell moved in this round is left to the next, whose
        # extraction has its new wires
        set leaf_file [eco_env ECO_LEAF_TARGETS]
        if {$leaf_file eq ""} { error "ECO_LEAF_TARGETS is not set" }
        set file [open $leaf_file]
        set lines [split [string trim [read $file]] \n]
        close $file
        set block [ord::get_db_block]
        foreach line $lines {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            set fields [split $line \t]
            if {[llength $fields] != 6} { error "unparsed line in $leaf_file: $line" }
            lassign $fields name x y master count target
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "leaf delay cell $name of $leaf_file is gone" }
            if {[$inst getLocation] eq [list $x $y]} continue
            if {[dict exists $::eco_changed $name]} {
                puts "port ECO: $name moved in this round, left"
                continue
            }
            set pins [lmap pin [eco_clock_sinks [$inst findITerm Y]] {get_pins $pin}]
            if {[llength $pins] != $count} { error "$name drives [llength $pins] registers, $count on the routed database" }
            set current [[$inst getMaster] getName]
            set trials [dict create]
            foreach candidate [lsort -unique [concat $current $eco_leaf_cells]] {
                replace_cell $name $candidate
                dict set trials $candidate [expr {[eco_mean_arrival $pins] - $target}]
            }
            lassign [nearest_zero $trials] best offset
            if {abs([dict get $trials $current]) - abs($offset) < $eco_trial_gain_ps} { set best $current }
            set offset [dict get $trials $best]
            puts [format "port ECO: %s moved, %.1f ps from its target with %s, %.1f ps with %s" $name \
                      [dict get $trials $current] $current $offset $best]
            puts $out [format "# %s moved: %.1f ps from %.1f ps with %s, %.1f ps with %s" $name \
                           [dict get $trials $current] $target $current $offset $best]

            # still early with its best size: the slowest cell and a second
            # one beside the register
            set second ""
            if {$offset < -$eco_leaf_tolerance_ps && $count == 1} {
                set last [lindex $eco_leaf_cells end]
                replace_cell $name $last
                set pin [eco_iterm_name [sta::sta_to_db_pin [lindex $pins 0]]]
                lassign [eco_iterm_xy [eco_iterm $pin]] x y
                set x [format %.3f [eco_um $x]]
                set y [format %.3f [eco_um $y]]
                set second ${name}_$::eco_round
                eco_load_buffer $second [lindex $eco_leaf_cells 0] $x $y [list $pin]
                set chained [dict create]
                foreach candidate $eco_leaf_cells {
                    replace_cell $second $candidate
                    dict set chained $candidate [expr {[eco_mean_arrival $pins] - $target}]
                }
                lassign [nearest_zero $chained] second_best second_offset
                if {abs($offset) - abs($second_offset) < $eco_trial_gain_ps} {
                    set cell [$block findInst $second]
                    set net [[$cell findITerm Y] getNet]
                    set iterm [eco_iterm $pin]
                    $iterm disconnect
                    $iterm connect [[$cell findITerm A] getNet]
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $net
                    dict unset ::eco_changed $second
                    set second ""
                } else {
                    replace_cell $second $second_best
                    set best $last
                    puts [format "port ECO: %s with %s and %s beside %s, %.1f ps from its target" $name $last \
                              $second_best $pin $second_offset]
                    puts $out [format "# %s with %s and %s beside the register: %.1f ps" $name $last $second_best $second_offset]
                }
            }
            replace_cell $name $best
            if {$best ne $current} { puts $out [list eco_swap $name $best] }
            if {$second ne ""} { puts $out [list eco_load_buffer $second $second_best $x $y [list $pin]] }
        }

        # the port registers of one interface below different clones of a
        # divider gate arrive apart by the clones' taps (rx_ 306.8 to 309.2 ps
        # below u_div_d4_rx.u_icg and 320.9 to 321.6 ps below its tap 10
        # clone on the run from the RTL mends). a clone whose port registers
        # of an interface lie on average over eco_port_target_ps before that
        # interface's latest one has its gate and the buffer below it sized,
        # down from the buffer's drive, by trial to close the interface's
        # spread, as long as no register below it passes its clock's latest,
        # no port register leaves eco_port_mean_ps of its clock's mean
        # (sign-off allows 30 ps) and no edge below the two cells slows past
        # eco_slew_ps. reset synchronizers and registers of another clock than
        # the interface's are left out
        sta::worst_slack_cmd max
        set interface_pins [dict create]
        foreach {interface clock} {tx_ clk_d2 rx_ clk_d4 res_ clk_d4 sched_ clk_d4 ahb_ clk_fab sync_pulse clk_core} {
            set pins [dict create]
            foreach bterm [$block getBTerms] {
                if {![string match $interface* [$bterm getName]]} continue
                set output [expr {[$bterm getIoType] eq "OUTPUT"}]
                foreach inst [eco_walk [list [$bterm getNet]] $output] {
                    if {[string match u_rst_* [$inst getName]]} continue
                    if {[eco_pin_clock [get_pins [$inst getName]/CLK]] ne $clock} continue
                    dict set pins [$inst getName]/CLK 1
                }
            }
            dict set interface_pins $interface [dict keys $pins]
        }

        # the divider gate above each port register
        set branches [dict create]
        dict for {interface pins} $interface_pins {
            foreach pin $pins {
                set net [[eco_iterm $pin] getNet]
                while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                    set inst [[$net getFirstOutput] getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match ICG* $master] && [string match u_div_* [$inst getName]]} {
                        dict lappend branches [$inst getName] [list $interface $pin]
                        break
                    }
                    if {![regexp {^(BUF|HB|ICG)} $master]} break
                    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
                }
            }
        }

        sta::worst_slack_cmd max
        set clock_means [dict create]
        foreach clock {clk_core clk_d2 clk_d4 clk_fab} { dict set clock_means $clock [mean_clock_arrival $clock ss] }
        set clock_latest [dict create]
        foreach inst [$block getInsts] {
            if {![eco_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/CLK]
            set clock [eco_pin_clock $pin]
            if {$clock eq ""} continue
            set arrival [clock_pin_arrival $pin]
            if {![dict exists $clock_latest $clock] || $arrival > [dict get $clock_latest $clock]} { dict set clock_latest $clock $arrival }
        }

        # the worst spread of the interfaces, or nothing where a bound is passed
        proc eco_branch_trial {gate buffer below port_pins interface_pins clock_latest clock_means} {
            global eco_port_mean_ps eco_slew_ps
            sta::worst_slack_cmd max
            foreach pin $below {
                if {[clock_pin_arrival $pin] > [dict get $clock_latest [eco_pin_clock $pin]]} { return "" }
            }
            foreach pin $port_pins {
                set object [get_pins $pin]
                if {abs([clock_pin_arrival $object] - [dict get $clock_means [eco_pin_clock $object]]) > $eco_port_mean_ps} { return "" }
            }
            set edges [list $gate/GCLK]
            if {$buffer ne ""} { lappend edges $buffer/Y }
            foreach edge $edges {
                foreach iterm [[[eco_iterm $edge] getNet] getITerms] {
                    if {[$iterm isInputSignal] && [get_property [get_pins [eco_iterm_name $iterm]] slew_max] > $eco_slew_ps} { return "" }
                }
            }
            set worst 0.0
            dict for {interface pins} $interface_pins {
                set arrivals [lmap pin $pins {clock_pin_arrival [get_pins $pin]}]
                set worst [expr {max($worst, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
            }
            return $worst
        }

        set buffer_cells [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_*] {get_property $cell name}]]
        foreach gate [lsort [dict keys $branches]] {
            set early [dict create]
            foreach interface [lsort -unique [lmap entry [dict get $branches $gate] {lindex $entry 0}]] {
                set own [lmap entry [dict get $branches $gate] {expr {[lindex $entry 0] eq $interface ? [lindex $entry 1] : [continue]}}]
                set others [lmap pin [dict get $interface_pins $interface] {expr {$pin in $own ? [continue] : $pin}}]
                if {![llength $others]} continue
                set latest [tcl::mathfunc::max {*}[lmap pin $others {clock_pin_arrival [get_pins $pin]}]]
                if {$latest - [eco_mean_arrival [lmap pin $own {get_pins $pin}]] > $eco_port_target_ps} {
                    dict set early $interface [dict get $interface_pins $interface]
                }
            }
            if {![dict size $early]} continue
            set inst [$block findInst $gate]
            set below [lmap pin [eco_clock_sinks [$inst findITerm GCLK]] {get_pins $pin}]
            set port_pins [concat {*}[dict values $early]]
            set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set buffer ""
            set buffer_master ""
            set buffer_options {{}}
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[[lindex $loads 0] getInst] getName]
                set buffer_master [[[[lindex $loads 0] getInst] getMaster] getName]
                regexp {^BUFx([0-9]+)} $buffer_master -> drive
                set buffer_options [lmap cell $buffer_cells {
                    expr {[regexp {^BUFx([0-9]+)} $cell -> size] && $size <= $drive ? $cell : [continue]}}]
            }
            set gate_master [[$inst getMaster] getName]
            regexp {^(.*_ASAP7_75t_)} $gate_master -> gate_stem
            set trial_args [list $below $port_pins $early $clock_latest $clock_means]
            set before [eco_branch_trial $gate $buffer {*}$trial_args]
            if {$before eq ""} { error "the branch below $gate is out of its bounds before any change" }
            set best [list $gate_master $buffer_master]
            set best_spread $before
            foreach gate_option [lmap flavour {L R SL} {string cat $gate_stem $flavour}] {
                replace_cell $gate $gate_option
                foreach buffer_option $buffer_options {
                    if {$buffer ne ""} { replace_cell $buffer $buffer_option }
                    set spread [eco_branch_trial $gate $buffer {*}$trial_args]
                    if {$spread ne "" && $spread < $best_spread - $eco_trial_gain_ps} {
                        set best [list $gate_option $buffer_option]
                        set best_spread $spread
                    }
                }
            }
            lassign $best gate_best buffer_best
            replace_cell $gate $gate_best
            if {$buffer ne ""} { replace_cell $buffer $buffer_best }
            puts [format "port ECO: below %s the spread of %s goes from %.1f to %.1f ps with %s %s" \
                      $gate [dict keys $early] $before $best_spread $gate_best $buffer_best]
            puts $out [format "# below %s the spread of %s: %.1f ps with %s %s, %.1f ps with %s %s" $gate [dict keys $early] \
                           $before $gate_master $buffer_master $best_spread $gate_best $buffer_best]
            if {$gate_best ne $gate_master} { puts $out [list eco_swap $gate $gate_best] }
            if {$buffer ne "" && $buffer_best ne $buffer_master} { puts $out [list eco_swap $buffer $buffer_best] }
        }
        close $out
    }

    band {
        # registers on port paths below their insertion band at SS get a
        # chain of delay cells ahead of their clock pins, shared by at most
        # delay_group_pins registers of one leaf whose arrivals lie within
        # 10 ps, and ending in a buffer, since an HB cell driving clock pins
        # gave 163 ps of slew at TT. this runs on extracted wires, because
        # the tree stage's estimates read arrivals about 20 ps early.
        # registers one functional stage before or after a padded register,
        # in a related clock, follow it where the gap would use up the skew
        # limit. a move is refused where the paths that the register
        # launches have less setup slack than the move. reset synchronizers
        # and nets of more than eco_walk_fanout loads are not followed:
        # sched_ready is qualified by the clk_d4 reset, whose second stage
        # launches the synchronous reset of every clk_d4 register, so it
        # stays at the clock's mean.
        eco_open
        source $::env(FLOW_DIR)/clock_moves.tcl
        set eco_band_tolerance_ps 10.0
        set eco_band_gap_ps 55.0
        set eco_band_lag_ps 50.0
        set eco_band_headroom_ps 10.0
        set eco_band_related {clk_core clk_d2 clk_d4}
        set eco_band_options {
            {BUFx2_ASAP7_75t_SL}
            {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
            {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
        }
        set block [ord::get_db_block]

        proc band_reset_sync {inst} { return [string match {u_rst_*} [$inst getName]] }
        proc band_neighbours {inst} {
            set after {}
            set before {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { lappend after [$iterm getNet] }
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} { lappend before [$iterm getNet] }
            }
            return [concat [eco_walk $after 0] [eco_walk $before 1]]
        }
        proc band_clock {inst} {
            set pin [get_pins [$inst getName]/CLK]
            return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]] 0]
        }
        proc band_arrival {inst} { return [clock_pin_arrival [get_pins [$inst getName]/CLK]] }
        # a chain of masters between each group's leaf net and its clock pins
        proc band_build {groups option tag} {
            set block [ord::get_db_block]
            set chains [dict create]
            foreach {key group} $groups {
                set iterms [lmap inst $group {$inst findITerm CLK}]
                set net [[lindex $iterms 0] getNet]
                set names {}
                set index 0
                foreach master $option {
                    set name band_${tag}_[string map {{ } _} $key]_$index
                    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                    set new_net [odb::dbNet_create $block ${name}_net]
                    $new_net setSigType CLOCK
                    [$inst findITerm A] connect $net
                    [$inst findITerm Y] connect $new_net
                    foreach iterm $iterms { $iterm disconnect; $iterm connect $new_net }
                    set net $new_net
                    lappend names $name
                    incr index
                }
                dict set chains $key $names
            }
            return $chains
        }
        proc band_unbuild {groups chains} {
            set block [ord::get_db_block]
            foreach {key group} $groups {
                set names [dict get $chains $key]
                if {![llength $names]} continue
                set first [$block findInst [lindex $names 0]]
                set leaf [[$first findITerm A] getNet]
                foreach inst $group { set iterm [$inst findITerm CLK]; $iterm disconnect; $iterm connect $leaf }
                foreach name [lreverse $names] {
                    set inst [$block findInst $name]
                    set net [[$inst findITerm Y] getNet]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                }
            }
        }
        # every option is tried on all groups at once, and each group keeps
        # the one that brings its mean arrival nearest its target
        proc band_pad {groups targets tag} {
            upvar #0 eco_band_options options
            set trials [dict create]
            set index 0
            foreach option $options {
                set chains [band_build $groups $option $tag]
                sta::worst_slack_cmd max
                foreach {key group} $groups {
                    set offset 0.0
                    foreach inst $group { set offset [expr {$offset + [band_arrival $inst] - [dict get $targets [$inst getName]]}] }
                    dict set trials $key $index [expr {$offset / [llength $group]}]
                }
                band_unbuild $groups $chains
                incr index
            }
            set chosen [dict create]
            foreach {key group} $groups {
                lassign [nearest_zero [dict get $trials $key]] best offset
                dict set chosen $key [list [lindex $options $best] $offset]
            }
            return $chosen
        }
        # groups of registers of one leaf net within 10 ps of each other
        proc band_groups {entries} {
            upvar #0 delay_group_pins size
            set groups [dict create]
            set counts [dict create]
            foreach entry $entries {
                lassign $entry inst shift
                set leaf [[$inst findITerm CLK] getNet]
                set key "[$leaf getId] [expr {int(floor($shift / 10.0))}]"
                dict incr counts $key
                dict lappend groups "$key [expr {([dict get $counts $key] - 1) / $size}]" $inst
            }
            return $groups
        }

        sta::worst_slack_cmd max
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (band step) from $eco_from at [lindex $corners 0]: delay chains ahead of registers on port paths and the stage behind them"
        set ports [dict create]
        foreach pattern [concat $eco_port_inputs $eco_port_outputs] {
            foreach bterm [$block getBTerms] {
                if {![string match $pattern [$bterm getName]]} continue
                set output [expr {[$bterm getIoType] eq "OUTPUT"}]
                foreach inst [eco_walk [list [$bterm getNet]] $output] { dict set ports [$inst getName] $inst }
            }
        }
        set targets [dict create]
        set moves {}
        set late 0
        set kept_reset {}
        dict for {name inst} $ports {
            if {[band_reset_sync $inst]} { lappend kept_reset $name; continue }
            set clock [band_clock $inst]
            if {$clock eq ""} continue
            set aim [expr {[dict get $insertion_targets $clock] - $port_aim_ps}]
            set shift [expr {$aim - [band_arrival $inst]}]
            dict set targets $name $aim
            if {$shift < -$eco_band_tolerance_ps} { incr late; continue }
            if {$shift <= $eco_band_tolerance_ps} continue
            set slack [eco_launch_slack $inst]
            if {$slack < $shift + $eco_setup_margin_ps} {
                puts [format "band ECO: %s left at %.1f ps, its paths have %.1f ps of setup slack for a %.1f ps move" \
                          $name [band_arrival $inst] $slack $shift]
                continue
            }
            lappend moves [list $inst $shift]
        }
        puts "band ECO: [dict size $ports] port registers, [llength $moves] to delay, $late late, reset synchronizers kept at their clock's mean: $kept_reset"

        # the stage behind each padded register, from the arrivals it will have
        set stage_targets [dict create]
        set moved_names [lmap entry $moves {[lindex $entry 0] getName}]
        foreach entry $moves {
            lassign $entry inst shift
            set clock [band_clock $inst]
            set arrival [expr {[band_arrival $inst] + $shift}]
            foreach other [band_neighbours $inst] {
                set other_name [$other getName]
                if {[dict exists $ports $other_name] || [band_reset_sync $other]} continue
                set other_clock [band_clock $other]
                if {$other_clock eq ""} continue
                if {$other_clock ne $clock && ($clock ni $eco_band_related || $other_clock ni $eco_band_related)} continue
                set other_arrival [band_arrival $other]
                if {$arrival - $other_arrival <= $eco_band_gap_ps} continue
                set target [expr {min($arrival - $eco_band_lag_ps,
                                      [dict get $insertion_targets $other_clock] - $eco_band_headroom_ps)}]
                if {$target - $other_arrival <= $eco_band_tolerance_ps} continue
                if {![dict exists $stage_targets $other_name] || $target > [dict get $stage_targets $other_name]} {
                    dict set stage_targets $other_name $target
                }
            }
        }
        set stage_moves {}
        dict for {name target} $stage_targets {
            set inst [$block findInst $name]
            set shift [expr {$target - [band_arrival $inst]}]
            set slack [eco_launch_slack $inst]
            if {$slack < $shift + $eco_setup_margin_ps} {
                puts [format "band ECO: next stage %s left at %.1f ps, its paths have %.1f ps of setup slack for a %.1f ps move" \
                          $name [band_arrival $inst] $slack $shift]
                continue
            }
            dict set targets $name $target
            lappend stage_moves [list $inst $shift]
        }
        puts "band ECO: [llength $stage_moves] registers of the next stage to delay"

        # chains chosen by trial, then built and written
        set groups [band_groups [concat $moves $stage_moves]]
        set chosen [band_pad $groups $targets [string trimleft $::eco_round r]]
        set count 0
        foreach {key group} $groups {
            lassign [dict get $chosen $key] option offset
            set pins [lmap inst $group {eco_iterm_name [$inst findITerm CLK]}]
            set xs [lmap inst $group {lindex [eco_iterm_xy [$inst findITerm CLK]] 0}]
            set ys [lmap inst $group {lindex [eco_iterm_xy [$inst findITerm CLK]] 1}]
            set x [format %.3f [eco_um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]]
            set y [format %.3f [eco_um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
            puts $out [format "# %s: %d registers, mean offset from the target %.1f ps with %s" [lindex $pins 0] \
                           [llength $pins] $offset [join $option " + "]]
            set index 0
            foreach master $option {
                set name band_$::eco_round[incr count]
                puts $out [list eco_load_buffer $name $master $x $y $pins]
                eco_load_buffer $name $master $x $y $pins
                incr index
            }
        }
        close $out
        sta::worst_slack_cmd max
        set worst 0.0
        dict for {name target} $targets {
            set inst [$block findInst $name]
            set worst [expr {max($worst, abs([band_arrival $inst] - $target))}]
        }
        puts [format "band ECO at %s: %d groups, %d cells; worst offset from the aim after %.1f ps" [lindex $corners 0] \
                  [dict size $groups] $count $worst]
    }

    leaves {
        # leaf evening on extracted wires: the tree stage evens leaves on
        # estimates, and once routed clk_d4's leaves spread over 52 ps, which
        # set skew within the domain to 82.9 ps against 80. a leaf (the
        # registers and memories below one second-stage cell) whose mean
        # arrival at SS lies more than eco_leaf_tolerance_ps before its
        # clock's mean gets one delay cell at its root, chosen by trial,
        # unless the paths that its registers launch lack the setup slack.
        # leaves of port registers are left to the band step.
        eco_open
        source $::env(FLOW_DIR)/clock_moves.tcl
        set eco_leaf_tolerance_ps 12.0
        set eco_leaf_options {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                              HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
        set block [ord::get_db_block]
        proc leaf_sink_pin {iterm} {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [[$iterm getMTerm] getName]
            if {[$master isBlock]} { return [expr {$name eq "clk"}] }
            if {[regexp {^(ICG|DLL)} [$master getName]]} { return 0 }
            return [expr {$name eq "CLK"}]
        }
        proc leaf_root {iterm} {
            set net [$iterm getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} { return $net }
                set above [$driver getInst]
                if {[regexp {^(ICG)} [[$above getMaster] getName]] || [string match htree_* [$above getName]]} { return $net }
                set input [$above findITerm A]
                if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
                set net [$input getNet]
            }
        }
        sta::worst_slack_cmd max
        set leaves [dict create]
        set ported [dict create]
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![leaf_sink_pin $iterm]} continue
                set pin [get_pins [eco_iterm_name $iterm]]
                set clocks [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]
                if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk_core clk_d2 clk_d4}} continue
                set root [leaf_root $iterm]
                set key [list [lindex $clocks 0] [$root getName]]
                dict lappend leaves $key [list $inst $pin]
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && [regexp {^(band_|port_clock_delay_)} [[$driver getInst] getName]]} {
                    dict set ported $key 1
                }
            }
        }
        set means [dict create]
        foreach clock {clk_core clk_d2 clk_d4} { dict set means $clock [mean_clock_arrival $clock ss] }
        proc leaf_offset {entries means clock} {
            set total 0.0
            foreach entry $entries { set total [expr {$total + [clock_pin_arrival [lindex $entry 1]]}] }
            return [expr {$total / [llength $entries] - [dict get $means $clock]}]
        }
        set early {}
        set refused 0
        dict for {key entries} $leaves {
            lassign $key clock root
            if {[dict exists $ported $key]} continue
            set offset [leaf_offset $entries $means $clock]
            if {$offset >= -$eco_leaf_tolerance_ps} continue
            set slack 1e30
            foreach entry $entries { set slack [expr {min($slack, [eco_launch_slack [lindex $entry 0]])}] }
            if {$slack < -$offset + $eco_setup_margin_ps} { incr refused; continue }
            lappend early $key
        }
        puts "leaf ECO: [dict size $leaves] leaves, [llength $early] early by more than $eco_leaf_tolerance_ps ps, $refused refused for setup"

        # every option on all early leaves at once; each leaf keeps the one
        # that brings it nearest its clock's mean
        set trials [dict create]
        foreach master $eco_leaf_options {
            set made {}
            foreach key $early {
                set root [$block findNet [lindex $key 1]]
                set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] leaf_trial_[llength $made]]
                set net [odb::dbNet_create $block leaf_trial_[llength $made]_net]
                $net setSigType CLOCK
                [$inst findITerm A] connect $root
                [$inst findITerm Y] connect $net
                foreach iterm $loads { $iterm disconnect; $iterm connect $net }
                lappend made [list $key $inst $net $loads]
            }
            sta::worst_slack_cmd max
            foreach entry $made {
                lassign $entry key inst net loads
                dict set trials $key $master [leaf_offset [dict get $leaves $key] $means [lindex $key 0]]
                set root [$block findNet [lindex $key 1]]
                foreach iterm $loads { $iterm disconnect; $iterm connect $root }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (leaves step) from $eco_from at [lindex $corners 0]: a delay cell at the root of each leaf early by more than $eco_leaf_tolerance_ps ps"
        set count 0
        foreach key $early {
            lassign [nearest_zero [dict get $trials $key]] best offset
            set root [$block findNet [lindex $key 1]]
            set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? [eco_iterm_name $iterm] : [continue]}}]
            set driver [[$root getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set name leaf_$::eco_round[incr count]
            puts $out [format "# %s %s: %.1f ps from the mean with %s" {*}$key $offset $best]
            puts $out [list eco_load_buffer $name $best [format %.3f [eco_um $x]] [format %.3f [eco_um $y]] $loads]
            eco_load_buffer $name $best [eco_um $x] [eco_um $y] $loads
        }
        close $out
        puts "leaf ECO at [lindex $corners 0]: $count delay cells"
    }

    electrical {
        # drivers of pins over the slew or capacitance limit at this corner
        # are sized up within their function and flavour
        eco_open
        set corner [lindex $corners 0]
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (electrical step) from $eco_from at $corner with [file tail $sdc_file]"
        set block [ord::get_db_block]
        set sized [dict create]
        set buffered {}
        # the slew limit is tightened by ECO_SLEW_FRACTION, since each new
        # route moves some nets over it: after round B's route 37 pins were
        # over at SS, and after round C's 15 others
        set fraction [eco_env ECO_SLEW_FRACTION 1.0]
        if {$fraction < 1.0} { set_max_transition [expr {$fraction * 320.0}] [current_design] }
        # the worst pins are listed by slack and the violated ones taken,
        # because -violators lists no capacitance violator in this version of
        # the timer although the check of the same pin reports one
        proc eco_violators {} {
            tee -variable report -quiet {report_check_types -max_slew -max_capacitance -max_count 1000}
            set found {}
            foreach line [split $report \n] {
                if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
                    lappend found [list $pin $limit]
                } elseif {[string match *VIOLATED* $line]} {
                    error "unparsed violator line: $line"
                }
            }
            return $found
        }
        proc eco_larger {master} {
            global resize_dont_use
            if {![regexp {^(.+?)x(p?[0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function size - flavour]} { return {} }
            set drive [expr {[string index $size 0] eq "p" ? "0.[string range $size 1 end]" : $size}]
            set found {}
            foreach lib [get_libs *] {
                foreach cell [get_lib_cells -quiet [get_name $lib]/${function}x*_ASAP7_75t_$flavour] {
                    set name [get_name $cell]
                    if {![regexp "^[string map {. \\.} $function]x(p?\[0-9\]+)(f?)_ASAP7_75t_$flavour\$" $name -> other]} continue
                    set other_drive [expr {[string index $other 0] eq "p" ? "0.[string range $other 1 end]" : $other}]
                    if {$other_drive <= $drive} continue
                    set barred 0
                    foreach pattern $resize_dont_use { if {[string match $pattern $name]} { set barred 1 } }
                    if {!$barred && [lsearch -exact [lmap f $found {lindex $f 1}] $name] < 0} { lappend found [list $other_drive $name] }
                }
            }
            return [lmap f [lsort -real -index 0 $found] {lindex $f 1}]
        }
        # a net whose loads lie far from its driver gets a buffer on the way
        # to its far loads, which takes them over; the other drivers are sized
        # up one step a pass, and those without a larger size get a buffer
        # beside them. clock nets, nets driven by tie cells (constants) and
        # macro pins are left: the one TIEHI on the 256 write mask pins of the register
        # file macros read 1,630 ps at SS, which no size or buffer changes.
        # a buffered net is not read again, since its new nets have no
        # parasitics in this session.
        set eco_far_um 20.0
        set done [dict create]
        set count 0
        for {set pass 1} {$pass <= 4} {incr pass} {
            set nets [dict create]
            set skipped 0
            foreach entry [eco_violators] {
                lassign $entry pin limit
                set iterm [eco_iterm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} { puts "electrical ECO: $pin has no net, left"; continue }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} { puts "electrical ECO: $pin has no driver, left"; continue }
                set master [[$driver getInst] getMaster]
                if {[$master isBlock] || [[$iterm getInst] getMaster] eq "NULL" || [[[$iterm getInst] getMaster] isBlock] ||
                    [string match TIE* [$master getName]]} {
                    incr skipped
                    continue
                }
                if {[dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK"} { incr skipped; continue }
                dict lappend nets [$net getName] $pin
            }
            puts "electrical ECO pass $pass: [dict size $nets] nets over their limit at $corner, $skipped pins on tie, macro or mended nets left"
            if {![dict size $nets]} break
            foreach name [lsort [dict keys $nets]] {
                set net [$block findNet $name]
                set driver [$net getFirstOutput]
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                lassign [eco_iterm_xy $driver] dx dy
                set loads {}
                set reach 0.0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    lassign [eco_iterm_xy $iterm] x y
                    set d [eco_um [expr {abs($x - $dx) + abs($y - $dy)}]]
                    lappend loads [list $d $x $y [eco_iterm_name $iterm]]
                    set reach [expr {max($reach, $d)}]
                }
                set choices [eco_larger $master]
                if {$reach > $eco_far_um || ![llength $choices]} {
                    if {$reach > $eco_far_um} {
                        set far [lmap l $loads {expr {[lindex $l 0] >= 0.5 * $reach ? $l : [continue]}}]
                        # a weak driver gets the buffer near it: halfway, the
                        # HB4 delay cells of round D still gave 336 ps at SS
                        lassign [eco_env ECO_LOAD_SHARE {0.15 0.4}] weak strong
                        set share [expr {[regexp {^HB|x(1|p[0-9]+)f?_ASAP7} $master] ? $weak : $strong}]
                    } else {
                        set far $loads
                        set share 0.0
                    }
                    set cx [expr {[tcl::mathop::+ {*}[lmap l $far {lindex $l 1}]] / double([llength $far])}]
                    set cy [expr {[tcl::mathop::+ {*}[lmap l $far {lindex $l 2}]] / double([llength $far])}]
                    set x [format %.3f [eco_um [expr {$dx + $share * ($cx - $dx)}]]]
                    set y [format %.3f [eco_um [expr {$dy + $share * ($cy - $dy)}]]]
                    set buffer eco_${::eco_round}_load[incr count]
                    set pins [lmap l $far {lindex $l 3}]
                    eco_load_buffer $buffer $eco_load_buffer $x $y $pins
                    puts [format "electrical ECO: %s (%s, %s), loads within %.1f um: %s at %s %s takes %d of %d loads" \
                              $name [lindex [dict get $nets $name] 0] $master $reach $buffer $x $y [llength $pins] [llength $loads]]
                    lappend buffered [list eco_load_buffer $buffer $eco_load_buffer $x $y $pins]
                    dict set done $name 1
                    dict set done ${buffer}_net 1
                    continue
                }
                replace_cell [$inst getName] [lindex $choices 0]
                puts "electrical ECO: $name ([lindex [dict get $nets $name] 0]), driver [$inst getName] $master to [lindex $choices 0]"
                dict set sized [$inst getName] [lindex $choices 0]
            }
        }
        set left [eco_violators]
        puts "electrical ECO: [llength $left] pins over their limit left at $corner (tie, macro and buffered nets among them)"
        foreach entry $left { puts "  left: [join $entry { limit }]" }
        dict for {name master} $sized { puts $out [list eco_swap $name $master] }
        foreach line $buffered { puts $out $line }
        close $out
        puts "electrical ECO at $corner: [dict size $sized] drivers sized up, [llength $buffered] load buffers"
    }

    setup {
        # cells on the failing paths move to the SLVT flavour of the same
        # footprint, which needs no placement change; a swap is kept only
        # where the endpoint gains and no hold endpoint of the cell's nets
        # drops under the margin at this corner
        eco_open
        set corner [lindex $corners 0]
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (setup step) from $eco_from at $corner with [file tail $sdc_file]"
        set swapped [dict create]
        set block [ord::get_db_block]
        for {set pass 1} {$pass <= 5} {incr pass} {
            set ends [find_timing_paths -path_delay max -slack_max $eco_setup_margin_ps -group_path_count 500 \
                          -endpoint_path_count 1]
            puts "setup ECO pass $pass: [llength $ends] endpoints under $eco_setup_margin_ps ps at $corner"
            if {![llength $ends]} break
            # the paths are read in full before any swap, since a swap
            # invalidates the timer's path objects
            set paths {}
            foreach end $ends {
                set endpoint [get_full_name [get_property $end endpoint]]
                set insts {}
                foreach point [get_property $end points] {
                    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
                    if {$db_pin eq "NULL" || $db_pin eq ""} continue
                    set inst [$db_pin getInst]
                    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
                }
                lappend paths [list $endpoint $insts]
            }
            set gained 0
            foreach entry $paths {
                lassign $entry endpoint insts
                foreach inst $insts {
                    if {[dict exists $swapped [$inst getName]]} continue
                    set master [[$inst getMaster] getName]
                    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
                    if {[regexp {^(ICG|SDF|DFF|DHL|DLL|HB|TIE)} $master]} continue
                    set faster [[ord::get_db] findMaster ${stem}SL]
                    if {$faster eq "NULL"} continue
                    set before [eco_slack $endpoint max]
                    set loads {}
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                        foreach load [[$iterm getNet] getITerms] {
                            if {[$load isInputSignal]} { lappend loads [eco_iterm_name $load] }
                        }
                    }
                    set hold_before [lmap load $loads {eco_slack $load min}]
                    replace_cell [$inst getName] ${stem}SL
                    set hold_ok 1
                    foreach load $loads old $hold_before {
                        set now [eco_slack $load min]
                        if {$now < $eco_hold_margin_ps && $now < $old - 0.5} { set hold_ok 0 }
                    }
                    if {$hold_ok && [eco_slack $endpoint max] > $before + 0.5} {
                        dict set swapped [$inst getName] ${stem}SL
                        puts $out [list eco_swap [$inst getName] ${stem}SL]
                        incr gained
                    } else {
                        replace_cell [$inst getName] $master
                    }
                    if {[eco_slack $endpoint max] >= $eco_setup_margin_ps} break
                }
            }
            if {!$gained} break
        }
        close $out
        puts "setup ECO at $corner: [dict size $swapped] cells moved to SLVT"
        report_worst_slack -max
        report_worst_slack -min
    }

    hold {
        eco_open
        set corner [lindex $corners 0]
        if {[llength $corners] != 1} { error "the hold step needs one corner in VIEW_CORNER" }
        set cap [expr {[eco_env ECO_SETUP_CAP 0] == 1}]
        set top [expr {[llength $eco_ladder] - 1}]
        set index_of [dict create]
        set status [dict create]
        set wishes [eco_read_table [eco_env ECO_WISH]]
        dict for {pin index} $wishes {
            eco_delay $pin [lindex $eco_ladder $index]
            dict set index_of $pin $index
            dict set status $pin wished
        }
        for {set pass 1} {$pass <= 4} {incr pass} {
            set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 5000 \
                          -endpoint_path_count 1]
            set pins {}
            foreach end $ends {
                set name [get_full_name [get_property $end endpoint]]
                # output ports are left to the port budgets
                if {[string first / $name] < 0} continue
                if {$::eco_test_mode && [string match ICG* [[[[eco_iterm $name] getInst] getMaster] getName]]} continue
                if {[dict exists $status $name] && [dict get $status $name] in {limited top}} continue
                lappend pins $name
            }
            puts "hold ECO pass $pass: [llength $pins] endpoints under $eco_hold_margin_ps ps at $corner"
            if {![llength $pins]} break
            foreach pin $pins {
                set index [expr {[dict exists $index_of $pin] ? [dict get $index_of $pin] : 0}]
                set start $index
                set hold [eco_slack $pin min]
                while {$hold < $eco_hold_margin_ps && $index < $top} {
                    incr index
                    eco_delay $pin [lindex $eco_ladder $index]
                    set hold [eco_slack $pin min]
                    if {$cap && [eco_slack $pin max] < $eco_setup_margin_ps} {
                        incr index -1
                        eco_delay $pin [lindex $eco_ladder $index]
                        dict set status $pin limited
                        break
                    }
                }
                if {$hold < $eco_hold_margin_ps && $index == $top} { dict set status $pin top }
                if {![dict exists $status $pin]} { dict set status $pin fixed }
                dict set index_of $pin $index
            }
        }
        # wished steps that break setup here come down
        if {$cap} {
            dict for {pin index} $index_of {
                while {$index > 0 && [eco_slack $pin max] < $eco_setup_margin_ps} {
                    incr index -1
                    eco_delay $pin [lindex $eco_ladder $index]
                    dict set status $pin limited
                }
                dict set index_of $pin $index
            }
        }
        set out [open $::env(ECO_OUT) w]
        puts $out "# generated by flow/eco.tcl (hold step) from $eco_from at $corner with [file tail $sdc_file]"
        puts $out "# pin\tladder step\thold slack ps\tsetup slack ps\tstatus"
        set limited 0
        foreach pin [lsort [dict keys $index_of]] {
            set index [dict get $index_of $pin]
            if {[dict get $status $pin] in {limited top}} { incr limited }
            puts $out [format "%s\t%d\t%.1f\t%.1f\t%s" $pin $index [eco_slack $pin min] [eco_slack $pin max] [dict get $status $pin]]
        }
        close $out
        puts "hold ECO at $corner: [dict size $index_of] pins with delay cells, $limited not mended"
        report_worst_slack -min
        report_worst_slack -max
    }

    route {
        # the nets that earlier tries of this route named, one a line
        proc eco_route_listed {} {
            set file [eco_env ECO_ROUTE_NETS]
            if {$file eq "" || ![file exists $file]} { return {} }
            set in [open $file]
            set names [split [string trim [read $in]] "\n"]
            close $in
            return $names
        }
        load_stage $eco_from
        foreach file [eco_env ECO_EDITS] { source $file }
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set delays [eco_read_table [eco_env ECO_DELAYS]]
        dict for {pin index} $delays { eco_delay $pin [lindex $eco_ladder $index] }
        puts "ECO: [dict size $delays] pins with delay cells, [dict size $::eco_changed] instances added or moved"

        # only the new and moved cells are legalized, with a site of room on
        # each side
        set block [ord::get_db_block]
        set unlocked {}
        foreach inst [$block getInsts] {
            if {[dict exists $::eco_changed [$inst getName]]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend unlocked $inst
            }
        }
        set padded {}
        foreach name [dict keys $::eco_changed] {
            set cell [get_cells -quiet $name]
            if {[llength $cell] != 1} { error "no cell for instance $name" }
            lappend padded $cell
        }
        if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
        detailed_placement
        foreach inst $unlocked { $inst setPlacementStatus PLACED }
        check_placement

        # the signal nets are routed again, globally and then in detail, with
        # the route stage's settings; clock nets keep their wires unless a
        # changed cell is on them. an incremental detailed route of the
        # touched nets and their row neighbours stopped twice on a pin
        # without an access point (DRT-1231) on an untouched register, and
        # with the nets of every cell within 1 um (2,513 nets) it left 439
        # violations after 64 iterations. with the clock nets routed anew as
        # well, 52 hold endpoints at FF missed by up to 14.3 ps at sign-off
        # where the ECO's analysis had left them 8 ps; new clock wires are
        # one cause of such a shift that keeping them rules out.
        set touched [dict create]
        foreach name [dict keys $::eco_changed] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} { dict set touched [$net getName] 1 }
            }
        }
        proc eco_unroute_all {block touched keep_clocks} {
            set count 0
            foreach net [$block getNets] {
                if {[$net isSpecial]} continue
                if {$keep_clocks && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr count
                }
            }
            return $count
        }
        # with ECO_ROUTE_SCOPE=touched only the nets of changed cells lose
        # their wires, so that the other nets keep their parasitics: each
        # full route moved some nets from under 290 ps to over the 320 ps
        # slew limit at SS
        if {[eco_env ECO_ROUTE_SCOPE all] eq "touched"} {
            set count 0
            foreach name [dict keys $touched] {
                set wire [[$block findNet $name] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr count
                }
            }
            puts "ECO: wires of $count touched nets removed, the other nets kept"
            # the nets that earlier tries of this route named
            set listed [eco_route_listed]
            set count 0
            foreach name $listed {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "ECO: no net $name in [eco_env ECO_ROUTE_NETS]" }
                dict set touched $name 1
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr count
                }
            }
            if {[llength $listed]} { puts "ECO: wires of $count more nets removed, named by earlier tries" }
        } else {
            puts "ECO: wires of [eco_unroute_all $block $touched 1] nets removed, untouched clock nets kept"
        }
        routing_layers
        global_route -congestion_iterations 30 -congestion_report_file $build/reports/$::env(ECO_TO)_congestion.rpt -verbose
        repair_antennas -iterations 5 -ratio_margin 20
        check_placement
        trunk_guides_high
        # one detailed route a session: after a route that stopped (a pin
        # without an access point, DRT-1231, on a net that kept its wire) a
        # second detailed_route in the same session kept the stopped route's
        # violations (641 in the clean run's first round, the same count and
        # nets in each of three tries, each with those nets' wires removed),
        # while a fresh session with the named net's wire removed routed
        # clean in three iterations. so a route that stops or ends with
        # violations adds the nets it names to ECO_ROUTE_NETS and exits with
        # status 3, and the Makefile starts the next try; status 4 says that
        # it named no net that was not listed already.
        proc eco_detailed_route {} {
            upvar #0 build build
            file delete -force $build/reports/$::env(ECO_TO)_drc.rpt
            detailed_route -output_drc $build/reports/$::env(ECO_TO)_drc.rpt -droute_end_iter 64 -verbose 1
        }
        # the nets that the route's stop or its violations name, special
        # nets left out; an empty list when there is neither
        proc eco_route_culprits {block stopped drt_log} {
            upvar #0 build build
            set names {}
            if {$stopped} {
                set in [open $drt_log]
                set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $in]]
                close $in
                foreach {line pin} $pins {
                    set slash [string last / $pin]
                    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
                    if {$inst eq "NULL"} { error "ECO: no instance for pin $pin named by DRT-1231" }
                    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
                    if {$iterm eq "NULL"} { error "ECO: no pin $pin named by DRT-1231" }
                    set net [$iterm getNet]
                    if {$net ne "NULL"} { lappend names [$net getName] }
                }
            } else {
                set report $build/reports/$::env(ECO_TO)_drc.rpt
                if {![file exists $report]} { error "ECO: detailed routing wrote no report $report" }
                set in [open $report]
                set text [read $in]
                close $in
                set count [regexp -all -line {^violation type:} $text]
                foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} { error "ECO: no net $name named in $report" }
                    if {![$net isSpecial]} { lappend names $name }
                }
                if {$count && ![llength $names]} { error "ECO: $count violations in $report name no signal net" }
            }
            return [lsort -unique $names]
        }
        set drt_log $build/logs/$::env(ECO_TO)_drt.log
        set stopped [catch {tee -file $drt_log eco_detailed_route} message]
        set culprits [eco_route_culprits $block $stopped $drt_log]
        if {[llength $culprits]} {
            set cause [expr {$stopped ? "stopped ($message)" : "ended with violations"}]
            if {[eco_env ECO_ROUTE_SCOPE all] ne "touched"} {
                error "ECO: the route of every signal net $cause ($build/reports/$::env(ECO_TO)_drc.rpt)"
            }
            set listed [eco_route_listed]
            set new {}
            foreach name $culprits {
                if {$name ni $listed} { lappend new $name }
            }
            puts "ECO: detailed routing $cause naming [llength $culprits] nets, [llength $new] not listed before"
            if {![llength $new]} { exit 4 }
            set out [open [eco_env ECO_ROUTE_NETS] a]
            foreach name $new { puts $out $name }
            close $out
            exit 3
        }
        # saved ahead of the reports
        save_stage $::env(ECO_TO)
        check_antennas -report_file $build/reports/$::env(ECO_TO)_antenna.rpt
        set_propagated_clock [all_clocks]
        prepare_repair
        estimate_parasitics -global_routing
        report_stage $::env(ECO_TO)
    }

    default { error "unknown ECO_STEP $eco_step" }
}

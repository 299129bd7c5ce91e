source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# crossing registers
proc register_clock_pin {pin} {
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {[llength $clock_pin]} { return $clock_pin }
    return ""
}

proc crossing_registers {first second} {
    set found [dict create $first {} $second {}]
    foreach {from to} [list $first $second $second $first] {
        foreach delay {min max} {
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                             -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end is_gated_clock]} continue
                set launch [register_clock_pin [[[$end path] start_path] pin]]
                if {$launch eq ""} continue
                dict set found $to [get_full_name [[$end target_clk_path] pin]] [[$end target_clk_path] pin]
                dict set found $from [get_full_name $launch] $launch
            }
        }
    }
    return $found
}

proc mean_arrival {clock pins corner} {
    find_timing_paths -path_delay max -group_path_count 1
    set total 0.0
    set count 0
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock $corner]} continue
        set total [expr {$total + [dict get $times $clock $corner]}]
        incr count
    }
    return [expr {$count ? 1e12 * $total / $count : 0.0}]
}

set crossing_pairs {{clk_core clk_d4} {clk_core clk_d2}}

proc crossing_sets {} {
    global crossing_pairs
    set found {}
    foreach pair $crossing_pairs {
        dict set found $pair [crossing_registers {*}$pair]
    }
    return $found
}

proc crossing_arrivals {sets} {
    global corners
    set found {}
    dict for {pair registers} $sets {
        foreach clock $pair {
            foreach corner $corners {
                dict set found $pair $clock $corner [mean_arrival $clock [dict values [dict get $registers $clock]] $corner]
            }
        }
    }
    return $found
}

# single-corner measurement
# with both corners loaded a divided clock keeps the slow latency up to its
# divider at the fast corner too (45 ps on clk_d4), so the fast arrivals are
# taken in a session of their own with only that corner loaded.
if {[info exists ::env(CTS_ARRIVALS)]} {
    read_db $::env(CTS_ARRIVALS)
    prepare_repair
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "crossing arrivals [crossing_arrivals [crossing_sets]]"
    return
}

proc fast_corner_arrivals {} {
    global build
    set database $build/4_cts_arrivals.odb
    write_db $database
    set ::env(VIEW_CORNER) ff
    set ::env(CTS_ARRIVALS) $database
    # the session ends on a return from the script, which openroad counts as a
    # failure, so its output is judged by the result line alone
    catch {exec -ignorestderr openroad -no_splash -exit $::env(FLOW_DIR)/cts.tcl} output
    unset ::env(VIEW_CORNER) ::env(CTS_ARRIVALS)
    file delete $database
    if {![regexp -line {^crossing arrivals (.*)$} $output -> found]} {
        error "fast-corner arrival session gave no result"
    }
    return $found
}

load_stage 3_place
read_sdc $sdc_file
prepare_repair
set block [ord::get_db_block]

# memory clock pins
# the tree builder puts the memories on a separate macro tree that arrives far
# from their registers, so their clock pins are taken off before the tree and
# joined to it again afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend memory_clocks $iterm [$net getName]
        $iterm disconnect
    }
}

# tree
# the tree builder delayed the clock into each divider and functional gate to
# the registers' own latency, and the trees behind the gates came on top of
# it (clk_d4 at 671 ps against 275 for clk_core), so it adds no such delay.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -apply_ndr none -no_insertion_delay
repair_clock_nets

# the memory gets its own buffer beside its clock pin, fed from the net that
# feeds the nearest leaf buffer, so that it is clocked at about the time of
# the registers of that leaf.
proc nearest_leaf_driver {iterm root} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e18
    set pending [list [[ord::get_db_block] findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flop 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            # a functional gate's subtree is not followed, because its clock stops
            # whenever the gate's enable is low
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                set drives_flop 1
            }
        }
        set driver [$net getFirstOutput]
        if {!$drives_flop || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    return $best
}

# leaves are found for every memory before any buffer is added, and the two
# clock pins of a register file share one buffer
set memory_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set feeds {}
foreach {iterm root} $memory_clocks {
    set key "[[$iterm getInst] getName] $root"
    if {![dict exists $feeds $key]} {
        dict set feeds $key [list [nearest_leaf_driver $iterm $root] {}]
    }
    set entry [dict get $feeds $key]
    dict set feeds $key [list [lindex $entry 0] [concat [lindex $entry 1] [list $iterm]]]
}
set count 0
dict for {key entry} $feeds {
    lassign $key macro root
    lassign $entry leaf iterms
    if {$leaf eq ""} {
        foreach iterm $iterms { $iterm connect [$block findNet $root] }
        puts "memory clock: $macro on $root, no leaf buffer found"
        continue
    }
    set buffer [odb::dbInst_create $block $memory_buffer memory_clock_buffer_$count]
    set net [odb::dbNet_create $block memory_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set pin [[lindex $iterms 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "memory clock: $macro beside [$leaf getName]"
    incr count
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# crossing evening
# delaying whole leaf nets of the earlier side evened the mean arrivals at
# the crossings, but it also moved those registers against the rest of
# their own domain (clk_core skew 328 ps, hold -227 ps), so the stage runs
# without it until the trunk and taps carry the evening.
if {$crossing_evening} {
    # the slow corner is read in this session. the fast corner is read once in a
    # session of its own, and later changes are added to it from this session,
    # where the offset of a divided clock stays the same under leaf changes.
    set crossing_limit_ps 30
    set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                     HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set sets [crossing_sets]
    set session_before [crossing_arrivals $sets]
    set fast_before [fast_corner_arrivals]

    proc current_arrivals {sets} {
        global session_before fast_before
        set found [crossing_arrivals $sets]
        dict for {pair clocks} $found {
            dict for {clock times} $clocks {
                set shift [expr {[dict get $times ff] - [dict get $session_before $pair $clock ff]}]
                dict set found $pair $clock ff [expr {[dict get $fast_before $pair $clock ff] + $shift}]
            }
        }
        return $found
    }

    proc crossing_gaps {arrivals pair} {
        lassign $pair first second
        set gaps {}
        foreach corner {ss ff} {
            lappend gaps [expr {[dict get $arrivals $pair $second $corner] - [dict get $arrivals $pair $first $corner]}]
        }
        return $gaps
    }

    set before [current_arrivals $sets]
    set delayed {}
    set delay_buffers {}
    foreach pair $crossing_pairs {
        lassign [crossing_gaps [current_arrivals $sets] $pair] slow_gap fast_gap
        if {abs($slow_gap) <= $crossing_limit_ps && abs($fast_gap) <= $crossing_limit_ps} continue
        set earlier [lindex $pair [expr {$slow_gap + $fast_gap > 0 ? 0 : 1}]]

        # split the crossing registers off their leaf nets
        set by_net {}
        dict for {name pin} [dict get $sets $pair $earlier] {
            if {$name in $delayed} continue
            lappend delayed $name
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set pair_buffers {}
        dict for {net pins} $by_net {
            set name crossing_delay_[llength $delay_buffers]
            insert_buffer -net $net -load_pins $pins -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells 0]] 0] \
                -buffer_name $name -net_name $name
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
                incr x $px
                incr y $py
            }
            # insert_buffer adds a number to the names it is given
            set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            set buffer [[$net getFirstOutput] getInst]
            $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
            $net setSigType CLOCK
            lappend delay_buffers [$buffer getName]
            lappend pair_buffers [$buffer getName]
        }
        estimate_parasitics -placement

        # strongest to weakest delay cell, keeping the one with the smaller worse gap
        set best ""
        set best_gap 1e9
        foreach cell $delay_cells {
            foreach name $pair_buffers { replace_cell $name [lindex [get_lib_cells */$cell] 0] }
            set gap [tcl::mathfunc::max {*}[lmap value [crossing_gaps [current_arrivals $sets] $pair] {expr {abs($value)}}]]
            puts [format "crossing %s: %s on %d leaves, worse gap %.1f ps" [join $pair /] $cell [llength $pair_buffers] $gap]
            if {$gap < $best_gap} {
                set best $cell
                set best_gap $gap
            }
        }
        foreach name $pair_buffers { replace_cell $name [lindex [get_lib_cells */$best] 0] }
        # insert_buffer stops on EST-0104 after these swaps unless parasitics are estimated again
        estimate_parasitics -placement
        puts "crossing [join $pair /]: $earlier delayed by $best"
    }
    estimate_parasitics -placement
    set after [current_arrivals $sets]
    set fast_after [fast_corner_arrivals]

    proc arrival_text {arrivals pair clock corner} {
        if {![dict exists $arrivals $pair $clock $corner]} { return "n/a" }
        return [format %.1f [dict get $arrivals $pair $clock $corner]]
    }

    proc gap_text {arrivals pair corner} {
        lassign $pair first second
        if {![dict exists $arrivals $pair $first $corner] || ![dict exists $arrivals $pair $second $corner]} { return "n/a" }
        return [format %.1f [expr {[dict get $arrivals $pair $second $corner] - [dict get $arrivals $pair $first $corner]}]]
    }

    set crossing_table {}
    lappend crossing_table [format "%-18s %-6s %-10s %10s %10s %10s" pair corner clock before after "fast check"]
    foreach pair $crossing_pairs {
        foreach corner {ss ff} {
            foreach clock $pair {
                set check [expr {$corner eq "ff" ? [arrival_text $fast_after $pair $clock ff] : "-"}]
                lappend crossing_table [format "%-18s %-6s %-10s %10s %10s %10s" [join $pair /] $corner $clock \
                    [arrival_text $before $pair $clock $corner] [arrival_text $after $pair $clock $corner] $check]
            }
            set check [expr {$corner eq "ff" ? [gap_text $fast_after $pair ff] : "-"}]
            lappend crossing_table [format "%-18s %-6s %-10s %10s %10s %10s" [join $pair /] $corner difference \
                [gap_text $before $pair $corner] [gap_text $after $pair $corner] $check]
        }
    }
    lappend crossing_table "delay cells added: [llength $delay_buffers]"
    puts [join $crossing_table \n]
}

# repair at both corners
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
# the scan hops between subtrees miss hold by more than the buffer cap can
# mend, and the repair stops with RSZ-0060 when the cap is reached
if {[catch {repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
        -repair_tns 100 -max_passes 10 -max_buffer_percent $hold_buffer_percent} message]} {
    puts "timing repair stopped: $message"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -setup >> $build/reports/4_cts.txt
report_clock_skew -hold >> $build/reports/4_cts.txt
set file [open $build/reports/4_cts.txt a]
foreach corner $corners {
    foreach clock {clk_core clk_d2 clk_d4 clk_fab} {
        puts $file [format "mean arrival %s %s %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
    }
}
if {$crossing_evening} {
    puts $file "\ncrossing registers, mean arrival in ps (fast check: own session with only ff loaded)"
    puts $file [join $crossing_table \n]
}
close $file
save_stage 4_cts

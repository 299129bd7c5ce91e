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

set crossing_pairs {{clk_core clk_d4} {clk_core clk_d2}}

proc crossing_sets {} {
    global crossing_pairs
    set found {}
    foreach pair $crossing_pairs {
        dict set found $pair [crossing_registers {*}$pair]
    }
    return $found
}

# the tree and the memory clocks are kept as 4_1_cts_tree, so that the steps
# after them can be run again from it (CTS_FROM_TREE=1)
if {[info exists ::env(CTS_FROM_TREE)] && $::env(CTS_FROM_TREE)} {
    load_stage 4_1_cts_tree
    read_sdc $sdc_file
    prepare_repair
    set block [ord::get_db_block]
} else {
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
        -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
        -apply_ndr none -no_insertion_delay {*}$cts_options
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
    set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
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
    save_stage 4_1_cts_tree
    if {[info exists ::env(CTS_TREE_ONLY)]} { exit 0 }
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# divider gates moved up the clk_core tree
source $::env(FLOW_DIR)/clock_moves.tcl
source $::env(FLOW_DIR)/divider_taps.tcl
estimate_parasitics -placement

# crossing registers toward the clk_core mean
if {$crossing_evening} {
    source $::env(FLOW_DIR)/crossing_evening.tcl
    estimate_parasitics -placement
}

# scan order by clock leaf, now that the leaves exist
source $::env(FLOW_DIR)/scan_reorder.tcl
estimate_parasitics -placement

# registers on port paths near their clock's mean arrival
source $::env(FLOW_DIR)/port_registers.tcl

# setup repair at both corners
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
# hold is repaired in sessions of one corner each (hold.tcl)
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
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
puts $file "\n$divider_summary"
puts $file $divider_header
foreach row $divider_rows { puts $file $row }
puts $file "\n$port_summary"
puts $file [format "%-48s %-9s %7s %7s  %s" "register clock pin" clock before after "change (offsets from the mean, ps at SS)"]
foreach line $port_table { puts $file $line }
if {$crossing_evening} { puts $file "\n$crossing_summary" }
close $file
save_stage 4_cts

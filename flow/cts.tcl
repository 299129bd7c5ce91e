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

# the tree is kept as 4_1_cts_tree, so that the steps after it can be run
# again from it (CTS_FROM_TREE=1)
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

    # with both corners loaded a divided clock's slow-corner arrival reads
    # about 40 ps early (clk_d4 mean 289.1 ps against 328.9 ps in a session
    # of SS alone), and the evening compares the divided clocks with
    # clk_core, so the tree and its evening run in a session of SS alone
    if {$corners ne "ss"} { error "the clock tree runs with VIEW_CORNER=ss, not with $corners" }
    source $::env(FLOW_DIR)/clock_htree.tcl
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $::env(FLOW_DIR)/clock_moves.tcl
    source $::env(FLOW_DIR)/clock_leaves.tcl
    estimate_parasitics -placement
    file mkdir $build/reports
    set file [open $build/reports/4_1_cts_tree.txt w]
    puts $file $leaf_summary
    if {$crossing_evening} {
        source $::env(FLOW_DIR)/crossing_evening.tcl
        puts $file $crossing_summary
    }
    close $file
    save_stage 4_1_cts_tree
    if {[info exists ::env(CTS_TREE_ONLY)]} { exit 0 }
}

# port budgets follow the tree from here on
estimate_parasitics -placement
read_timing_sdc
source $::env(FLOW_DIR)/clock_moves.tcl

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
set tree_report [open $build/reports/4_1_cts_tree.txt]
puts $file "\n[string trim [read $tree_report]]"
close $tree_report
puts $file "\n$port_summary"
puts $file [format "%-48s %-9s %7s %7s  %s" "register clock pin" clock before after "change (offsets from the mean, ps at SS)"]
foreach line $port_table { puts $file $line }
close $file
save_stage 4_cts

# scan order by clock leaf
# the stitch ran before the tree, so hops joined leaves up to the domain's
# skew apart and missed hold. each domain segment of a chain is walked leaf
# by leaf from the latest slow-corner arrival to the earliest, so that a hop
# never goes to a leaf clocked later by more than one arrival step.
package require json

set arrival_bin_ps 15.0
set block [ord::get_db_block]
set chain_file $build/scan_chains_stitched.json
set file [open $chain_file]
set chain_data [json::json2dict [read $file]]
close $file

proc reorder_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc reorder_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "scan reorder: no instance $name" }
    return $inst
}

# slow-corner clock arrival at a flop's clock pin, in ps
proc reorder_arrival {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] == 0} { error "scan reorder: [$inst getName] has no CLK pin" }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set found {}
    dict for {clock corners} $times {
        if {[dict exists $corners ss]} { lappend found [dict get $corners ss] }
    }
    if {[llength $found] == 0} { error "scan reorder: no slow-corner clock arrival at [$inst getName]/CLK" }
    return [expr {1e12 * [tcl::mathfunc::max {*}$found]}]
}

proc reorder_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# nearest-neighbour walk over items {key x y} from point (x, y)
proc reorder_walk {items x y} {
    set walk {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend walk [lindex $item 0]
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $walk
}

proc reorder_segment {insts x y} {
    global arrival_bin_ps
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set bins [dict create]
    dict for {net members} $leaves {
        set arrival [reorder_arrival [lindex $members 0]]
        dict lappend bins [expr {int(floor($arrival / $arrival_bin_ps))}] $net
    }
    set order {}
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
        set items [lmap net [dict get $bins $bin] {
            concat [list $net] [reorder_centre [dict get $leaves $net]]
        }]
        foreach net [reorder_walk $items $x $y] {
            set items [lmap inst [dict get $leaves $net] {
                concat [list $inst] [$inst getLocation]
            }]
            foreach inst [reorder_walk $items $x $y] {
                lappend order $inst
                lassign [$inst getLocation] x y
            }
        }
    }
    return $order
}

# a buffer or net left without loads by the rewiring is removed, back to the
# first net that still has a load or a port
proc reorder_remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [reorder_net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            # a flop output that only fed the chain
            if {[string match scan_chain_* [$net getName]]} { odb::dbNet_destroy $net }
            return
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc reorder_output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc reorder_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# the load on the old last flop's output that leads to scan_out, through
# buffers that drive nothing else. a buffer that also drives logic stays
# where it is, since moving its input moved that logic to the new last flop
# and broke it (found by sign-off's equivalence and gate-level checks)
proc reorder_port_load {port last} {
    set net [$port getNet]
    set load $port
    set source [[$last findITerm QN] getNet]
    while {$net ne $source && [reorder_load_count $net] == 1} {
        set driver [reorder_net_driver $net]
        if {$driver eq "NULL"} { error "scan reorder: [$port getName] is not driven" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            error "scan reorder: [$port getName] is driven through [$inst getName], not the chain's last flop"
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    # a shared buffer must still hang from the last flop
    set upstream $net
    while {$upstream ne $source} {
        set driver [reorder_net_driver $upstream]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            error "scan reorder: [$port getName] does not hang from the chain's last flop [$last getName]"
        }
        set upstream [[[$driver getInst] findITerm A] getNet]
    }
    return $load
}

proc reorder_is_first_stage {inst} {
    return [string match *stage_1* [$inst getName]]
}

sta::worst_slack_cmd max
set new_chains {}
set report {}
set total_flops 0
set total_lockups 0
set hops_before 0
set hops_after 0
foreach chain [dict get $chain_data chains] {
    set k [dict get $chain index]
    set insts [lmap name [dict get $chain flops] {reorder_find_inst $name}]
    set lockups [dict get $chain lockups]
    set cuts [concat [list 0] [lmap lockup $lockups {dict get $lockup before}] [list [llength $insts]]]
    set first [lindex $insts 0]
    set last [lindex $insts end]
    set start_net [[$first findITerm SI] getNet]
    set port [[ord::get_db_block] findBTerm [dict get $chain scan_out]]
    set port_load [reorder_port_load $port $last]

    # leaf changes along the chain before the new order
    set previous ""
    foreach inst $insts {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr hops_before }
        set previous $leaf
    }

    # new order, segment by segment, each walk starting where the last ended
    set order {}
    lassign [$first getLocation] x y
    for {set s 0} {$s < [llength $cuts] - 1} {incr s} {
        set segment [lrange $insts [lindex $cuts $s] [expr {[lindex $cuts [expr {$s + 1}]] - 1}]]
        set walked [reorder_segment $segment $x $y]
        # no segment ends on a synchronizer's first stage: at the chain's end
        # its output would reach a port, and before a lockup latch the
        # latch's data pin, straight from a metastable node (sign-off's
        # crossings check failed u_rst_d2.stage_1 feeding scan_lockup_1_2)
        set position [expr {[llength $walked] - 1}]
        while {$position > 0 && [reorder_is_first_stage [lindex $walked $position]]} {
            set earlier [lindex $walked [expr {$position - 1}]]
            lset walked [expr {$position - 1}] [lindex $walked $position]
            lset walked $position $earlier
            incr position -1
        }
        if {[reorder_is_first_stage [lindex $walked end]]} { error "scan reorder: chain $k segment $s has no legal last flop" }
        lappend order {*}$walked
        lassign [[lindex $walked end] getLocation] x y
    }
    if {[llength $order] != [llength $insts] || [llength [lsort -unique $order]] != [llength $insts]} {
        error "scan reorder: chain $k lost or repeated flops"
    }

    # rewiring: every scan input and lockup is taken off its net first
    set freed {}
    foreach inst $insts {
        set iterm [$inst findITerm SI]
        lappend freed [[$iterm getNet] getName]
        $iterm disconnect
    }
    set latches [lmap lockup $lockups {reorder_find_inst [dict get $lockup name]}]
    foreach latch $latches {
        foreach pin {D CLK} {
            set iterm [$latch findITerm $pin]
            if {$pin eq "D"} { lappend freed [[$iterm getNet] getName] }
            $iterm disconnect
        }
    }
    set port_net [$port_load getNet]
    $port_load disconnect
    lappend freed [$port_net getName]

    set net $start_net
    set index 0
    set previous_inst ""
    set lockup_at [dict create]
    foreach lockup $lockups latch $latches { dict set lockup_at [dict get $lockup before] $latch }
    foreach inst $order {
        if {[dict exists $lockup_at $index]} {
            set latch [dict get $lockup_at $index]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            lassign [$previous_inst getLocation] lx ly
            $latch setLocation $lx $ly
            set net [[$latch findITerm Q] getNet]
        }
        [$inst findITerm SI] connect $net
        set net [reorder_output_net $inst scan_chain_${k}_$index]
        set previous_inst $inst
        incr index
    }
    $port_load connect $net
    # a net is looked up by name, since an earlier removal may have taken it
    foreach name [lsort -unique $freed] {
        set old [$block findNet $name]
        if {$old ne "NULL"} { reorder_remove_unloaded $old }
    }

    set previous ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr hops_after }
        set previous $leaf
    }
    set names [lmap inst $order {$inst getName}]
    dict set chain flops $names
    lappend new_chains $chain
    incr total_flops [llength $order]
    incr total_lockups [llength $lockups]
    lappend report [format "%-6d %-7d %-24s %-8d %-6s %s  %s" $k [llength $order] [join [dict get $chain domains] ,] \
        [llength $lockups] [expr {[dict get $chain parity] ? "odd" : "even"}] [lindex $names 0] [lindex $names end]]
}

source $::env(FLOW_DIR)/scan_report.tcl
write_scan_chains $build $new_chains $report $total_flops $total_lockups \
    [list "ordered by clock leaf after the clock tree: $hops_before leaf changes along the chains before, $hops_after after"]
puts "scan reorder: $total_flops flops, leaf changes along the chains $hops_before before, $hops_after after"

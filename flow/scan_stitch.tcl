set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# clock domains
# a flop's clock is traced through buffers, inverters and functional clock
# gates up to a divider gate, the clk_fab mux or the clk_core port.
set fab_port_net [[$block findBTerm clk_fab] getNet]
set fab_mux {}
foreach iterm [$fab_port_net getITerms] {
    lappend fab_mux [[$iterm getInst] getName]
}
set domain_of_net [dict create]

proc clock_domain {net} {
    global domain_of_net fab_mux
    set start $net
    while {1} {
        set name [$net getName]
        if {[dict exists $domain_of_net $name]} {
            set domain [dict get $domain_of_net $name]
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {$ports ne {clk_core}} { error "scan stitch: clock net $name has no known source" }
            set domain clk_core
            break
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $fab_mux $inst_name] >= 0} {
            set domain clk_fab
        } elseif {[string match u_div_d2.* $inst_name]} {
            set domain clk_d2
        } elseif {[string match u_div_d4_*.* $inst_name]} {
            set domain clk_d4
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        } else {
            error "scan stitch: clock net $name is driven by $inst_name ($master)"
        }
        break
    }
    dict set domain_of_net [$start getName] $domain
    return $domain
}

# clk_fab goes between the other domains so that no chain starts or ends on it.
# the scan ports are timed on clk_core, and clk_fab is asynchronous to that in
# func mode, so a clk_fab flop at a port showed -865 ps against scan_out.
set domains {clk_core clk_fab clk_d2 clk_d4}
set flops [dict create]
foreach domain $domains { dict set flops $domain {} }
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain $inst
}

# placement order
# each domain is walked in horizontal bands, alternating direction, with the
# band height chosen to balance the run along a band against the steps between
# bands. every other domain is walked top down so that the join between domains
# stays short.
proc serpentine {insts reverse} {
    global row_height
    if {[llength $insts] == 0} { return {} }
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band_rows [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $insts]) / $row_height))}]
    set band_height [expr {$band_rows * $row_height}]
    set keyed {}
    foreach inst $insts x $xs y $ys {
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered [lmap item [lsort -integer -index 1 $keyed] {set item}]
    set ordered [lsort -integer -index 0 $ordered]
    if {$reverse} { set ordered [lreverse $ordered] }
    return [lmap item $ordered {lindex $item 2}]
}

set sequence {}
set reverse 0
foreach domain $domains {
    foreach inst [serpentine [dict get $flops $domain] $reverse] {
        lappend sequence [list $inst $domain]
    }
    if {[llength [dict get $flops $domain]] > 0} { set reverse [expr {!$reverse}] }
}

# chain cuts
# the walk is cut into equal pieces, so that lengths differ by one flop at most
# and a domain change happens only where a piece spans two domains.
set total [llength $sequence]
if {$total < $chain_count} { error "scan stitch: only $total scan flops" }
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $sequence $first $last]
}

# chain ends
# a chain must not end on a synchronizer's first stage, because its output then
# reaches a port straight from a metastable node. such a flop is moved up.
proc is_first_stage {inst} {
    return [string match *stage_1* [$inst getName]]
}
set chains [lmap chain $chains {
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [is_first_stage [lindex $chain $position 0]]} {
        set earlier [lindex $chain [expr {$position - 1}]]
        lset chain [expr {$position - 1}] [lindex $chain $position]
        lset chain $position $earlier
        incr position -1
    }
    if {[is_first_stage [lindex $chain end 0]]} { error "scan stitch: no legal last flop" }
    set chain
}]

# self-loops from the flop swap
foreach chain $chains {
    foreach item $chain {
        [[lindex $item 0] findITerm SI] disconnect
    }
}
set loop_nets {}
foreach net [$block getNets] {
    if {[string match *_scan [$net getName]]} { lappend loop_nets $net }
}
foreach net $loop_nets { odb::dbNet_destroy $net }

proc output_net {inst name} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# constant drivers of scan_out
# the output buffers and any tie cell left without loads are removed.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0} return
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|TIE)} $master]} return
        set upstream NULL
        if {[$inst findITerm A] ne "NULL"} { set upstream [[$inst findITerm A] getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# stitching
set report {}
set json_chains {}
set lockup_total 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set previous_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set previous_domain {}
    set previous_inst {}
    set chain_domains {}
    set lockups {}
    set index 0
    foreach item $chain {
        lassign $item inst domain
        if {$previous_domain ne {} && $domain ne $previous_domain} {
            set latch_name scan_lockup_${k}_[llength $lockups]
            set latch [odb::dbInst_create $block $lockup_master $latch_name]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $previous_net
            lappend lockups [list $latch_name $index]
        }
        if {[lsearch -exact $chain_domains $domain] < 0} { lappend chain_domains $domain }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst scan_chain_${k}_$index]
        set previous_domain $domain
        set previous_inst $inst
        incr index
    }

    set port [$block findBTerm "scan_out\[$k\]"]
    set old_net [$port getNet]
    $port disconnect
    remove_unloaded $old_net
    $port connect $previous_net

    set length [llength $chain]
    set parity [expr {$length % 2}]
    incr lockup_total [llength $lockups]
    set names [lmap item $chain {[lindex $item 0] getName}]
    lappend report [format "%-6d %-7d %-24s %-8d %-6s %s  %s" $k $length [join $chain_domains ,] \
        [llength $lockups] [expr {$parity ? "odd" : "even"}] [lindex $names 0] [lindex $names end]]
    lappend json_chains [dict create index $k scan_in "scan_in\[$k\]" scan_out "scan_out\[$k\]" parity $parity \
        domains $chain_domains flops $names \
        lockups [lmap lockup $lockups {dict create name [lindex $lockup 0] before [lindex $lockup 1]}]]
}


# chain report and chain file
set notes [lmap domain $domains {format "%-9s %d flops" $domain [llength [dict get $flops $domain]]}]
source $::env(FLOW_DIR)/scan_report.tcl
write_scan_chains $build $json_chains $report $total $lockup_total $notes
# the stitch's own order is kept apart, since the clock tree stage reorders
# the chains from it and rewrites scan_chains.json
file copy -force $build/scan_chains.json $build/scan_chains_stitched.json

puts "scan stitch: $chain_count chains, $total flops, $lockup_total lockup latches"
foreach line $report { puts "  $line" }

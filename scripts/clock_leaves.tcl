# per-leaf clock arrival at SS: the registers of one clock grouped by the
# net below their second-stage cell (a clock gate or an H-tree cell), each
# leaf's mean, spread and driver, latest first, and the expanded clock paths
# of the latest leaves' latest registers. a diagnosis aid for the H-tree;
# the clock targets are judged by scripts/clock_report.sh.
# usage: CHECK_DB=DB [CHECK_SPEF=SPEF | GR=1] [CLOCK=clk_d4] [SHOW=3] \
#        FLOW_DIR=flow SDC=constraints/sic_func.sdc openroad -exit scripts/clock_leaves.tcl
# parasitics: the SPEF if given, else a fresh global route's with GR=1, else
# placement estimates with clock wires on M5, as the clock tree stage has them.
source $::env(FLOW_DIR)/config.tcl
set corner ss
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [lib_files $corner] $macro_libs] { read_liberty -corner $corner $lib }
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} { read_spef -corner $corner $::env(CHECK_SPEF) } elseif {[info exists ::env(GR)]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
source $::env(FLOW_DIR)/clock_moves.tcl
set block [ord::get_db_block]
sta::worst_slack_cmd max
set want [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_d4"}]
set groups [dict create]
foreach inst [$block getInsts] {
    set cp [$inst findITerm CLK]
    if {$cp eq "NULL" || [$cp getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $times] != 1 || [lindex [dict keys $times] 0] ne $want} continue
    dict lappend groups [[leaf_top $inst] getName] [list $pin [clock_pin_arrival $pin] $inst]
}
set all {}
dict for {k g} $groups { foreach e $g { lappend all [lindex $e 1] } }
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "%s: %d registers, %d leaves, mean %.1f, min %.1f, max %.1f" $want [llength $all] [dict size $groups] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
set rows {}
dict for {k g} $groups {
    set t [lmap e $g {lindex $e 1}]
    set xs [lmap e $g {lindex [[lindex $e 2] getLocation] 0}]
    set ys [lmap e $g {lindex [[lindex $e 2] getLocation] 1}]
    set net [$block findNet $k]
    set drv [[$net getFirstOutput] getInst]
    lassign [$drv getLocation] dx dy
    lappend rows [list [expr {[tcl::mathop::+ {*}$t]/[llength $t]}] $k [llength $g] [tcl::mathfunc::min {*}$t] [tcl::mathfunc::max {*}$t] \
        [format "drv %s %s at %.1f,%.1f sinks x %.1f-%.1f y %.1f-%.1f" [$drv getName] [[$drv getMaster] getName] [expr {$dx/1000.0}] [expr {$dy/1000.0}] \
           [expr {[tcl::mathfunc::min {*}$xs]/1000.0}] [expr {[tcl::mathfunc::max {*}$xs]/1000.0}] [expr {[tcl::mathfunc::min {*}$ys]/1000.0}] [expr {[tcl::mathfunc::max {*}$ys]/1000.0}]]]
}
foreach r [lsort -real -decreasing -index 0 $rows] {
    lassign $r m k n lo hi info
    puts [format "%7.1f %+6.1f n=%3d %6.1f-%6.1f %s | %s" $m [expr {$m-$mean}] $n $lo $hi $k $info]
}
set nshow [expr {[info exists ::env(SHOW)] ? $::env(SHOW) : 3}]
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$nshow-1}]] {
    set g [dict get $groups [lindex $r 1]]
    set e [lindex [lsort -real -decreasing -index 1 $g] 0]
    set inst [lindex $e 2]
    puts "=== latest register of [lindex $r 1]: [$inst getName]"
    report_checks -path_delay min -through [get_pins [$inst getName]/CLK] -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -to [$inst getName] -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/trunk_route.tcl
# the routed database of commit ff2eaa7 after its last ECO round
read_db $::env(TRUNK_FROM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# double spacing on M6 and M7
set rule [$block findNonDefaultRule clock_trunk]
foreach name {M6 M7} {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    $layer_rule setSpacing [expr {2 * [[$tech findLayer $name] getSpacing]}]
}

# every other trunk buffer removed
foreach name {htree_trunk_1 htree_trunk_3} {
    set inst [$block findInst $name]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set loads [lmap it [$out getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
    foreach it $loads { $it disconnect; $it connect $in }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
set count 0
foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
}
puts "wires of $count trunk nets removed"
routing_layers
global_route -congestion_iterations 30 -verbose
trunk_guides_high
detailed_route -output_drc $::env(TRUNK_TO).drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(TRUNK_TO)
report_wire_length -net [join [lmap n [trunk_nets] {$n getName}] " "] -detailed_route -verbose

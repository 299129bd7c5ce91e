source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
prepare_repair

# global route, signal on M2 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_congestion.rpt -verbose

# repair on routed estimates at both corners
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps \
    -repair_tns 100 -max_passes 10
detailed_placement
global_route -start_incremental
global_route -end_incremental
save_stage 5_1_global_route

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter 64 -verbose 1

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/trunk_route.tcl

load_stage 4_5_hold_shift_ff
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
prepare_repair

# global route, signal on M2 to M7
routing_layers
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_congestion.rpt -verbose

# setup repair on routed estimates at both corners
# hold is left to the hold stages and the ECO, because hold repair on
# global-route estimates did not finish its first pass in 20 minutes.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
detailed_placement
global_route -end_incremental

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement

# trunk and H-tree on M6 and M7
trunk_guides_high
save_stage 5_1_global_route

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_route_antenna.rpt

estimate_parasitics -global_routing
report_stage 5_route
save_stage 5_route

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 3_1_global_place
read_sdc $sdc_file
prepare_repair

# electrical repair
# the scan and test enables are constants under the functional case analysis,
# which repair_design leaves alone, but they switch in shift and reach every
# flip-flop. they are released for this repair so that their nets get a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# setup repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage 3_place
write_boxes 3_place
save_stage 3_place

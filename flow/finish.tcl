source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage $::env(FINISH_FROM)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
prepare_repair

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
check_net_names

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing, one parasitics file read for each corner
extract_to $build/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
write_boxes 6_final

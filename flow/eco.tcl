source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 6_final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
prepare_repair

# sign-off parasitics, one file for each corner
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/sic"}]
foreach corner {ss ff} {
    set spef [lindex [glob -nocomplain $signoff_dir/parasitics/*[string toupper $corner]*.spef] 0]
    if {$spef eq ""} { error "no sign-off parasitics for corner $corner under $signoff_dir" }
    read_spef -corner $corner $spef
}

# repair round
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -max_passes 10 \
    -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/7_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v

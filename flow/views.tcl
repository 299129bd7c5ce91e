source $::env(FLOW_DIR)/setup.tcl

set corner $::env(VIEW_CORNER)
load_stage 6_final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/6_final.spef
# the timing model would count the driving cell of the clock port into every
# arc, so the views are written with ideal drivers.
set_drive 0 [all_inputs]

file mkdir $build/views
# one corner a session, because with both loaded the fast view takes the slow
# clock-to-output.
write_timing_model -scene $corner -library_name sic_$corner -cell_name sic $build/views/sic_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/views/sic.lef
    write_verilog $build/views/sic.v
    foreach mode {func shift} {
        file copy -force $::env(FLOW_DIR)/../constraints/sic_$mode.sdc $build/views/sic_$mode.sdc
    }
    file copy -force $build/6_final.spef $build/views/sic.spef
    file copy -force $build/6_final.gds $build/views/sic.gds
}

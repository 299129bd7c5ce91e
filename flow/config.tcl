set design sic
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# libraries
set vt_flavours {LVT RVT SLVT}
set corner_tags {ss SS tt TT ff FF}

proc lib_files {corner} {
    global lib_dir vt_flavours corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    return $files
}

set macro_masters {fakeram7_64x256 fakeregfile_64x64}
set macro_libs [lmap name $macro_masters {string cat $lib_dir/$name.lib}]
set macro_lefs [lmap name $macro_masters {string cat $lef_dir/$name.lef}]
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef}]

# synthesis
set synth_period_ps 941
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# floorplan
set core_utilization 0.54
# outline frozen at RTL freeze (233.658 x 146.07 um core), from the first
# synthesis at the starting utilization
set core_sites 4327
set core_rows 541
set aspect_ratio 1.6
set core_margin 2.16
set site asap7sc7p5t
set macro_halo 2.0
set bank_channel 24.0
set rls_channel 12.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan
set flop_masters {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_port scan_en

# placement and repair
set resize_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL*}
set place_density_step 0.10
# timing is left to the placement repair, because the timing-driven mode took
# 31 of the 33 minutes of placement and gave no better placed slack
set global_placement_modes {-routability_driven}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set setup_margin_ps 0
set hold_margin_ps 10
# hold buffers are capped at 5% of the cells. with both corners in one
# session the divided clocks take the slow corner's latency up to their
# divider at the fast corner too, so the repair also mends some fast-corner
# misses that the sign-off, one corner at a time, does not see (about 200
# endpoints on a clock tree stage database), and the cap leaves room for them.
set hold_buffer_percent 5
set slvt_limit 0.35

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
# leaf clusters are sized for the 60 ps clock-pin slew limit at TT: the tree
# builder's own clusters gave 72 ps on estimated wires and 132 ps once routed
set cts_cluster_size 16
set cts_cluster_diameter 30
set delay_group_pins 4
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
# insertion targets at SS (ps); registers on port paths lie in the band
# [target - port_band_ps, target]
set insertion_targets {clk_core 350 clk_d2 420 clk_d4 420 clk_fab 350}
set port_band_ps 40
# the aim below the target, inside the band
set port_aim_ps 25
# crossing registers evened leaf by leaf after the H-tree
set crossing_evening [expr {[info exists ::env(CROSSING_EVENING)] ? $::env(CROSSING_EVENING) : 1}]

# finishing
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

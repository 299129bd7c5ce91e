source $::env(FLOW_DIR)/setup.tcl

read_physical
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_file
prepare_repair

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# the outline stays as frozen, whatever a later synthesis gives
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height $die_x1 $die_y1 [expr {100 * $start_utilization}]]

initialize_floorplan -site $site -die_area "0 0 $die_x1 $die_y1" \
    -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc place_pair {west east x y} {
    # the west macro is mirrored so that both pin edges face the channel
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set east_x [expr {$x + [um [[$west getMaster] getWidth]] + $::pair_channel}]
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}

set bank_0 [find_macro u_bank.u_ram0.*]
set bank_1 [find_macro u_bank.u_ram1.*]
set bank_width [um [[$bank_0 getMaster] getWidth]]
set bank_height [um [[$bank_0 getMaster] getHeight]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set pair_channel $bank_channel
set bank_x0 [expr {$centre_x - $bank_channel / 2 - $bank_width}]
set bank_x1 [expr {$centre_x + $bank_channel / 2 + $bank_width}]
# place_macro rounds the origin to the M4 track grid, so a flush-north macro
# is rounded down to stay inside the core
proc north_y {height} {
    return [expr {0.048 * floor(($::core_y1 - $height) / 0.048 + 1e-6)}]
}
place_pair $bank_0 $bank_1 $bank_x0 [north_y $bank_height]

set p0 [find_macro u_rls.u_p0.*]
set p1 [find_macro u_rls.u_p1.*]
set p2 [find_macro u_rls.u_p2.*]
set p3 [find_macro u_rls.u_p3.*]
set p_width [um [[$p0 getMaster] getWidth]]
set p_height [um [[$p0 getMaster] getHeight]]
set pair_channel $rls_channel
set rls_x0 [expr {$core_x1 - 2 * $p_width - $rls_channel}]
place_pair $p0 $p1 $rls_x0 $core_y0
place_pair $p2 $p3 $rls_x0 [north_y $p_height]

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel keep-outs
# only buffers may enter the strip in front of a macro's pins, so that the
# pins stay reachable on M4.
set pin_strip 4.0
proc keep_out {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
foreach inst [list $bank_0 $bank_1 $p0 $p1 $p2 $p3] {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [expr {[um [$box yMin]] - $macro_halo}]
    set y1 [expr {[um [$box yMax]] + $macro_halo}]
    if {[$inst getOrient] eq "MY"} {
        keep_out $x1 $y0 [expr {$x1 + $pin_strip}] $y1
    } else {
        keep_out [expr {$x0 - $pin_strip}] $y0 $x0 $y1
    }
}
keep_out [expr {$rls_x0 + $p_width}] $core_y0 [expr {$rls_x0 + $p_width + $rls_channel}] [expr {$core_y0 + $p_height + $macro_halo}]
keep_out [expr {$rls_x0 + $p_width}] [expr {$core_y1 - $p_height - $macro_halo}] [expr {$rls_x0 + $p_width + $rls_channel}] $core_y1

# pins
proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

set side_low [expr {$core_y0 + $p_height + 2 * $macro_halo}]
set side_high [expr {$core_y1 - $p_height - 2 * $macro_halo}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $side_low $side_high] \
    -pin_names [ports tx_*] -group -order
set_io_pin_constraint -region [format "right:%.2f-%.2f" $side_low $side_high] \
    -pin_names [ports rx_* res_*] -group
set north_east_x0 [expr {$bank_x1 + 2 * $macro_halo}]
set north_east_x1 [expr {$rls_x0 - 2 * $macro_halo}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_east_x0 $north_east_x1] \
    -pin_names [ports sched_*] -group
set_io_pin_constraint -region [format "top:%.2f-%.2f" $core_x0 [expr {$bank_x0 - 2 * $macro_halo}]] \
    -pin_names [ports ahb_* clk_fab] -group
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $core_x0 [expr {$core_x0 + 4}]] \
    -pin_names [ports clk_core sync_pulse] -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 8}] $centre_x] \
    -pin_names [ports rst_n test_mode scan_*] -group
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# power grid
source $::env(FLOW_DIR)/pdn.tcl

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

save_stage 2_floorplan
report_design_area

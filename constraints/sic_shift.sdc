set_units -time ps -capacitance fF

# clk_core at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# test_mode opens every divider gate, sends clk_core down the clk_fab tree and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the SRAM macros have a typical view only, so they get 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# every port against clk_core
set core_edge [at_mean_arrival clk_core]
set timed_inputs [get_ports {rst_n scan_en scan_in[*] sync_pulse tx_data[*] tx_valid rx_data[*] rx_valid
                             sched_data[*] sched_valid ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*]
                             ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$core_edge -max 4000 $timed_inputs
set_input_delay {*}$core_edge -min 0 $timed_inputs
set timed_outputs [get_ports {scan_out[*] res_data[*] res_valid sched_ready ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$core_edge -max 4000 $timed_outputs
set_output_delay {*}$core_edge -min 0 $timed_outputs

set_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 941.18 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# divided clocks on the divider gate outputs, the gates' regional clones included
create_generated_clock -name clk_d2 -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_div_d2.u_icg*/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_d2]
set_clock_uncertainty -hold 10 [get_clocks clk_d2]

# one clk_d4 over all seven d4 divider gates and their clones
create_generated_clock -name clk_d4 -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_div_d4_*.u_icg*/GCLK]
set_clock_uncertainty -setup 90 [get_clocks clk_d4]
set_clock_uncertainty -hold 10 [get_clocks clk_d4]

# clk_fab
create_clock -name clk_fab -period 5000 [get_ports clk_fab]
set_clock_uncertainty -setup 150 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan and test are held off in the functional mode, which also makes the
# clock mux pass clk_fab and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# sync pulse
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 380 [get_ports sync_pulse]
set_input_delay {*}$core_edge -min 0 [get_ports sync_pulse]

# transmit reference
set d2_edge [at_mean_arrival clk_d2]
set_input_delay {*}$d2_edge -max 850 [get_ports {tx_data[*] tx_valid}]
set_input_delay {*}$d2_edge -min 0 [get_ports {tx_data[*] tx_valid}]

# receive and residual
set d4_edge [at_mean_arrival clk_d4]
set_input_delay {*}$d4_edge -max 1500 [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$d4_edge -min 0 [get_ports {rx_data[*] rx_valid}]
set_output_delay {*}$d4_edge -max 1880 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$d4_edge -min 0 [get_ports {res_data[*] res_valid}]

# scheduler
set_input_delay {*}$d4_edge -max 2070 [get_ports {sched_data[*] sched_valid}]
set_input_delay {*}$d4_edge -min 0 [get_ports {sched_data[*] sched_valid}]
set_output_delay {*}$d4_edge -max 2070 [get_ports sched_ready]
set_output_delay {*}$d4_edge -min 0 [get_ports sched_ready]

# control port
set fab_edge [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_edge -max 2500 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 2500 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# fabric crossings
# clk_fab is asynchronous to the divided clocks. the handshake holds its data
# until the request has passed a two-flop synchronizer, so data and request are
# bounded to one clk_d4 period and hold is not checked.
set_max_delay -ignore_clock_latency 3764 -from [get_clocks clk_fab] -to [get_clocks clk_d4]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_d4]
set_max_delay -ignore_clock_latency 3764 -from [get_clocks clk_d4] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_d4] -to [get_clocks clk_fab]

# reset
# rst_n is asynchronous and reaches only the first stages of the reset
# synchronizers while test_mode is low. its bound keeps the route within one
# core cycle, and hold is not checked.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# the chains carry no function while scan_en is low, so their ports get
# 400 ps of the core cycle and the shift rate is left to sic_shift.sdc.
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# scan lockup latches
# a chain changes clock domain only through a lockup latch, and that path
# carries shift data alone, into a scan input that scan_en (held low here)
# does not select. each such path crosses to another clock (clk_core to
# clk_fab, clk_fab to clk_d2, clk_d2 to clk_d4), so it is bounded to one core
# cycle and its hold is not checked in this mode; sic_shift.sdc times all of
# them on clk_core, hold included.
set_max_delay -ignore_clock_latency 941 -from [get_cells -quiet scan_lockup_*]
set_false_path -hold -from [get_cells -quiet scan_lockup_*]

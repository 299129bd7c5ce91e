source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# hold repair, one mode and corner a session
# with both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too, so the fast corner showed hold misses
# of up to 160 ps that a session with that corner alone does not, and the
# repair ran out of passes on them ahead of real misses.
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "hold repair needs one corner in VIEW_CORNER" }
load_stage $::env(HOLD_FROM)
prepare_repair
estimate_parasitics -placement
read_timing_sdc
# the delay cells that the platform bars mend a hold miss with one cell
# where buffers took three or more, and the repair gave up on the
# clk_core to clk_d4 snapshot paths at two buffers each
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set_placement_padding -global -left 1 -right 1
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_passes 30 \
        -max_buffer_percent $hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $::env(HOLD_TO)
save_stage $::env(HOLD_TO)

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

load_stage 2_floorplan
read_sdc $sdc_file
prepare_repair

# regions
source $::env(FLOW_DIR)/regions.tcl

# global placement from the seeded regions
# the target density sits a fixed step above the design's own, so that the
# spread is the same whatever the size of the netlist.
set density [expr {min(0.9, $core_density + $place_density_step)}]
puts [format "placement: cells at %.2f of the free core, target density %.2f" $core_density $density]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_placement -skip_initial_place {*}$global_placement_modes -density $density \
    -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs
# inputs held by case analysis are skipped by buffer_ports, so they get their
# buffer here.
foreach port {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# legal positions
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_1_global_place
write_boxes 3_1_global_place
save_stage 3_1_global_place

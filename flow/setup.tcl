source $::env(FLOW_DIR)/config.tcl
set build $::env(BUILD)
set sdc_file $::env(SDC)
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# corners
set corners {ss ff}
if {[info exists ::env(VIEW_CORNER)]} { set corners $::env(VIEW_CORNER) }
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [lib_files $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
}

proc prepare_repair {} {
    global platform_dir resize_dont_use
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $resize_dont_use
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# constraints after the tree, timed as sign-off times them
# the parasitics must be there first, because the SDC takes its port budgets
# from the registers' mean clock arrival when it is read: read before them,
# it took that reference from arrivals without wires, and scan_en hold
# misses of 66 ps in shift mode at SS went unseen. in a test mode (test_mode
# held at 1) the clock gates' SE is held at 1, and the timer then passes no
# clock edge through them, which left every register behind a gate untimed
# (sign-off times them), so their SE is held at 0 instead, ahead of the SDC
# so that its mean arrival counts those registers too.
proc read_timing_sdc {} {
    global sdc_file
    set file [open $sdc_file]
    set test_mode [regexp {set_case_analysis\s+1\s+\[get_ports\s+\{?test_mode\}?\]} [read $file]]
    close $file
    if {$test_mode} {
        set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] \
                                 -filter "lib_pin_name == SE"]
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    return $test_mode
}

# a net that takes an instance's name makes the written netlist unreadable
# (Verilog gives both one name space), so no stage is saved with one
proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] nets take an instance's name: [lrange $clashes 0 9]"
    }
}

proc save_stage {name} {
    global build
    global_connect
    check_net_names
    write_db $build/$name.odb
}

# the technology LEF gives the cuts no resistance, so extraction takes the
# platform's values per cut from its RC script (kohm there, ohm here)
proc set_via_resistances {} {
    global platform_dir
    set file [open $platform_dir/setRC.tcl]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} { error "via layer $layer of setRC.tcl is not in the technology" }
            $tech_layer setResistance [expr {1000.0 * $kohm}]
            incr count
        }
    }
    close $file
    if {!$count} { error "no via resistance found in $platform_dir/setRC.tcl" }
}

proc extract_to {spef} {
    global platform_dir
    set_via_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# signal on M2 to M7, clocks from M4
proc routing_layers {} {
    global min_routing_layer max_routing_layer min_clock_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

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

proc save_stage {name} {
    global build
    global_connect
    write_db $build/$name.odb
}

proc report_stage {name} {
    global build
    file mkdir $build/reports
    set out $build/reports/$name.txt
    set file [open $out w]
    close $file
    foreach scene $::corners {
        report_checks -scenes $scene -path_delay max -group_path_count 1 -format end >> $out
        report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $out
    }
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        report_checks -scenes [lindex $::corners 0] -path_delay max -path_group $clock -group_path_count 3 \
            -fields {fanout capacitance slew} -digits 1 >> $out
    }
    set paths $build/reports/${name}_paths.txt
    set file [open $paths w]
    close $file
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        report_checks -scenes [lindex $::corners 0] -path_delay max -path_group $clock -group_path_count 20 -format summary >> $paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
    report_tns -max >> $out
    report_worst_slack -max >> $out
    report_worst_slack -min >> $out
    set file [open $out a]
    puts $file [format "design area %.1f um2, %.1f%% of the core" [expr {1e12 * [rsz::design_area]}] [expr {100 * [rsz::utilization]}]]
    close $file
    report_cell_usage -file $build/reports/${name}_cells.txt
    puts "report: $out"
}

# instance boxes by unit, for the layout picture
proc write_boxes {name} {
    global build
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set file [open $build/reports/${name}_boxes.tsv w]
    set die [$block getDieArea]
    puts $file "die\t0\t0\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        if {[$master isBlock]} {
            set kind macro
        } elseif {[set unit [odb::dbStringProperty_find $inst unit]] ne "NULL"} {
            set kind [$unit getValue]
        } elseif {[regexp {^u_([a-z_]+?)\.} [$inst getName] -> kind]} {
        } elseif {[string match TAPCELL* [$master getName]]} {
            set kind tap
        } else {
            set kind other
        }
        set box [$inst getBBox]
        puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    close $file
}

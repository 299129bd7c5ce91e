source $::env(FLOW_DIR)/config.tcl
set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

# outline
set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect_ratio) < 0.02}] \
    [format "core %.2f x %.2f um, east-west ratio %.3f (target %.2f)" $core_width $core_height $ratio $aspect_ratio]

# utilization
set synth_area 0.0
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set plain_flops {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDFH* $name]} { incr flops }
    if {[string match DFF* $name]} { lappend plain_flops [$inst getName] }
}
# synthesized cell area, with the macros' Liberty area taken out
set file [open $build/synth_stat.txt]
set stat [read $file]
close $file
regexp {Chip area for module '\\sic': ([0-9.]+)} $stat -> synth_area
foreach name $macro_masters {
    regexp "\\n\\s+\\d+\\s+(\\S+)\\s+$name" $stat -> liberty_area
    set synth_area [expr {$synth_area - $liberty_area}]
}
set start [expr {($synth_area + $macro_area) / $core_area}]
verdict start_utilization [expr {abs($start - $core_utilization) < 0.01}] \
    [format "%.1f%% of the core from synthesis and macros (target %.0f%%)" [expr {100 * $start}] [expr {100 * $core_utilization}]]
set placed [expr {($cell_area + $macro_area) / $core_area}]
verdict placed_utilization [expr {$placed <= 0.70}] \
    [format "%.1f%% of the core with scan and repair (at most 70%%)" [expr {100 * $placed}]]
verdict slvt_share [expr {$slvt <= $slvt_limit * $cells}] \
    [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]

# macros: orientation, edges and channels
proc macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no macro matches $pattern"
}
proc box {inst} {
    set b [$inst getBBox]
    return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}
proc check_pair {name west east min_channel edge corner} {
    lassign [box $west] wx0 wy0 wx1 wy1
    lassign [box $east] ex0 ey0 ex1 ey1
    set orient "[$west getOrient] [$east getOrient]"
    verdict ${name}_orientation [expr {$orient eq "MY R0"}] "west and east macro $orient (pins face the channel)"
    set channel [expr {$ex0 - $wx1}]
    verdict ${name}_channel [expr {$channel >= $min_channel - 0.01 && abs($wy0 - $ey0) < 0.01}] \
        [format "channel %.2f um (at least %.1f), bottoms level" $channel $min_channel]
    set flush [expr {$edge eq "north" ? abs($wy1 - $::core_y1) < 0.3 : abs($wy0 - $::core_y0) < 0.3}]
    switch $corner {
        centre { set placed [expr {abs(($wx0 + $ex1) / 2 - ($::core_x0 + $::core_x1) / 2) < 1.0}] }
        east { set placed [expr {abs($ex1 - $::core_x1) < 0.3}] }
    }
    verdict ${name}_place [expr {$flush && $placed}] "flush $edge, $corner"
}
check_pair bank [macro u_bank.u_ram0.*] [macro u_bank.u_ram1.*] $bank_channel north centre
check_pair rls_south [macro u_rls.u_p0.*] [macro u_rls.u_p1.*] $rls_channel south east
check_pair rls_north [macro u_rls.u_p2.*] [macro u_rls.u_p3.*] $rls_channel north east

# keep-outs: halo free of cells, soft blockage on each pin side
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box $macro] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $macro_halo + 0.01 && $x0 < $mx1 + $macro_halo - 0.01 &&
            $y1 > $my0 - $macro_halo + 0.01 && $y0 < $my1 + $macro_halo - 0.01} {
            incr intruders
        }
    }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set covered 0
foreach macro $macros {
    lassign [box $macro] mx0 my0 mx1 my1
    set pin_x [expr {[$macro getOrient] eq "MY" ? $mx1 + 1.0 : $mx0 - 1.0}]
    set y [expr {($my0 + $my1) / 2}]
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[$blockage isSoft] && $pin_x > [um [$b xMin]] && $pin_x < [um [$b xMax]] &&
            $y > [um [$b yMin]] && $y < [um [$b yMax]]} {
            incr covered
            break
        }
    }
}
verdict pin_keep_out [expr {$covered == [llength $macros]}] "$covered of [llength $macros] macro pin edges under a soft blockage"

# pins
proc side_of {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {$x < 0.5} { return [list west $x $y $layer] }
    if {$x > $::die_width - 0.5} { return [list east $x $y $layer] }
    if {$y < 0.5} { return [list south $x $y $layer] }
    return [list north $x $y $layer]
}
set bank_east [lindex [box [macro u_bank.u_ram1.*]] 2]
set rules {
    {tx_*        west  {1}}
    {rx_*        east  {1}}
    {res_*       east  {1}}
    {sched_*     north {$x > $bank_east}}
    {ahb_*       north {$x < $die_width / 2}}
    {clk_fab     north {$x < $die_width / 2}}
    {clk_core    south {$x < 10}}
    {sync_pulse  south {$x < 10}}
    {rst_n       south {1}}
    {test_mode   south {1}}
    {scan_*      south {1}}
}
set misplaced {}
set pin_layers {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach rule $rules {
        lassign $rule pattern side condition
        if {![string match $pattern $name]} continue
        lassign [side_of $bterm] found x y layer
        dict set pin_layers $layer 1
        incr checked
        if {$found ne $side || ![expr $condition]} { lappend misplaced "$name ($found [format %.1f,%.1f $x $y])" }
        break
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $checked == [llength [$block getBTerms]] - 2}] \
    "$checked pins checked, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : {none}}]"

# routing layers
set layers_ok [expr {$max_routing_layer eq "M7" && [lsearch -exact {M1 M2} $min_routing_layer] >= 0}]
foreach layer [dict keys $pin_layers] {
    if {$layer ni {M4 M5}} { set layers_ok 0 }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
foreach layer {M8 M9} {
    if {$layer ni [dict keys $supply_layers]} { set layers_ok 0 }
}
verdict routing_layers $layers_ok "signal $min_routing_layer-$max_routing_layer, pins on [lsort [dict keys $pin_layers]], supply on [lsort [dict keys $supply_layers]]"

# scan
verdict scan_flops [expr {[llength $plain_flops] == 0 && $flops > 0}] \
    "$flops scan flip-flops, [llength $plain_flops] without scan"
puts "note scan chains are stitched after global placement in a later stage and are not checked here"

puts "floorplan check: [expr {$failures ? {FAIL} : {PASS}}] ($database)"
if {$failures} { exit 1 }

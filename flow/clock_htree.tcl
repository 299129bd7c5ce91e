# clk_core trunk, H-tree and regional taps
# every clock gate, divider or functional, is cloned per region, and the
# tree builder then builds only the leaf trees, each inside one region.

set htree_columns 4
set htree_rows 4
set htree_buffer BUFx12f_ASAP7_75t_SL
set htree_stage_buffer BUFx4f_ASAP7_75t_SL
# cells of the first stage by their number of loads: a divider gate below a
# unit's many functional gates (the classifier's 64 table rows) drives them
# all from the tap
# (an ICGx4 below 13 second-stage cells slewed at 67 ps at global route)
set htree_gate_sizes {4 ICGx2_ASAP7_75t_SL 8 ICGx4_ASAP7_75t_SL 1000000 ICGx8DC_ASAP7_75t_SL}
set htree_buffer_sizes {4 BUFx4f_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 1000000 BUFx12f_ASAP7_75t_SL}
# cells of the second stage by their reach, the farthest load in um, since
# each drives the wire from its tap to its leaf tree: an ICGx2 with a root
# buffer 30 um away slewed at 74 ps at global route
set htree_reach_gates {10 ICGx2_ASAP7_75t_SL 25 ICGx4_ASAP7_75t_SL 1000000 ICGx8DC_ASAP7_75t_SL}
set htree_reach_buffers {10 BUFx4f_ASAP7_75t_SL 25 BUFx8_ASAP7_75t_SL 1000000 BUFx12f_ASAP7_75t_SL}
# trunk buffers at most this far apart (um), for the wide M6 and M7 wire
set htree_trunk_step 100.0
# a gate is cloned for a region only for this many loads; fewer go to the
# nearest clone
set htree_min_loads 8
# and drives at most this many clock gates of its region
set htree_max_gate_loads 12
set htree_ndr_name clock_trunk

set block [ord::get_db_block]
proc htree_um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
proc htree_dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }
set htree_core [$block getCoreArea]
set htree_x0 [htree_um [$htree_core xMin]]
set htree_y0 [htree_um [$htree_core yMin]]
set htree_w [expr {[htree_um [$htree_core xMax]] - $htree_x0}]
set htree_h [expr {[htree_um [$htree_core yMax]] - $htree_y0}]

proc htree_region_of_point {x y} {
    global htree_x0 htree_y0 htree_w htree_h htree_columns htree_rows
    set i [expr {int(($x - $htree_x0) / $htree_w * $htree_columns)}]
    set j [expr {int(($y - $htree_y0) / $htree_h * $htree_rows)}]
    set i [expr {max(0, min($htree_columns - 1, $i))}]
    set j [expr {max(0, min($htree_rows - 1, $j))}]
    return [expr {$j * $htree_columns + $i}]
}

proc htree_region_centre {region} {
    global htree_x0 htree_y0 htree_w htree_h htree_columns htree_rows
    set i [expr {$region % $htree_columns}]
    set j [expr {$region / $htree_columns}]
    return [list [expr {$htree_x0 + ($i + 0.5) * $htree_w / $htree_columns}] \
                 [expr {$htree_y0 + ($j + 0.5) * $htree_h / $htree_rows}]]
}

# the macro, with its halo, that covers a point, or ""
set htree_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend htree_macros $inst }
}
proc htree_covering_macro {x y} {
    global macro_halo htree_macros
    foreach inst $htree_macros {
        set box [$inst getBBox]
        if {$x <= [htree_um [$box xMin]] - $macro_halo - 1.0 || $x >= [htree_um [$box xMax]] + $macro_halo + 1.0} continue
        if {$y <= [htree_um [$box yMin]] - $macro_halo - 1.0 || $y >= [htree_um [$box yMax]] + $macro_halo + 1.0} continue
        return $inst
    }
    return ""
}

# the part of a region that holds a point: the region's number, or where a
# macro covers the region's centre, the number and w or e for the side of
# that macro's centre. with one tap on the macro's far side, the wires to the
# registers in the channel between the two bank memories went round the
# memory (31 fF, about 165 um, on one leaf at global route), and those leaves
# came about 100 ps late once routed.
proc htree_part_of_point {x y} {
    set region [htree_region_of_point $x $y]
    set macro [htree_covering_macro {*}[htree_region_centre $region]]
    if {$macro eq ""} { return $region }
    set box [$macro getBBox]
    set middle [htree_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    return [expr {$x < $middle ? "${region}w" : "${region}e"}]
}

proc htree_part_region {part} { return [regsub {[we]$} $part {}] }

# a point of a part: its region's centre, or for a side of a covering macro
# the free point next to that side at the centre's height
proc htree_part_centre {part} {
    global macro_halo
    lassign [htree_region_centre [htree_part_region $part]] x y
    if {![regexp {([we])$} $part -> side]} { return [list $x $y] }
    set box [[htree_covering_macro $x $y] getBBox]
    if {$side eq "w"} {
        set x [expr {[htree_um [$box xMin]] - $macro_halo - 2.0}]
    } else {
        set x [expr {[htree_um [$box xMax]] + $macro_halo + 2.0}]
    }
    return [htree_free_point $x $y]
}

proc htree_inst_point {inst} {
    set box [$inst getBBox]
    return [list [htree_um [expr {([$box xMin] + [$box xMax]) / 2}]] [htree_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a point for a new cell: inside the core and outside every macro and its halo
proc htree_free_point {x y} {
    global htree_x0 htree_y0 htree_w htree_h macro_halo htree_macros
    set x [expr {max($htree_x0 + 1.0, min($htree_x0 + $htree_w - 3.0, $x))}]
    set y [expr {max($htree_y0 + 1.0, min($htree_y0 + $htree_h - 2.0, $y))}]
    foreach inst $htree_macros {
        set box [$inst getBBox]
        set xl [expr {[htree_um [$box xMin]] - $macro_halo - 1.0}]
        set xh [expr {[htree_um [$box xMax]] + $macro_halo + 1.0}]
        set yl [expr {[htree_um [$box yMin]] - $macro_halo - 1.0}]
        set yh [expr {[htree_um [$box yMax]] + $macro_halo + 1.0}]
        if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
        # the nearest edge that stays inside the core
        set moves {}
        if {$xl > $htree_x0 + 1.0} { lappend moves [list [expr {$x - $xl}] $xl $y] }
        if {$xh < $htree_x0 + $htree_w - 3.0} { lappend moves [list [expr {$xh - $x}] $xh $y] }
        if {$yl > $htree_y0 + 1.0} { lappend moves [list [expr {$y - $yl}] $x $yl] }
        if {$yh < $htree_y0 + $htree_h - 2.0} { lappend moves [list [expr {$yh - $y}] $x $yh] }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc htree_new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "clock tree: cannot create $name ($master)" }
    lassign [htree_free_point $x $y] x y
    $inst setLocation [htree_dbu $x] [htree_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# a net takes its cell's name with _clk, since a netlist may not give an
# instance and a net the same name
proc htree_new_net {name} {
    set name ${name}_clk
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "clock tree: cannot create net $name" }
    $net setSigType CLOCK
    return $net
}

proc htree_size {inst sizes} {
    set loads [llength [htree_loads [[$inst findITerm [expr {[htree_is_gate $inst] ? "GCLK" : "Y"}]] getNet]]]
    foreach {most master} $sizes {
        if {$loads <= $most} break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# divider gates: named by the generated clocks of the SDC
# a second-stage cell sized by the Manhattan distance to its farthest load
proc htree_size_reach {inst} {
    global htree_reach_gates htree_reach_buffers
    set gate [htree_is_gate $inst]
    lassign [htree_inst_point $inst] x y
    set reach 0.0
    foreach iterm [htree_loads [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]] {
        lassign [htree_inst_point [$iterm getInst]] lx ly
        set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
    }
    foreach {most master} [expr {$gate ? $htree_reach_gates : $htree_reach_buffers}] {
        if {$reach <= $most} break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
}

proc htree_is_divider {inst} { string match u_div_* [$inst getName] }

proc htree_is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# the loads of a net's driver, as input iterms
proc htree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# region part of a load: a gate's assigned part, otherwise where the cell stands
proc htree_load_region {iterm} {
    set inst [$iterm getInst]
    if {[info exists ::htree_gate_region([$inst getName])]} { return $::htree_gate_region([$inst getName]) }
    return [htree_part_of_point {*}[htree_inst_point $inst]]
}

# clones a gate per region of its loads. children first, so that a divider
# gate sees its functional gates already split. returns the instances of the
# gate (the original first) and records their regions.
set htree_clone_count 0
proc htree_split_gate {gate} {
    global htree_min_loads htree_max_gate_loads htree_clone_count
    set out [[$gate findITerm GCLK] getNet]
    foreach iterm [htree_loads $out] {
        if {[htree_is_gate [$iterm getInst]]} { htree_split_gate [$iterm getInst] }
    }
    # loads by region
    set groups [dict create]
    foreach iterm [htree_loads $out] {
        dict lappend groups [htree_load_region $iterm] $iterm
    }
    if {![dict size $groups]} {
        set ::htree_gate_region([$gate getName]) [htree_part_of_point {*}[htree_inst_point $gate]]
        return [list $gate]
    }
    # small groups join the nearest large group, by the distance from each load
    # to the centre of that group's region
    # a divider gate gets a clone in every region that it reaches, so that no
    # functional gate hangs on a divider gate of another region
    # so does a functional gate on each side of a macro in a split region,
    # since its loads would otherwise reach round the macro
    set least [expr {[htree_is_divider $gate] ? 1 : $htree_min_loads}]
    set large [dict filter $groups script {region loads} {expr {[llength $loads] >= $least || [regexp {[we]$} $region]}}]
    if {![dict size $large]} {
        set most ""
        dict for {region loads} $groups {
            if {$most eq "" || [llength $loads] > [llength [dict get $groups $most]]} { set most $region }
        }
        set large [dict create $most {}]
        dict for {region loads} $groups { dict lappend large $most {*}$loads }
    } else {
        dict for {region loads} $groups {
            if {[dict exists $large $region]} continue
            foreach iterm $loads {
                lassign [htree_inst_point [$iterm getInst]] x y
                set best ""
                set best_distance 1e18
                foreach target [dict keys $large] {
                    lassign [htree_part_centre $target] cx cy
                    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                    if {$distance < $best_distance} { set best $target; set best_distance $distance }
                }
                dict lappend large $best $iterm
            }
        }
    }
    # a region's group with more clock gates below it than one gate should
    # drive from the tap is split into chunks, each with a clone of its own
    set chunks {}
    dict for {region loads} $large {
        set gates {}
        set others {}
        foreach iterm $loads {
            if {[htree_is_gate [$iterm getInst]]} { lappend gates $iterm } else { lappend others $iterm }
        }
        set part 0
        while {1} {
            set chunk [concat [lrange $gates 0 [expr {$htree_max_gate_loads - 1}]] $others]
            set gates [lrange $gates $htree_max_gate_loads end]
            set others {}
            lappend chunks [list $region $part $chunk]
            incr part
            if {![llength $gates]} break
        }
    }
    # the original keeps the largest chunk
    set chunks [lsort -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $chunks]
    set instances {}
    set first 1
    foreach entry $chunks {
        lassign $entry region part loads
        set suffix [expr {$part ? "_r${region}_$part" : "_r$region"}]
        if {$first} {
            set inst $gate
            set first 0
        } else {
            set inst [htree_new_cell [[$gate getMaster] getName] "[$gate getName]$suffix" {*}[htree_part_centre $region]]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                [$inst findITerm $pin] connect [$iterm getNet]
            }
            [$inst findITerm CLK] connect [[$gate findITerm CLK] getNet]
            set net [htree_new_net "[$out getName]$suffix"]
            [$inst findITerm GCLK] connect $net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            incr htree_clone_count
        }
        set ::htree_gate_region([$inst getName]) $region
        lappend instances $inst
    }
    return $instances
}

# the memories stay on their gates' nets: inside one region the tree
# builder's macro tree below a leaf buffer arrives near that leaf's registers
# every load of the clk_core port, with gates split per region
set htree_port_net [$block findNet clk_core]
set htree_root_loads [htree_loads $htree_port_net]
foreach iterm $htree_root_loads {
    if {[htree_is_gate [$iterm getInst]]} { htree_split_gate [$iterm getInst] }
}
set htree_root_loads [htree_loads $htree_port_net]

# what each region's tap drives
# divider gates as named above; any other gate on the port is a clk_core
# functional gate; a load that is no gate and no
# register (the shift-mode clock mux) hangs on the tap itself.
set htree_tap_loads [dict create]
foreach iterm $htree_root_loads {
    set inst [$iterm getInst]
    if {[htree_is_gate $inst]} {
        set region $::htree_gate_region([$inst getName])
        set kind [expr {[htree_is_divider $inst] ? "divider" : "core_gate"}]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm isClocked]} {
        set region [htree_load_region $iterm]
        set kind core_free
    } else {
        set region [htree_load_region $iterm]
        set kind other
    }
    dict lappend htree_tap_loads $region [list $kind $iterm]
    $iterm disconnect
}

# taps and their two stages
set htree_leaf_nets {}
# the tap point of each second-stage cell, which the tree builder moves to its
# sinks' centre and which is put back afterwards
set htree_stage_point [dict create]
set htree_regions [lsort -dictionary [dict keys $htree_tap_loads]]
# a tap stands at its region's centre, or, where a macro covers the centre,
# at the free point nearest the centre of the region's loads: the tap of the
# region that holds most of the first bank memory had gone to the memory's
# far edge, 48 um from the registers on its other side, and those leaves
# came 100 ps late once routed
proc htree_tap_point {region entries} {
    lassign [htree_part_centre $region] cx cy
    lassign [htree_free_point $cx $cy] fx fy
    if {[regexp {^[0-9]+$} $region] && $fx == $cx && $fy == $cy} { return [list $cx $cy] }
    set sx 0.0
    set sy 0.0
    set count 0
    # a gate counts by the registers and gates below it
    foreach entry $entries {
        set inst [[lindex $entry 1] getInst]
        set points [list [htree_inst_point $inst]]
        if {[htree_is_gate $inst]} {
            set below [htree_loads [[$inst findITerm GCLK] getNet]]
            if {[llength $below]} { set points [lmap iterm $below {htree_inst_point [$iterm getInst]}] }
        }
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
            incr count
        }
    }
    return [htree_free_point [expr {$sx / $count}] [expr {$sy / $count}]]
}

foreach region $htree_regions {
    lassign [htree_tap_point $region [dict get $htree_tap_loads $region]] cx cy
    set tap_net [htree_new_net htree_tap_$region]
    set tap [htree_new_cell $htree_buffer htree_tap_$region $cx $cy]
    [$tap findITerm Y] connect $tap_net
    set core_gates {}
    set core_free {}
    foreach entry [dict get $htree_tap_loads $region] {
        lassign $entry kind iterm
        switch $kind {
            divider {
                # the divider gate at the tap; its free registers behind a leaf
                # buffer, its functional gates on its own output
                set gate [$iterm getInst]
                $iterm connect $tap_net
                $gate setLocation [htree_dbu $cx] [htree_dbu $cy]
                set out [[$gate findITerm GCLK] getNet]
                set free {}
                foreach load [htree_loads $out] {
                    if {[htree_is_gate [$load getInst]]} {
                        [$load getInst] setLocation [htree_dbu $cx] [htree_dbu $cy]
                        dict set htree_stage_point [[$load getInst] getName] [list $cx $cy]
                        lappend htree_leaf_nets [[[$load getInst] findITerm GCLK] getNet]
                    } else {
                        lappend free $load
                    }
                }
                if {[llength $free]} {
                    set name htree_div_[regsub -all {[^A-Za-z0-9]} [$gate getName] _]
                    set leaf [htree_new_cell $htree_stage_buffer $name $cx $cy]
                    set leaf_net [htree_new_net $name]
                    [$leaf findITerm A] connect $out
                    [$leaf findITerm Y] connect $leaf_net
                    dict set htree_stage_point $name [list $cx $cy]
                    foreach load $free { $load disconnect; $load connect $leaf_net }
                    lappend htree_leaf_nets $leaf_net
                }
                htree_size $gate $htree_gate_sizes
            }
            core_gate { lappend core_gates $iterm }
            core_free { lappend core_free $iterm }
            other { $iterm connect $tap_net }
        }
    }
    if {[llength $core_gates] || [llength $core_free]} {
        set stage [htree_new_cell $htree_stage_buffer htree_core_$region $cx $cy]
        set stage_net [htree_new_net htree_core_$region]
        [$stage findITerm A] connect $tap_net
        [$stage findITerm Y] connect $stage_net
        foreach iterm $core_gates {
            $iterm connect $stage_net
            [$iterm getInst] setLocation [htree_dbu $cx] [htree_dbu $cy]
            dict set htree_stage_point [[$iterm getInst] getName] [list $cx $cy]
            lappend htree_leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
        if {[llength $core_free]} {
            set leaf [htree_new_cell $htree_stage_buffer htree_core_leaf_$region $cx $cy]
            set leaf_net [htree_new_net htree_core_leaf_$region]
            [$leaf findITerm A] connect $stage_net
            [$leaf findITerm Y] connect $leaf_net
            dict set htree_stage_point htree_core_leaf_$region [list $cx $cy]
            foreach iterm $core_free { $iterm connect $leaf_net }
            lappend htree_leaf_nets $leaf_net
        }
        htree_size $stage $htree_buffer_sizes
    }
    dict lappend htree_taps [htree_part_region $region] $tap
}

# clk_fab: its tree starts behind the shift-mode clock mux, as in the stock tree
foreach iterm [htree_loads [$block findNet clk_fab]] {
    if {[$iterm isClocked]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend htree_leaf_nets [$output getNet] }
}

# H-tree from the core centre: a buffer at each branch point drives the two
# buffers of the next level; the last level is the taps. levels alternate
# between the x and the y direction, and a branch with no tap below it is
# left out.
set htree_branch_count 0
set htree_trunk_nets {}
proc htree_branch {x y dx dy columns rows first_region} {
    global htree_columns htree_buffer htree_branch_count htree_trunk_nets htree_taps
    if {$columns == 1 && $rows == 1} {
        if {[dict exists $htree_taps $first_region]} { return [dict get $htree_taps $first_region] }
        return {}
    }
    if {$columns >= $rows && $columns > 1} {
        set half [expr {$columns / 2}]
        set children [list [htree_branch [expr {$x - $dx / 2}] $y [expr {$dx / 2}] $dy $half $rows $first_region] \
                           [htree_branch [expr {$x + $dx / 2}] $y [expr {$dx / 2}] $dy $half $rows [expr {$first_region + $half}]]]
    } else {
        set half [expr {$rows / 2}]
        set children [list [htree_branch $x [expr {$y - $dy / 2}] $dx [expr {$dy / 2}] $columns $half $first_region] \
                           [htree_branch $x [expr {$y + $dy / 2}] $dx [expr {$dy / 2}] $columns $half \
                                [expr {$first_region + $half * $htree_columns}]]]
    }
    set children [concat {*}$children]
    if {![llength $children]} { return {} }
    set name htree_branch_$htree_branch_count
    incr htree_branch_count
    set inst [htree_new_cell $htree_buffer $name $x $y]
    set net [htree_new_net $name]
    [$inst findITerm Y] connect $net
    foreach child $children { [$child findITerm A] connect $net }
    lappend htree_trunk_nets $net
    return [list $inst]
}
set htree_centre_x [expr {$htree_x0 + $htree_w / 2}]
set htree_centre_y [expr {$htree_y0 + $htree_h / 2}]
set htree_top [htree_branch $htree_centre_x $htree_centre_y [expr {$htree_w / 2}] [expr {$htree_h / 2}] \
                   $htree_columns $htree_rows 0]

# trunk from the port to the centre: up from the pin, then across, with a
# buffer at most htree_trunk_step apart
set htree_port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set htree_port_x [htree_um [expr {([$htree_port_box xMin] + [$htree_port_box xMax]) / 2}]]
set htree_port_y [htree_um [expr {([$htree_port_box yMin] + [$htree_port_box yMax]) / 2}]]
set htree_trunk_length [expr {abs($htree_centre_y - $htree_port_y) + abs($htree_centre_x - $htree_port_x)}]
set htree_trunk_buffers [expr {int(ceil($htree_trunk_length / $htree_trunk_step))}]
set htree_previous_net $htree_port_net
for {set k 0} {$k < $htree_trunk_buffers} {incr k} {
    # distance along the trunk of this buffer, the first one at the pin
    set along [expr {$k * $htree_trunk_length / $htree_trunk_buffers}]
    set rise [expr {abs($htree_centre_y - $htree_port_y)}]
    if {$along <= $rise} {
        set x $htree_port_x
        set y [expr {$htree_port_y + ($htree_centre_y > $htree_port_y ? $along : -$along)}]
    } else {
        set x [expr {$htree_port_x + ($htree_centre_x > $htree_port_x ? 1 : -1) * ($along - $rise)}]
        set y $htree_centre_y
    }
    set inst [htree_new_cell $htree_buffer htree_trunk_$k $x $y]
    [$inst findITerm A] connect $htree_previous_net
    set htree_previous_net [htree_new_net htree_trunk_$k]
    [$inst findITerm Y] connect $htree_previous_net
    lappend htree_trunk_nets $htree_previous_net
}
[[lindex $htree_top 0] findITerm A] connect $htree_previous_net

# the trunk and the H-tree run on M6 and M7 (trunk_route.tcl), with double
# spacing on M5 to M7: about 12 ohm/um there against about 20 on M4 and M5,
# which held about 330 um of the path to the farthest tap. a width of
# 0.16 um, the next in the width table, broke the rect-only rule of M6 and
# M7 at 250 places and shorted at 159 after the first pass of detailed
# routing. the rule names every routing layer: with some alone the global
# router's parasitics estimate crashed on a segment of such a net on
# another layer.
set htree_ndr [odb::dbTechNonDefaultRule_create $block $htree_ndr_name]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [odb::dbTechLayerRule_create $htree_ndr $layer]
    $rule setWidth [$layer getWidth]
    $rule setSpacing [expr {([$layer getName] in {M5 M6 M7} ? 2 : 1) * [$layer getSpacing]}]
}
foreach net $htree_trunk_nets { $net setNonDefaultRule $htree_ndr }

# the new cells onto legal sites before the leaf trees are built
detailed_placement
puts [format "clock tree: %d region parts with taps, %d gate clones, %d H-tree branch buffers, %d trunk buffers, %d leaf nets" \
          [llength $htree_regions] $htree_clone_count $htree_branch_count $htree_trunk_buffers [llength $htree_leaf_nets]]

# leaf trees
clock_tree_synthesis -clk_nets [join [lmap net $htree_leaf_nets {$net getName}] " "] -root_buf $cts_root_buffer \
    -buf_list $cts_buffers -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none -no_insertion_delay {*}$cts_options
repair_clock_nets

# the second stage back at its taps, each cell now driving the wire to its
# leaf tree's root buffer, and sized for that wire's length on SLVT
dict for {name point} $htree_stage_point {
    set inst [$block findInst $name]
    $inst setLocation [htree_dbu [lindex $point 0]] [htree_dbu [lindex $point 1]]
    htree_size_reach $inst
}
detailed_placement

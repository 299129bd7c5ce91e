# clock moves shared by the port, crossing and leaf evening

# slow-corner clock arrival at a register's clock pin, in ps
proc clock_pin_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
        if {[dict exists $corners ss]} { return [expr {1e12 * [dict get $corners ss]}] }
    }
    error "no slow-corner clock arrival at [get_full_name $pin]"
}

# the trial whose offset lies nearest zero, as {key offset}
proc nearest_zero {trials} {
    set best ""
    set best_offset 1e9
    dict for {key offset} $trials {
        if {abs($offset) < abs($best_offset)} {
            set best $key
            set best_offset $offset
        }
    }
    return [list $best $best_offset]
}

# mean offset of a group of {name pin} from the targets of its registers
proc group_offset {group targets} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach entry $group {
        lassign $entry name pin
        set total [expr {$total + [clock_pin_arrival $pin] - [dict get $targets $name]}]
    }
    return [expr {$total / [llength $group]}]
}

# delay cells for early groups
# every cell is tried on all groups in one estimate each, and each group
# keeps the one that brings its mean offset nearest zero. a group still early
# by more than the tolerance gets another cell after the first, up to stages
# cells. returns {name {cell ...}} and sets the count of cells in count_var.
proc delay_groups {groups targets cells stages tolerance prefix count_var} {
    upvar $count_var count
    set count 0
    set chosen [dict create]
    set pending $groups
    for {set stage 0} {$stage < $stages && [llength $pending]} {incr stage} {
        set buffers {}
        foreach group $pending {
            set pins [lmap entry $group {lindex $entry 1}]
            set db_pin [sta::sta_to_db_pin [lindex $pins 0]]
            set name ${prefix}_$count
            incr count
            insert_buffer -net [[$db_pin getNet] getName] -load_pins $pins \
                -buffer_cell [lindex [get_lib_cells */[lindex $cells 0]] 0] -buffer_name $name -net_name $name
            set net [$db_pin getNet]
            $net setSigType CLOCK
            set buffer [[$net getFirstOutput] getInst]
            $buffer setLocation {*}[[$db_pin getInst] getLocation]
            lappend buffers [$buffer getName]
        }
        set trials [dict create]
        foreach cell $cells {
            foreach buffer $buffers { replace_cell $buffer [lindex [get_lib_cells */$cell] 0] }
            estimate_parasitics -placement
            foreach group $pending buffer $buffers {
                dict set trials $buffer $cell [group_offset $group $targets]
            }
        }
        set still {}
        foreach group $pending buffer $buffers {
            lassign [nearest_zero [dict get $trials $buffer]] best best_offset
            replace_cell $buffer [lindex [get_lib_cells */$best] 0]
            foreach entry $group { dict lappend chosen [lindex $entry 0] $best }
            if {$best_offset < -$tolerance} { lappend still $group }
        }
        estimate_parasitics -placement
        set pending $still
    }
    return $chosen
}

# the net below a register's second-stage cell: up the tree through the
# tree builder's buffers to a net driven by a gate or an H-tree cell
proc leaf_top {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set above [$driver getInst]
        if {[string match ICG* [[$above getMaster] getName]] || [string match htree_* [$above getName]]} { return $net }
        set input [$above findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
}

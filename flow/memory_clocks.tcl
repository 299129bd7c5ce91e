# memory clock pins
# the tree builder puts the memories on a separate macro tree that arrives far
# from their registers, so their clock pins are taken off before the tree and
# joined to it again afterwards: each memory gets its own buffer beside its
# clock pin, fed from the net that feeds the nearest leaf buffer, so that it is
# clocked at about the time of the registers of that leaf.

# takes the clock pins off the memories, returns {iterm net-name ...}
proc memory_clocks_detach {} {
    set memory_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend memory_clocks $iterm [$net getName]
            $iterm disconnect
        }
    }
    return $memory_clocks
}

proc nearest_leaf_driver {iterm root} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 1e18
    set pending [list [[ord::get_db_block] findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_flop 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            # a functional gate's subtree is not followed, because its clock stops
            # whenever the gate's enable is low
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } else {
                set drives_flop 1
            }
        }
        set driver [$net getFirstOutput]
        if {!$drives_flop || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    return $best
}

# joins the memories to the tree again. root_command, where given, is called
# with the clock pin and the net it was taken off, and names the net whose
# tree is searched for the nearest leaf.
proc memory_clocks_attach {memory_clocks {root_command ""}} {
    global memory_clock_buffer
    set block [ord::get_db_block]
    if {$root_command ne ""} {
        set renamed {}
        foreach {iterm root} $memory_clocks { lappend renamed $iterm [{*}$root_command $iterm $root] }
        set memory_clocks $renamed
    }
    # leaves are found for every memory before any buffer is added, and the two
    # clock pins of a register file share one buffer
    set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
    set feeds {}
    foreach {iterm root} $memory_clocks {
        set key "[[$iterm getInst] getName] $root"
        if {![dict exists $feeds $key]} {
            dict set feeds $key [list [nearest_leaf_driver $iterm $root] {}]
        }
        set entry [dict get $feeds $key]
        dict set feeds $key [list [lindex $entry 0] [concat [lindex $entry 1] [list $iterm]]]
    }
    set count 0
    dict for {key entry} $feeds {
        lassign $key macro root
        lassign $entry leaf iterms
        if {$leaf eq ""} {
            foreach iterm $iterms { $iterm connect [$block findNet $root] }
            puts "memory clock: $macro on $root, no leaf buffer found"
            continue
        }
        set buffer [odb::dbInst_create $block $memory_buffer memory_clock_buffer_$count]
        set net [odb::dbNet_create $block memory_clock_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms { $iterm connect $net }
        set pin [[lindex $iterms 0] getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
        puts "memory clock: $macro beside [$leaf getName]"
        incr count
    }
}

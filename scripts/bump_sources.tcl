read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# bump pads of each rail
set pitch 50.0
set pad 16.0

proc straps {net_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}] \
                [expr {[$shape yMin] / double($::dbu)}] [expr {[$shape yMax] / double($::dbu)}]]
        }
    }
    return $found
}

# the pad array is laid over the first pair of M9 straps, and the VSS pads sit
# half a pitch from the VDD pads in both directions.
set first_pair [expr {([lindex [lsort -real -index 0 [straps VDD]] 0 0] + [lindex [lsort -real -index 0 [straps VSS]] 0 0]) / 2}]
puts "\[power\]"
foreach {net offset} {VDD 0.0 VSS 0.5} {
    set points {}
    set strap_list [straps $net]
    for {set y [expr {$pitch * (0.5 + $offset)}]} {$y < $height} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$first_pair + $pitch * $offset}]} {$x < $width} {set x [expr {$x + $pitch}]} {
            set best ""
            foreach strap $strap_list {
                lassign $strap sx sy0 sy1
                if {abs($sx - $x) <= $pad / 2 && $y - 6 >= $sy0 && $y + 6 <= $sy1 &&
                    ($best eq "" || abs($sx - $x) < abs([lindex $best 0] - $x))} {
                    set best $strap
                }
            }
            if {$best eq ""} continue
            foreach dy {-6 0 6} {
                lappend points [format {["M9", %.3f, %.3f]} [lindex $best 0] [expr {$y + $dy}]]
            }
        }
    }
    puts "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}

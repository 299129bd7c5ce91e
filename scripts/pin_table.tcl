set database $::env(PIN_DB)
set output $::env(PIN_OUT)
set run [expr {[info exists ::env(PIN_RUN)] && $::env(PIN_RUN) ne "" ? $::env(PIN_RUN) : "the database $database"}]

proc fail {message} {
    puts stderr "pin table: $message"
    exit 1
}

if {![file isfile $database]} { fail "no database $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} { fail "$database holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# side and offset of a pin box
# the offset runs from the southwest corner of the die to the pin's centre,
# along x on the south and north edges and along y on the west and east edges
proc side_of {box} {
    global die_x0 die_y0 die_x1 die_y1
    if {[$box xMin] <= $die_x0} { return west }
    if {[$box xMax] >= $die_x1} { return east }
    if {[$box yMin] <= $die_y0} { return south }
    if {[$box yMax] >= $die_y1} { return north }
    return ""
}
proc offset_of {box side} {
    global die_x0 die_y0
    if {$side in {west east}} { return [expr {([$box yMin] + [$box yMax]) / 2.0 - $die_y0}] }
    return [expr {([$box xMin] + [$box xMax]) / 2.0 - $die_x0}]
}

# signal pins, grouped by bus, side and layer
set groups [dict create]
set signal_count 0
set supply_terms {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_terms $bterm
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} { fail "$name has [llength $boxes] placed pin shapes, not one" }
    set box [lindex $boxes 0]
    set side [side_of $box]
    if {$side eq ""} { fail "$name is not on an edge of the die" }
    set layer [[$box getTechLayer] getName]
    set size "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        set key [list $bus $side $layer $size]
    } else {
        set key [list $name $side $layer $size]
        set bit ""
    }
    dict lappend groups $key [list $bit [offset_of $box $side]]
    incr signal_count
}
if {$signal_count == 0} { fail "$database has no signal pins" }

# a bus whose bits stand side by side at one pitch is one row, with its bits
# in the order of their offsets, since the pin placer keeps name order
# (0, 1, 10, 11, ...), not bit order. any other bus takes a row for each bit.
set side_rank {south 0 east 1 north 2 west 3}
set rows {}
dict for {key members} $groups {
    lassign $key name side layer size
    set rank [dict get $side_rank $side]
    if {[lindex $members 0 0] eq ""} {
        lappend rows [list $rank [lindex $members 0 1] "``$name``" $side $layer $size [um [lindex $members 0 1]] ""]
        continue
    }
    set bits [lsort -integer [lmap member $members {lindex $member 0}]]
    set members [lsort -real -index 1 $members]
    set offsets [lmap member $members {lindex $member 1}]
    set steps [lmap a [lrange $offsets 0 end-1] b [lrange $offsets 1 end] {expr {$b - $a}}]
    set even [expr {[llength $steps] > 0 && [lindex $bits end] - [lindex $bits 0] == [llength $bits] - 1}]
    foreach step $steps {
        if {$step != [lindex $steps 0] || $step == 0} { set even 0 }
    }
    if {!$even} {
        foreach member $members {
            lassign $member bit offset
            lappend rows [list $rank $offset "``$name\[$bit\]``" $side $layer $size [um $offset] ""]
        }
        continue
    }
    set order [lmap member $members {lindex $member 0}]
    if {$order eq $bits} {
        set order "[lindex $bits 0] to [lindex $bits end]"
    } elseif {$order eq [lreverse $bits]} {
        set order "[lindex $bits end] to [lindex $bits 0]"
    } else {
        set order [join $order ", "]
    }
    lappend rows [list $rank [lindex $offsets 0] "``$name\[[lindex $bits end]:[lindex $bits 0]\]``" $side $layer $size \
        "[um [lindex $offsets 0]] to [um [lindex $offsets end]], pitch [um [lindex $steps 0]]" $order]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

# supply pins: straps of one layer, counted with their width and pitch
set supply_rows {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supply_terms] {
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $straps]} { fail "supply [$bterm getName] has no pin shapes" }
    set layers [lsort -unique [lmap strap $straps {lindex $strap 0}]]
    if {[llength $layers] != 1} { fail "supply [$bterm getName] has pins on [join $layers {, }]" }
    set straps [lsort -integer -index 1 $straps]
    set widths [lsort -unique [lmap strap $straps {expr {[lindex $strap 3] - [lindex $strap 1]}}]]
    set spans [lsort -unique [lmap strap $straps {list [lindex $strap 2] [lindex $strap 4]}]]
    if {[llength $widths] != 1 || [llength $spans] != 1} { fail "supply [$bterm getName] has straps of unequal size" }
    lassign [lindex $spans 0] y0 y1
    if {$y1 - $y0 <= [lindex $widths 0]} { fail "supply [$bterm getName] has straps that do not run north to south" }
    set centres [lmap strap $straps {expr {([lindex $strap 1] + [lindex $strap 3]) / 2.0 - $die_x0}}]
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    if {[llength $pitches] != 1} { fail "supply [$bterm getName] has straps at uneven pitches" }
    set pitch [um [lindex $pitches 0]]
    lappend supply_rows [list "``[$bterm getName]``" [lindex $layers 0] [llength $straps] [um [lindex $widths 0]] \
        "[um [lindex $centres 0]] to [um [lindex $centres end]]" $pitch "[um [expr {$y0 - $die_y0}]] to [um [expr {$y1 - $die_y0}]]"]
}
if {[llength $supply_rows] != 2} { fail "expected the supplies VDD and VSS, found [llength $supply_rows]" }

proc table {lines_name header rows} {
    upvar $lines_name lines
    lappend lines ".. list-table::" "   :header-rows: 1" ""
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            lappend lines [string trimright [expr {$first ? "   * - $cell" : "     - $cell"}]]
            set first 0
        }
    }
    lappend lines ""
}

set lines {}
lappend lines "Antigorite-SIC pin table" "========================" ""
lappend lines "The pins of ``[$block getName]`` as placed in $run, whose die is [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] um." \
    "This document is generated by scripts/pin_table.tcl from that database and is not edited by hand." ""
lappend lines "Every offset runs from the southwest corner of the die to the centre of the pin," \
    "along x on the south and north edges and along y on the west and east edges, in um." \
    "A bus whose bits stand side by side at one pitch takes one row, which lists its bits" \
    "in the order of their offsets." \
    "Sizes are width x height in um." ""
lappend lines "Signal pins" "-----------" ""
table lines {Pins Side Layer Size Offset {Bits from the lowest offset}} [lmap row $rows {lrange $row 2 end}]
lappend lines "Supply pins" "-----------" ""
lappend lines "Each supply is one pin made of straps that run north to south across the core." \
    "Offsets of the straps' centres are along x, and their extent is along y." ""
table lines {Net Layer Straps Width Offsets Pitch Extent} $supply_rows
lappend lines "The table holds $signal_count signal pins in [llength $rows] rows."

set file [open $output.new w]
puts $file [join $lines "\n"]
close $file
file rename -force $output.new $output
puts "pin table: $signal_count signal pins in [llength $rows] rows, [llength $supply_rows] supplies, written to $output"

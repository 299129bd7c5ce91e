#!/usr/bin/env tclsh
# usage: crossing_skew.tcl -check REPORT
#        crossing_skew.tcl REPORT RST DATABASE COMMIT
# reads every line of a clock report and stops on any it does not know, or
# on a corner or section that is missing; with RST, writes the crossing
# skew document from it

proc usage {} {
    puts stderr "usage: crossing_skew.tcl -check REPORT | crossing_skew.tcl REPORT RST DATABASE COMMIT"
    exit 2
}

if {[lindex $argv 0] eq "-check"} {
    if {[llength $argv] != 2} usage
    set check_only 1
    set report_file [lindex $argv 1]
} else {
    if {[llength $argv] != 4} usage
    set check_only 0
    lassign $argv report_file rst_file database commit
    if {$database eq "" || $commit eq ""} usage
}

set number {-?[0-9]+(?:\.[0-9]+)?}
set figure "(?:$number|-)"
set patterns [dict create \
    a [list "^(\\S+)\\s+(registers|macros)\\s+(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+(\\d+)\\s+($number)$"] \
    b [list "^(\\S+)\\s+(setup|hold)\\s+($number)\\s+($number)\\s+(\\d+)\\s+(\\d+)\\s+(\\d+)\\s+($figure)\\s+($figure)\\s+($figure)$"] \
    c [list "^(\\S+)>(\\S+)\\s+(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+($number)$"] \
    d [list "^(\\S+)\\s+(\\d+)\\s+($number)\\s+($number)$"] \
    e [list "^(\\S+)\\s+(\\S+)\\s+(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+(\\d+-\\d+|-)\\s+(\\d+|-)\\s+(\\d+|-)$"]]
set headers {
    a {^a\. insertion delay } {^clock\s+sinks\s+count\s+min\s+mean\s+max\s+target\s+max-target$}
    b {^b\. skew within each domain \(ps, limit (\S+) } {^clock\s+side\s+spread\s+bound\s+endpoints\s+examined\s+pairs\s+worst\.raw\s+credit\s+worst\.skew$}
    c {^c\. crossing skew per register pair \(ps, limit (\S+) } {^pair\s+pairs\s+worst\.raw\s+credit\s+worst\.skew\s+mean\.skew\s+launch\s+capture\s+diff$}
    d {^d\. pessimism credit against the timer's CRPR \(ps, tolerance (\S+),} {^scope\s+ends\s+credit\.diff\s+raw\.diff$}
    e {^e\. insertion at the port registers } {^interface\s+clock\s+registers\s+min\s+mean\s+max\s+band\s+below\s+above$}
}
set notes {
    b {^  (worst pair \S+ -> \S+|path ends stop at .*)$}
    c {^  worst pair (\S+) -> (\S+) \((setup|hold)\)$}
    d {}
    e {^  \S+ (also reaches|has) .*$}
}

proc stop {message} {
    puts stderr "crossing_skew.tcl: $::report_file: $message"
    exit 1
}

if {![file readable $report_file]} { stop "cannot read the report" }
set channel [open $report_file]
set lines [split [read $channel] \n]
close $channel
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

# one block per corner
set corners {}
set verdict ""
set corner ""
set section ""
set number_line 0
foreach line $lines {
    incr number_line
    set where "line $number_line"
    if {$line eq ""} continue
    if {$verdict ne ""} { stop "$where follows the verdict: $line" }
    if {[regexp {^clock report, corner (\S+), mode func, (.+)$} $line -> name parasitics]} {
        if {$corner ne "" && ![dict exists $corners $corner result]} { stop "$where: corner $corner has no RESULT line" }
        if {[dict exists $corners $name]} { stop "$where: corner $name appears twice" }
        set corner $name
        set section ""
        dict set corners $corner parasitics $parasitics
        dict set corners $corner failures {}
        continue
    }
    if {[regexp {^clock report: (PASS|FAIL)$} $line -> verdict]} continue
    if {$corner eq ""} { stop "$where comes before any corner: $line" }
    if {[dict exists $corners $corner result]} { stop "$where follows the RESULT line of corner $corner: $line" }
    if {[regexp {^database (.+)$} $line -> name] && $section eq ""} {
        dict set corners $corner database $name
        continue
    }
    if {[regexp {^FAIL: (.+)$} $line -> message]} {
        dict set corners $corner failures [linsert [dict get $corners $corner failures] end [list $section $message]]
        continue
    }
    if {[regexp {^run time (\d+) s$} $line -> seconds]} {
        dict set corners $corner seconds $seconds
        continue
    }
    if {[regexp {^RESULT: (PASS|FAIL \((\d+) findings\))$} $line -> result count]} {
        set failed [llength [dict get $corners $corner failures]]
        if {$result eq "PASS" ? $failed != 0 : $count != $failed} {
            stop "$where: RESULT $result against $failed FAIL lines in corner $corner"
        }
        dict set corners $corner result [lindex $result 0]
        continue
    }
    set matched 0
    foreach {name title columns} $headers {
        if {[regexp $title $line -> limit]} {
            if {[dict exists $corners $corner sections $name]} { stop "$where: section $name appears twice in corner $corner" }
            set have [expr {[dict exists $corners $corner sections] ? [dict size [dict get $corners $corner sections]] : 0}]
            set expected [string index abcde $have]
            if {$name ne $expected} { stop "$where: section $name where section $expected belongs" }
            dict set corners $corner sections $name [dict create title $line rows {} notes {} limit $limit]
            set section $name
            set awaiting $columns
            set matched 1
            break
        }
    }
    if {$matched} continue
    if {$section eq ""} { stop "$where is in no section: $line" }
    if {[info exists awaiting] && $awaiting ne ""} {
        if {![regexp $awaiting $line]} { stop "$where is not the column line of section $section: $line" }
        set awaiting ""
        continue
    }
    set fields [lrange [regexp -inline [lindex [dict get $patterns $section] 0] $line] 1 end]
    if {[llength $fields]} {
        dict update corners $corner block {
            dict update block sections sections {
                dict update sections $section current { dict lappend current rows $fields }
            }
        }
        continue
    }
    set note [dict get $notes $section]
    if {$note ne "" && [regexp $note $line]} {
        dict update corners $corner block {
            dict update block sections sections {
                dict update sections $section current { dict lappend current notes [list [llength [dict get $current rows]] $line] }
            }
        }
        continue
    }
    stop "$where is not understood: $line"
}

# every corner, section and required row
if {![dict exists $corners $corner result]} { stop "corner $corner has no RESULT line" }
set required {{clk_d2 clk_core} {clk_core clk_d2} {clk_core clk_d4} {clk_d4 clk_core}}
foreach name {ss ff} {
    if {![dict exists $corners $name]} { stop "corner $name is missing" }
    foreach section {a b c d e} {
        if {![dict exists $corners $name sections $section]} { stop "corner $name has no section $section" }
        if {![llength [dict get $corners $name sections $section rows]]} { stop "section $section of corner $name has no rows" }
    }
    set crossings [lmap row [dict get $corners $name sections c rows] {lrange $row 0 1}]
    set scopes [lmap row [dict get $corners $name sections d rows] {lindex $row 0}]
    foreach pair $required {
        if {$pair ni $crossings} { stop "corner $name has no crossing row for [join $pair >]" }
        if {[join $pair >] ni $scopes} { stop "corner $name has no credit row for [join $pair >]" }
    }
    set rows [llength [dict get $corners $name sections c rows]]
    set worst [llength [lsearch -all -regexp [lmap n [dict get $corners $name sections c notes] {lindex $n 1}] {worst pair}]]
    if {$worst != $rows} { stop "corner $name has $rows crossing rows and $worst worst pairs" }
}
if {[dict size $corners] != 2} { stop "corners [dict keys $corners], not ss and ff" }
if {$check_only} exit
if {$verdict eq ""} { stop "the report has no final verdict line" }

# the document names the database that the report read
foreach name {ss ff} {
    if {![dict exists $corners $name database]} { stop "corner $name names no database" }
    if {[file normalize [dict get $corners $name database]] ne [file normalize $database]} {
        stop "corner $name read [dict get $corners $name database], not $database"
    }
}

proc row_of {name section key width} {
    foreach row [dict get $::corners $name sections $section rows] {
        if {[lrange $row 0 [expr {$width - 1}]] eq $key} { return $row }
    }
    error "no row $key in section $section of corner $name"
}

proc worst_pair {name key} {
    set index 0
    foreach row [dict get $::corners $name sections c rows] {
        if {[lrange $row 0 1] eq $key} break
        incr index
    }
    foreach note [dict get $::corners $name sections c notes] {
        lassign $note after text
        if {$after == $index + 1} {
            regexp {worst pair (\S+) -> (\S+) \((setup|hold)\)} $text -> launch capture side
            return [list $launch $capture $side]
        }
    }
    error "no worst pair for $key in corner $name"
}

proc pair_failures {name key} {
    set label [join $key >]
    lmap item [dict get $::corners $name failures] {
        lassign $item section message
        expr {$section in {c d} && [string match "$label *" $message] ? $message : [continue]}
    }
}

set limit [dict get $corners ss sections c limit]
set tolerance [dict get $corners ss sections d limit]
set evening [lindex [regexp -inline {evening target (\S+)\)} [dict get $corners ss sections c title]] 1]

set text {}
lappend text ".. Generated by scripts/crossing_skew.tcl from the output of scripts/clock_report.sh."
lappend text "   Do not edit. Database $database, commit $commit."
lappend text ""
lappend text "Crossing skew and pessimism credit"
lappend text "=================================="
lappend text ""
lappend text "clk_core, clk_d2 and clk_d4 are synchronous, and their registers exchange"
lappend text "data in both directions at four crossings: clk_d2 to clk_core (transmit"
lappend text "samples), clk_core to clk_d2 (restart), clk_core to clk_d4 (estimates and"
lappend text "snapshots) and clk_d4 to clk_core (the active set). The skew between"
lappend text "launch and capture must stay within $limit ps after pessimism credit at every"
lappend text "crossing register pair, at SS and at FF. clk_fab is asynchronous to the"
lappend text "other clocks and has no crossing skew."
lappend text ""
lappend text "The figures below come from the clock report on the database"
lappend text "``$database`` of commit $commit with its extracted parasitics, one"
lappend text "OpenROAD session for each corner, in the functional mode."
lappend text ""
lappend text "Method"
lappend text "------"
lappend text ""
lappend text "The endpoints of a crossing are the register inputs that the timer finds"
lappend text "a path to from the launch clock. Every launch register in the fan-in of"
lappend text "such an endpoint makes a register pair, so every pair of the crossing is"
lappend text "counted. The raw skew is the capture arrival less the launch arrival as"
lappend text "the check sees them, late launch and early capture for setup and early"
lappend text "launch and late capture for hold. Positive skew means a later capture."
lappend text ""
lappend text "The timer charges the 5% early and late derates on the whole of both"
lappend text "clock paths, although the part that launch and capture share cannot"
lappend text "differ between them. The credit gives that part back. It is the late less"
lappend text "the early arrival at the divergence point, the last pin that the two clock"
lappend text "paths share, and it is added to the setup skew and taken from the hold"
lappend text "skew (\"Clock-Path Variation and Pessimism Removal\", Why it matters and"
lappend text "Worked example). For a divided clock the path runs from the clk_core pin"
lappend text "through its divider gate, so a crossing shares the clk_core path down to"
lappend text "the tap that feeds both registers. The report finds the divergence point"
lappend text "from the clock paths of the two registers and computes the credit itself,"
lappend text "then compares it with the timer's own clock reconvergence pessimism on"
lappend text "every register path end that it reads. The comparison fails above"
lappend text "$tolerance ps. The worst pair of each crossing is timed again on its own, and"
lappend text "the timer must give it the same raw skew and credit."
lappend text ""
lappend text "The mean skew is taken over the register pairs, each with its larger skew"
lappend text "of setup and hold. The launch and capture means are the mean arrivals at"
lappend text "the launch and the capture registers of the crossing. The report holds"
lappend text "their difference to $evening ps, the target of the crossing evening in the"
lappend text "clock tree."
lappend text ""
lappend text "Results"
lappend text "-------"
lappend text ""
lappend text ".. list-table:: Crossing skew per clock pair (ps)"
lappend text "   :header-rows: 1"
lappend text ""
foreach heading {"Clock pair" Corner "Register pairs" "Worst raw skew" Credit "Worst skew after credit" "Mean skew" \
                 "Launch mean arrival" "Capture mean arrival" Verdict} {
    lappend text "   [expr {$heading eq "Clock pair" ? "* -" : "  -"}] $heading"
}
foreach key $required {
    foreach name {ss ff} {
        lassign [row_of $name c $key 2] from to pairs raw credit adjusted mean launch capture
        set verdict_text [expr {[llength [pair_failures $name $key]] ? "fail" : "pass"}]
        set cells [list "$from to $to" [string toupper $name] $pairs $raw $credit $adjusted $mean $launch $capture $verdict_text]
        set first 1
        foreach cell $cells {
            lappend text "   [expr {$first ? "* -" : "  -"}] $cell"
            set first 0
        }
    }
}
lappend text ""
lappend text ".. list-table:: Worst register pair and credit check per clock pair"
lappend text "   :header-rows: 1"
lappend text ""
foreach heading {"Clock pair" Corner "Worst pair, launch" "Worst pair, capture" Check \
                 "Path ends compared" "Largest credit difference (ps)"} {
    lappend text "   [expr {$heading eq "Clock pair" ? "* -" : "  -"}] $heading"
}
foreach key $required {
    foreach name {ss ff} {
        lassign [worst_pair $name $key] launch capture side
        lassign [row_of $name d [list [join $key >]] 1] scope ends difference
        set cells [list "[lindex $key 0] to [lindex $key 1]" [string toupper $name] "``$launch``" "``$capture``" $side \
            $ends $difference]
        set first 1
        foreach cell $cells {
            lappend text "   [expr {$first ? "* -" : "  -"}] $cell"
            set first 0
        }
    }
}
lappend text ""
set findings {}
foreach name {ss ff} {
    foreach key $required {
        foreach message [pair_failures $name $key] { lappend findings "[string toupper $name]: $message" }
    }
}
if {[llength $findings]} {
    lappend text "The report finds these crossings out of their limits:"
    lappend text ""
    foreach message $findings { lappend text "* $message" }
} else {
    lappend text "Every crossing register pair is within $limit ps after credit at both"
    lappend text "corners, the mean arrivals of every crossing differ by at most $evening ps,"
    lappend text "and the credit agrees with the timer's within $tolerance ps on every path end."
}
lappend text ""
lappend text "The clock report also checks insertion delay, skew within each domain and"
lappend text "the port registers, which this document leaves out. On this database it"
lappend text "ends with \"clock report: $verdict\"."
lappend text ""

set channel [open $rst_file.new w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $rst_file.new $rst_file

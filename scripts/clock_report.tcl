set started [clock seconds]
source $::env(FLOW_DIR)/config.tcl

foreach name {CHECK_DB CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set db_file $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} { error "CHECK_CORNER must be ss or ff, not $corner" }
if {![file readable $db_file]} { error "cannot read $db_file" }
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set clock_names [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : {clk_core clk_d2 clk_d4 clk_fab}}]
set pair_paths [expr {[info exists ::env(CHECK_PAIR_PATHS)] ? $::env(CHECK_PAIR_PATHS) : 20000}]
set domain_paths [expr {[info exists ::env(CHECK_DOMAIN_PATHS)] ? $::env(CHECK_DOMAIN_PATHS) : 2000}]
set skew_limit 80.0
set evening_limit 30.0
set insertion_target {clk_core 350 clk_d2 420 clk_d4 420 clk_fab 350}
set ::failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# libraries and design
set_thread_count 2
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [lib_files $corner] $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$spef_file eq ""} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated, clock wires on M5"
} else {
    read_spef -corner $corner $spef_file
    set parasitics "SPEF $spef_file"
    # a net that the SPEF leaves out times as a bare wire, so any driver of
    # loads without parasitics stops the report (drivers of no load, such as
    # the tree builder's dummy loads and unread ports, are left)
    set annotation [sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
    # two sections, unannotated and partially unannotated drivers, each a
    # count and then one driver a line
    set names {}
    set sections 0
    set expected 0
    foreach line [split [string trim $text] \n] {
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
            if {[llength $names] != $expected} { error "parasitic annotation report: [llength $names] drivers listed, $expected counted" }
            incr expected $count
            incr sections
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            lappend names $name
        } else {
            error "cannot parse the parasitic annotation report line: $line"
        }
    }
    if {$sections != 2 || [llength $names] != $expected} {
        error "parasitic annotation report: $sections sections, [llength $names] drivers listed, $expected counted"
    }
    set missing {}
    foreach name $names {
        set pins [get_pins -quiet $name]
        if {[llength $pins]} {
            set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [[ord::get_db_block] findNet $name]
        } else {
            error "unannotated driver $name is neither a pin nor a port"
        }
        if {$net eq "NULL"} continue
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
        if {$loads} { lappend missing [$net getName] }
    }
    if {[llength $missing]} {
        error "[llength $missing] nets with loads have no parasitics in $spef_file: [lrange $missing 0 9]"
    }
}

# a database without a tree would give figures for ideal wiring, so a clock
# port that still drives more than a few loads stops the report.
foreach port {clk_core clk_fab} {
    set net [[ord::get_db_block] findNet $port]
    if {$net eq "NULL"} { error "no net on the clock port $port" }
    set loads [llength [$net getITerms]]
    if {$loads > 8} { error "the clock port $port drives $loads pins directly, so $db_file has no clock tree" }
}

foreach clock_name $clock_names {
    if {[sta::find_clock $clock_name] eq "NULL"} { error "clock $clock_name is not defined by the SDC" }
}

# uncertainty is cleared so that the pessimism credit can be read back from
# the required time. the skew figures never include it.
set_clock_uncertainty 0 [all_clocks]

# clock arrival at every sink
# the rising edge is the active edge of every flip-flop and macro in this
# block. a sink's arrival is the midpoint of its early and late latency.
proc sink_arrivals {} {
    global early late clock_pin sink_pin
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {[string match ICG* [$cell name]]} continue
        set name [sta::get_full_name $pin]
        set clock_pin([sta::get_full_name [$pin instance]]) $name
        set sink_pin($name) 1
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                lassign [split [$path tag]] -> -> -> clock mark
                if {$mark ne "^"} continue
                set clock_object [sta::find_clock $clock]
                if {$clock_object eq "NULL"} { error "unexpected tag at $name: [$path tag]" }
                set time [expr {[$path arrival] - [$clock_object time rise]}]
                dict lappend times $clock $time
                if {$side eq "min"} {
                    set early($clock,$name) [expr {[info exists early($clock,$name)] ? min($early($clock,$name), $time) : $time}]
                } else {
                    set late($clock,$name) [expr {[info exists late($clock,$name)] ? max($late($clock,$name), $time) : $time}]
                }
            }
            $paths finish
        }
        dict for {clock values} $times {
            set mid [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set found $clock $name $mid
        }
    }
    return $found
}

proc stats {values} {
    set total [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]
}

sta::worst_slack_cmd max
set arrivals [sink_arrivals]
set register_arrival {}
set macro_arrival {}
dict for {clock pins} $arrivals {
    dict for {pin time} $pins {
        set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {$master in $macro_masters} {
            dict set macro_arrival $clock $pin $time
        } else {
            dict set register_arrival $clock $pin $time
        }
    }
}

puts ""
puts "clock report, corner $corner, mode func, $parasitics"
puts "database $db_file"
puts ""
puts "a. insertion delay (ps, from the clock's source port)"
puts [format "%-9s %-9s %7s %8s %8s %8s %8s %9s" clock sinks count min mean max target max-target]
foreach clock $clock_names {
    set target [dict get $insertion_target $clock]
    foreach {kind table} [list registers $register_arrival macros $macro_arrival] {
        if {![dict exists $table $clock]} {
            if {$kind eq "registers"} { fail "$clock reaches no register clock pin" }
            continue
        }
        lassign [stats [dict values [dict get $table $clock]]] low mean high count
        set over [expr {$high * 1e12 - $target}]
        puts [format "%-9s %-9s %7d %8s %8s %8s %8d %9.1f" $clock $kind $count [ps $low] [ps $mean] [ps $high] $target $over]
        if {$corner eq "ss" && $over > 0} { fail "$clock $kind insertion [ps $high] ps exceeds $target ps" }
    }
}

proc path_report {path_end} {
    sta::redirect_string_begin
    sta::set_report_path_format full_clock_expanded
    sta::report_path_end $path_end
    sta::redirect_string_end
}

# skew and pessimism credit of one path end
# skew is capture minus launch arrival as the check sees it, late launch and
# early capture for setup, the reverse for hold. the credit moves it toward
# zero. the path end gives no edge shift, so the credit is the required time
# modulo the capture period, which holds while the credit is under a period.
proc path_skew {path_end side} {
    global early late clock_pin sink_pin
    set data [$path_end path]
    set start [sta::get_full_name [[$data start_path] pin]]
    set launch_instance [sta::get_full_name [[[$data start_path] pin] instance]]
    set launch_clock [lindex [split [[$data start_path] tag]] 3]
    set capture_path [$path_end target_clk_path]
    set end [sta::get_full_name [$capture_path pin]]
    set capture_clock [$path_end target_clk]
    # port paths have no register pair
    if {$launch_instance eq "" || ![info exists sink_pin($end)]} { return "" }
    # a latch setup check is made at the opening edge and absorbs skew by
    # borrowing. its required time leaves out the setup time that the margin
    # holds, so the arithmetic below would take that setup time for credit.
    if {[$path_end is_latch_check]} { return "" }
    # every set_max_delay in the constraints ignores clock latency, and such an
    # end has no skew. an end that keeps its latency stops the report, because
    # its credit cannot be read back without the bound.
    if {[$path_end is_path_delay]} {
        if {[regexp {clock \S+ \((rise|fall) edge\)} [path_report $path_end]]} {
            error "the path delay $start -> $end keeps clock latency, so its credit is unknown"
        }
        return ""
    }
    if {![info exists clock_pin($launch_instance)]} { error "no clock pin known for launch instance $launch_instance" }
    set launch_pin $clock_pin($launch_instance)
    set table [expr {$side eq "max" ? "late" : "early"}]
    set key $launch_clock,$launch_pin
    if {![info exists ${table}($key)]} { error "no $table arrival of $launch_clock at $launch_pin" }
    set launch_time [set ${table}($key)]
    set capture_time [$path_end target_clk_delay]
    set period [$capture_clock period]
    set edge_time [[$path_end target_clk_edge] time]
    set required [$path_end data_required_time]
    set margin [$path_end margin]
    if {$side eq "max"} {
        set credit [expr {fmod($required + $margin - $capture_time - $edge_time, $period)}]
    } else {
        set credit [expr {fmod($capture_time + $margin + $edge_time - $required, $period)}]
    }
    if {$credit < 0} { set credit [expr {$credit + $period}] }
    if {$credit > $period / 2} { set credit [expr {$credit - $period}] }
    if {$credit < -1e-15} { error "negative pessimism credit [ps $credit] ps on $launch_pin -> $end" }
    set raw [expr {$capture_time - $launch_time}]
    set adjusted [expr {$side eq "max" ? $raw + $credit : $raw - $credit}]
    list $launch_pin $end $launch_time $capture_time $raw $credit $adjusted
}

# the credit read back from the full clock report, to check the arithmetic
proc reported_credit {path_end} {
    set text [path_report $path_end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
        error "no clock reconvergence pessimism line in the report of a path end:\n$text"
    }
    return [expr {abs($value) * 1e-12}]
}

proc path_ends {from to side count per_endpoint} {
    sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count $count -endpoint_path_count $per_endpoint -unique_paths_to_endpoint
}

# skew within each domain
puts ""
puts "b. skew within each domain (ps, limit $skew_limit on paths after credit)"
puts [format "%-9s %8s %8s %8s %7s %10s %8s %8s %10s" clock spread setup.n worst.raw credit worst.skew hold.n worst.raw worst.skew]
foreach clock $clock_names {
    if {![dict exists $register_arrival $clock]} { fail "$clock has no registers for the spread"; continue }
    lassign [stats [dict values [dict get $register_arrival $clock]]] low mean high
    set row [list $clock [ps [expr {$high - $low}]]]
    set worst_credit ""
    foreach side {max min} {
        set ends [path_ends $clock $clock $side $domain_paths 1]
        if {![llength $ends]} {
            fail "$clock has no $side paths within its domain"
            lappend row - -
            if {$side eq "max"} { lappend row - }
            continue
        }
        set worst ""
        foreach path_end $ends {
            set figures [path_skew $path_end $side]
            if {$figures eq ""} continue
            if {$worst eq "" || abs([lindex $figures 6]) > abs([lindex $worst 6])} {
                set worst $figures
                set worst_end $path_end
            }
        }
        if {$worst eq ""} {
            fail "$clock has no $side register-to-register paths within its domain"
            lappend row - -
            if {$side eq "max"} { lappend row - }
            continue
        }
        set check [reported_credit $worst_end]
        if {abs($check - [lindex $worst 5]) > 0.05e-12} {
            fail "$clock $side credit [ps [lindex $worst 5]] differs from the report's [ps $check]"
        }
        lappend row [llength $ends] [ps [lindex $worst 4]]
        if {$side eq "max"} { lappend row [ps [lindex $worst 5]] }
        lappend row [ps [lindex $worst 6]]
        if {abs([lindex $worst 6]) * 1e12 > $skew_limit} {
            fail "$clock $side skew [ps [lindex $worst 6]] ps on [lindex $worst 0] -> [lindex $worst 1]"
        }
    }
    if {[llength $row] == 8} { set row [linsert $row 7 -] }
    puts [format "%-9s %8s %8s %8s %7s %10s %8s %8s %10s" {*}$row]
}

# crossing skew per related pair
# clk_fab is asynchronous to the rest and its crossings are bounded without
# clock latency, so it has no crossing skew.
set required_pairs {{clk_d2 clk_core} {clk_core clk_d2} {clk_core clk_d4} {clk_d4 clk_core}}
set related [lsearch -all -inline -not $clock_names clk_fab]
set pairs $required_pairs
foreach from $related {
    foreach to $related {
        if {$from ne $to && [list $from $to] ni $pairs} { lappend pairs [list $from $to] }
    }
}
set pairs [lmap pair $pairs {expr {[lindex $pair 0] in $clock_names && [lindex $pair 1] in $clock_names ? $pair : [continue]}}]

puts ""
puts "c. crossing skew per register pair (ps, limit $skew_limit after credit, evening target $evening_limit)"
puts [format "%-18s %6s %9s %8s %10s %9s %9s %9s %7s" pair pairs worst.raw credit worst.skew mean.skew launch capture diff]
foreach pair $pairs {
    lassign $pair from to
    set label "$from>$to"
    array unset found
    set total 0
    foreach side {max min} {
        set ends [path_ends $from $to $side $pair_paths 10]
        incr total [llength $ends]
        if {[llength $ends] >= $pair_paths} {
            fail "$label $side reached $pair_paths path ends, so some register pairs are not enumerated"
        }
        # path ends are freed by the next search, so the worst one is checked here
        set side_worst ""
        foreach path_end $ends {
            set figures [path_skew $path_end $side]
            if {$figures eq ""} continue
            set key [lrange $figures 0 1]
            if {![info exists found($key)] || abs([lindex $figures 6]) > abs([lindex $found($key) 6])} {
                set found($key) $figures
            }
            if {$side_worst eq "" || abs([lindex $figures 6]) > abs([lindex $side_worst 6])} {
                set side_worst $figures
                set side_end $path_end
            }
        }
        if {$side_worst ne ""} {
            set check [reported_credit $side_end]
            if {abs($check - [lindex $side_worst 5]) > 0.05e-12} {
                fail "$label $side credit [ps [lindex $side_worst 5]] differs from the report's [ps $check]"
            }
        }
    }
    if {![array size found]} {
        if {$pair in $required_pairs} { fail "$label has no crossing paths" }
        continue
    }
    set worst ""
    set skews {}
    set launch_times {}
    set capture_times {}
    set launch_seen {}
    set capture_seen {}
    foreach key [array names found] {
        set figures $found($key)
        lappend skews [lindex $figures 6]
        if {$worst eq "" || abs([lindex $figures 6]) > abs([lindex $worst 6])} {
            set worst $figures
            set worst_key $key
        }
        lassign $key launch_pin capture_pin
        if {![dict exists $launch_seen $launch_pin]} {
            dict set launch_seen $launch_pin 1
            lappend launch_times [dict get $register_arrival $from $launch_pin]
        }
        if {![dict exists $capture_seen $capture_pin]} {
            dict set capture_seen $capture_pin 1
            if {[dict exists $register_arrival $to $capture_pin]} {
                lappend capture_times [dict get $register_arrival $to $capture_pin]
            } else {
                lappend capture_times [dict get $macro_arrival $to $capture_pin]
            }
        }
    }
    set mean_skew [lindex [stats $skews] 1]
    set launch_mean [lindex [stats $launch_times] 1]
    set capture_mean [lindex [stats $capture_times] 1]
    set difference [expr {$capture_mean - $launch_mean}]
    puts [format "%-18s %6d %9s %8s %10s %9s %9s %9s %7s" $label [array size found] [ps [lindex $worst 4]] \
        [ps [lindex $worst 5]] [ps [lindex $worst 6]] [ps $mean_skew] [ps $launch_mean] [ps $capture_mean] [ps $difference]]
    puts "  worst pair [lindex $worst 0] -> [lindex $worst 1]"
    if {abs([lindex $worst 6]) * 1e12 > $skew_limit} {
        fail "$label skew [ps [lindex $worst 6]] ps exceeds $skew_limit ps"
    }
    if {abs($difference) * 1e12 > $evening_limit} {
        fail "$label mean arrivals differ by [ps $difference] ps, more than $evening_limit ps"
    }
}

puts ""
puts "run time [expr {[clock seconds] - $started}] s"
if {[llength $::failures]} {
    puts "RESULT: FAIL ([llength $::failures] findings)"
    exit 1
}
puts "RESULT: PASS"

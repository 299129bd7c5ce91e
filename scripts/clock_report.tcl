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
set domain_paths [expr {[info exists ::env(CHECK_DOMAIN_PATHS)] ? $::env(CHECK_DOMAIN_PATHS) : 100000}]
set skew_limit 80.0
# a smaller limit serves only to show that the skew checks fail
if {[info exists ::env(CHECK_SKEW_LIMIT)] && $::env(CHECK_SKEW_LIMIT) ne ""} {
    if {!([string is double -strict $::env(CHECK_SKEW_LIMIT)] && $::env(CHECK_SKEW_LIMIT) < $skew_limit)} {
        error "CHECK_SKEW_LIMIT must be a number below $skew_limit"
    }
    set skew_limit $::env(CHECK_SKEW_LIMIT)
}
set credit_tolerance 0.05
set band_width 40.0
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
    global early late clock_pin sink_pin latch_sink
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[$pin instance] cell]
        if {[string match ICG* [$cell name]]} continue
        set name [sta::get_full_name $pin]
        set clock_pin([sta::get_full_name [$pin instance]]) $name
        set sink_pin($name) $pin
        set vertex [lindex [$pin vertices] 0]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "Latch En to Q"} { set latch_sink($name) 1 }
        }
        $edges finish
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

set register_arrival_any {}
dict for {clock pins} $register_arrival {
    dict for {pin time} $pins { dict set register_arrival_any $pin [dict create clock $clock time $time] }
}

# arrival extremes of each clock's sinks, for the pair bounds
foreach key [array names late] {
    lassign [split $key ,] clock name
    foreach {table side} {late max early min early max} {
        set time [set ${table}($key)]
        set slot $clock,$table,$side
        if {![info exists extreme($slot)]} { set extreme($slot) $time; continue }
        set extreme($slot) [expr {$side eq "max" ? max($extreme($slot), $time) : min($extreme($slot), $time)}]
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

# clock path of a pin, root first, as {pin clock} steps
# a divided clock's own path starts at its divider gate, so the gate's
# clk_core path is put in front of it.
proc pin_time {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        lassign [split [$path tag]] -> -> -> name mark
        if {$mark ne "^" || $name ne $clock} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
    if {$found eq ""} { error "no rising arrival of $clock at [sta::get_full_name $pin]" }
    return $found
}

proc clock_chain {pin clock} {
    global chains
    set key "$pin $clock"
    if {[info exists chains($key)]} { return $chains($key) }
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        lassign [split [$path tag]] -> -> -> name mark
        if {$mark eq "^" && $name eq $clock} { set found [$path pins]; break }
    }
    $paths finish
    if {$found eq ""} { error "no rising clock path of $clock at [sta::get_full_name $pin]" }
    set chain [lmap step [lreverse $found] {list $step $clock}]
    if {[[sta::find_clock $clock] is_generated]} {
        set gate [sta::get_full_name [[lindex $chain 0 0] instance]]
        set input [lindex [get_pins -quiet $gate/CLK] 0]
        if {$gate eq "" || $input eq ""} { error "$clock starts at [sta::get_full_name [lindex $chain 0 0]], which is no clock gate output" }
        set masters {}
        set paths [[lindex [$input vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            lassign [split [[$paths next] tag]] -> -> -> name mark
            if {$mark eq "^" && $name ni $masters} { lappend masters $name }
        }
        $paths finish
        if {[llength $masters] != 1} { error "$gate/CLK carries the clocks {$masters}, not one master of $clock" }
        set chain [concat [clock_chain $input [lindex $masters 0]] $chain]
    }
    set chains($key) $chain
    return $chain
}

# pessimism credit of a register pair
# the credit is the late minus the early arrival at the last pin that the
# two clock paths share. sinks on distinct leaf nets part where their
# drivers do, so the common point is kept per pair of drivers.
proc own_credit {launch from capture to} {
    global sink_pin common_point point_credit
    set a [clock_chain $sink_pin($launch) $from]
    set b [clock_chain $sink_pin($capture) $to]
    if {$launch eq $capture && $from eq $to} {
        set common [lindex $a end]
    } else {
        set key "[lindex $a end-1] [lindex $b end-1]"
        if {![info exists common_point($key)]} {
            set common ""
            foreach x $a y $b {
                if {$x ne $y} break
                set common $x
            }
            if {$common eq ""} { error "the clock paths of $launch and $capture share no pin" }
            set common_point($key) $common
        }
        set common $common_point($key)
    }
    if {![info exists point_credit($common)]} {
        lassign $common pin clock
        set point_credit($common) [expr {[pin_time $pin $clock max] - [pin_time $pin $clock min]}]
    }
    return $point_credit($common)
}

# figures of a register pair, as path_skew gives them
proc pair_skew {launch capture from to side} {
    global early late
    set credit [own_credit $launch $from $capture $to]
    # the pair bounds rest on this
    if {$credit < -1e-16 || $credit > $late($from,$launch) - $early($from,$launch) + 1e-16
        || $credit > $late($to,$capture) - $early($to,$capture) + 1e-16} {
        error "credit [ps $credit] ps of $launch -> $capture lies outside the early to late spread of its sinks"
    }
    if {$side eq "max"} {
        set launch_time $late($from,$launch)
        set capture_time $early($to,$capture)
        set raw [expr {$capture_time - $launch_time}]
        return [list $launch $capture $launch_time $capture_time $raw $credit [expr {$raw + $credit}]]
    }
    set launch_time $early($from,$launch)
    set capture_time $late($to,$capture)
    set raw [expr {$capture_time - $launch_time}]
    list $launch $capture $launch_time $capture_time $raw $credit [expr {$raw - $credit}]
}

proc path_report {path_end} {
    sta::redirect_string_begin
    sta::set_report_path_format full_clock_expanded
    sta::report_path_end $path_end
    sta::redirect_string_end
}

# skew and pessimism credit of one path end
# skew is capture minus launch arrival as the check sees it, late launch and
# early capture for setup, the reverse for hold. the timer's credit is read
# back from the required time. the path end gives no edge shift, so it is
# the required time modulo the capture period, which holds while the credit
# is under a period.
proc path_skew {path_end side} {
    global early late clock_pin sink_pin
    if {[$path_end is_output_delay]} { return "" }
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
        set timer_credit [expr {fmod($required + $margin - $capture_time - $edge_time, $period)}]
    } else {
        set timer_credit [expr {fmod($capture_time + $margin + $edge_time - $required, $period)}]
    }
    if {$timer_credit < 0} { set timer_credit [expr {$timer_credit + $period}] }
    if {$timer_credit > $period / 2} { set timer_credit [expr {$timer_credit - $period}] }
    if {$timer_credit < -1e-15} { error "negative pessimism credit [ps $timer_credit] ps on $launch_pin -> $end" }
    set credit [own_credit $launch_pin $launch_clock $end [sta::get_name $capture_clock]]
    set raw [expr {$capture_time - $launch_time}]
    set adjusted [expr {$side eq "max" ? $raw + $credit : $raw - $credit}]
    list $launch_pin $end $launch_time $capture_time $raw $credit $adjusted $timer_credit
}

# the credit read back from the full clock report
# the report leaves the line out where the timer gives no credit
proc reported_credit {path_end} {
    set text [path_report $path_end]
    if {![regexp {data arrival time} $text]} { error "cannot read the report of a path end:\n$text" }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value]} { return 0.0 }
    return [expr {abs($value) * 1e-12}]
}

# launch registers in the fan-in of an endpoint
# latches are left out as launches too, because the scan lockup latches
# launch onto paths that are bounded without clock latency.
proc launch_pins {endpoint from} {
    global fanin late latch_sink
    if {![info exists fanin($endpoint)]} {
        set fanin($endpoint) [lmap start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat -trace_arcs enabled] {
            sta::get_full_name $start
        }]
    }
    lmap name $fanin($endpoint) {
        expr {[info exists late($from,$name)] && ![info exists latch_sink($name)] ? $name : [continue]}
    }
}

# the worst pair is timed again on its own, and the timer must find it a
# register pair with the same figures
proc confirm_pair {figures endpoint from to side} {
    global credit_tolerance
    lassign $figures launch capture
    set ends [sta::find_timing_paths -from [get_pins $launch] -to [get_pins $endpoint] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    set label "$from>$to $side pair $launch -> $endpoint"
    if {![llength $ends]} { error "the timer finds no path for the $label" }
    set path_end [lindex $ends 0]
    set timed [path_skew $path_end $side]
    if {$timed eq "" || [lrange $timed 0 1] ne [lrange $figures 0 1]} {
        error "the timer does not time the $label as a register pair"
    }
    set reported [reported_credit $path_end]
    foreach {name own timer} [list raw [lindex $figures 4] [lindex $timed 4] credit [lindex $figures 5] [lindex $timed 7] \
                                  reported [lindex $figures 5] $reported] {
        if {abs($own - $timer) * 1e12 > $credit_tolerance} {
            fail "$label: $name [ps $own] ps against the timer's [ps $timer] ps"
        }
    }
}

# register pairs from one clock to another on one side
# one path end for each endpoint gives the endpoints and the timer's figures
# for the credit check, and every launch register in an endpoint's fan-in
# then makes a pair. with prune set, endpoints are taken in order of their
# bound, and those whose bound cannot exceed the worst pair found so far are
# left, so the worst pair is still exact.
proc side_pairs {from to side cap prune} {
    global early late clock_pin sink_pin latch_sink extreme
    set ends [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count $cap -endpoint_path_count 1]
    set result [dict create ends [llength $ends] capped [expr {[llength $ends] >= $cap}] compared 0 \
        credit_difference 0.0 raw_difference 0.0 excluded 0 examined 0 pairs 0 worst "" worst_endpoint ""]
    set targets {}
    foreach path_end $ends {
        set endpoint [sta::get_full_name [$path_end pin]]
        set instance [sta::get_full_name [[$path_end pin] instance]]
        if {[$path_end is_output_delay] || ![info exists clock_pin($instance)]} continue
        set capture $clock_pin($instance)
        if {[info exists latch_sink($capture)]} { dict incr result excluded; continue }
        set figures [path_skew $path_end $side]
        if {$figures ne ""} {
            dict incr result compared
            set pair [pair_skew [lindex $figures 0] $capture $from $to $side]
            foreach {name own timer} [list credit_difference [lindex $figures 5] [lindex $figures 7] \
                                          raw_difference [lindex $pair 4] [lindex $figures 4]] {
                set difference [expr {abs($own - $timer)}]
                if {$difference > [dict get $result $name]} { dict set result $name $difference }
            }
        }
        if {$side eq "max"} {
            set bound [expr {max(abs($early($to,$capture) - $extreme($from,late,max)),
                                 abs($early($to,$capture) - $extreme($from,early,min)))}]
        } else {
            set bound [expr {max(abs($late($to,$capture) - $extreme($from,early,min)),
                                 abs($early($to,$capture) - $extreme($from,early,max)))}]
        }
        lappend targets [list $bound $endpoint $capture]
    }
    set found {}
    set worst_value -1
    foreach target [lsort -real -decreasing -index 0 $targets] {
        lassign $target bound endpoint capture
        if {$prune && $bound <= $worst_value} break
        dict incr result examined
        foreach launch [launch_pins $endpoint $from] {
            set figures [pair_skew $launch $capture $from $to $side]
            dict incr result pairs
            if {!$prune} {
                set key [list $launch $capture]
                if {![dict exists $found $key] || abs([lindex $figures 6]) > abs([lindex [dict get $found $key] 6])} {
                    dict set found $key $figures
                }
            }
            if {abs([lindex $figures 6]) > $worst_value} {
                set worst_value [expr {abs([lindex $figures 6])}]
                dict set result worst $figures
                dict set result worst_endpoint $endpoint
            }
        }
    }
    dict set result endpoints [llength $targets]
    dict set result found $found
    return $result
}

proc credit_row {label sides} {
    global credit_tolerance required_scopes
    set compared 0
    set credit_difference 0.0
    set raw_difference 0.0
    foreach result $sides {
        incr compared [dict get $result compared]
        set credit_difference [expr {max($credit_difference, [dict get $result credit_difference])}]
        set raw_difference [expr {max($raw_difference, [dict get $result raw_difference])}]
    }
    lappend ::credit_rows [format "%-18s %8d %12.4f %10.4f" $label $compared [expr {$credit_difference * 1e12}] \
        [expr {$raw_difference * 1e12}]]
    if {$compared == 0} { fail "$label has no register path end to compare the credit on" }
    if {$credit_difference * 1e12 > $credit_tolerance} {
        fail "$label credit differs from the timer's by [format %.4f [expr {$credit_difference * 1e12}]] ps on a path end"
    }
    if {$raw_difference * 1e12 > $credit_tolerance} {
        fail "$label raw skew of a pair differs from its path end's by [format %.4f [expr {$raw_difference * 1e12}]] ps"
    }
}
set ::credit_rows {}

# skew within each domain
puts ""
puts "b. skew within each domain (ps, limit $skew_limit after credit, every register pair)"
puts [format "%-9s %-5s %6s %6s %9s %8s %8s %9s %7s %10s" clock side spread bound endpoints examined pairs worst.raw credit worst.skew]
foreach clock $clock_names {
    if {![dict exists $register_arrival $clock]} { fail "$clock has no registers for the spread"; continue }
    lassign [stats [dict values [dict get $register_arrival $clock]]] low mean high
    set spread [expr {$high - $low}]
    # every pair lies within the latest late arrival less the earliest early
    # one, because a credit is never below zero nor above either sink's own
    # early to late spread
    set bound [expr {$extreme($clock,late,max) - $extreme($clock,early,min)}]
    set sides {}
    foreach side {max min} {
        set label [expr {$side eq "max" ? "setup" : "hold"}]
        set result [side_pairs $clock $clock $side $domain_paths 1]
        lappend sides $result
        set worst [dict get $result worst]
        if {$worst eq ""} {
            fail "$clock has no $label register pairs within its domain"
            puts [format "%-9s %-5s %6s %6s %9d %8d %8d %9s %7s %10s" $clock $label [ps $spread] [ps $bound] \
                [dict get $result endpoints] [dict get $result examined] [dict get $result pairs] - - -]
            continue
        }
        puts [format "%-9s %-5s %6s %6s %9d %8d %8d %9s %7s %10s" $clock $label [ps $spread] [ps $bound] \
            [dict get $result endpoints] [dict get $result examined] [dict get $result pairs] \
            [ps [lindex $worst 4]] [ps [lindex $worst 5]] [ps [lindex $worst 6]]]
        puts "  worst pair [lindex $worst 0] -> [dict get $result worst_endpoint]"
        confirm_pair $worst [dict get $result worst_endpoint] $clock $clock $side
        if {abs([lindex $worst 6]) * 1e12 > $skew_limit} {
            fail "$clock $label skew [ps [lindex $worst 6]] ps on [lindex $worst 0] -> [dict get $result worst_endpoint]"
        }
        if {[dict get $result capped]} {
            if {$bound * 1e12 > $skew_limit} {
                fail "$clock $label path ends stop at $domain_paths, and the endpoints past them are bounded only by [ps $bound] ps"
            } else {
                puts "  path ends stop at $domain_paths, and the endpoints past them lie within the bound [ps $bound] ps"
            }
        }
    }
    credit_row $clock $sides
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
    set sides {}
    set worst ""
    foreach side {max min} {
        set result [side_pairs $from $to $side $pair_paths 0]
        lappend sides $result
        if {[dict get $result capped]} {
            fail "$label $side reached $pair_paths path ends, so some register pairs are not enumerated"
        }
        dict for {key figures} [dict get $result found] {
            if {![info exists found($key)] || abs([lindex $figures 6]) > abs([lindex $found($key) 6])} {
                set found($key) $figures
            }
        }
        set side_worst [dict get $result worst]
        if {$side_worst ne ""} {
            confirm_pair $side_worst [dict get $result worst_endpoint] $from $to $side
            if {$worst eq "" || abs([lindex $side_worst 6]) > abs([lindex $worst 6])} {
                set worst $side_worst
                set worst_side [expr {$side eq "max" ? "setup" : "hold"}]
            }
        }
    }
    if {![array size found]} {
        if {$pair in $required_pairs} { fail "$label has no crossing register pairs" }
        continue
    }
    credit_row $label $sides
    set skews {}
    set launch_times {}
    set capture_times {}
    set launch_seen {}
    set capture_seen {}
    foreach key [array names found] {
        lappend skews [lindex $found($key) 6]
        lassign $key launch_pin capture_pin
        if {![dict exists $launch_seen $launch_pin]} {
            dict set launch_seen $launch_pin 1
            lappend launch_times [dict get $arrivals $from $launch_pin]
        }
        if {![dict exists $capture_seen $capture_pin]} {
            dict set capture_seen $capture_pin 1
            lappend capture_times [dict get $arrivals $to $capture_pin]
        }
    }
    set mean_skew [lindex [stats $skews] 1]
    set launch_mean [lindex [stats $launch_times] 1]
    set capture_mean [lindex [stats $capture_times] 1]
    set difference [expr {$capture_mean - $launch_mean}]
    puts [format "%-18s %6d %9s %8s %10s %9s %9s %9s %7s" $label [array size found] [ps [lindex $worst 4]] \
        [ps [lindex $worst 5]] [ps [lindex $worst 6]] [ps $mean_skew] [ps $launch_mean] [ps $capture_mean] [ps $difference]]
    puts "  worst pair [lindex $worst 0] -> [lindex $worst 1] ($worst_side)"
    if {abs([lindex $worst 6]) * 1e12 > $skew_limit} {
        fail "$label skew [ps [lindex $worst 6]] ps exceeds $skew_limit ps"
    }
    if {abs($difference) * 1e12 > $evening_limit} {
        fail "$label mean arrivals differ by [ps $difference] ps, more than $evening_limit ps"
    }
}

puts ""
puts "d. pessimism credit against the timer's CRPR (ps, tolerance $credit_tolerance, every register path end of b and c)"
puts [format "%-18s %8s %12s %10s" scope ends credit.diff raw.diff]
foreach row $::credit_rows { puts $row }

# port registers per interface
# the first registers that an input reaches through logic, and the last
# ones before an output, each judged against its own clock's band
set interfaces {
    tx_        clk_d2   {tx_*}                          {}
    rx_        clk_d4   {rx_*}                          {}
    res_       clk_d4   {}                              {res_*}
    sched_     clk_d4   {sched_data* sched_valid}       {sched_ready}
    ahb_       clk_fab  {ahb_h*}                        {ahb_hrdata* ahb_hreadyout ahb_hresp}
    sync_pulse clk_core {sync_pulse}                    {}
}
puts ""
if {$corner eq "ss"} {
    puts "e. insertion at the port registers (ps, band \[target - $band_width, target\] at SS)"
} else {
    puts "e. insertion at the port registers (ps, no band at FF)"
}
puts [format "%-10s %-9s %9s %8s %8s %8s %9s %6s %6s" interface clock registers min mean max band below above]
foreach {interface expected inputs outputs} $interfaces {
    set registers {}
    set others {}
    set untimed {}
    set unbound {}
    set ports 0
    foreach {patterns direction} [list $inputs in $outputs out] {
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                if {[get_property $port direction] ne "${direction}put"} continue
                incr ports
                if {$direction eq "in"} {
                    set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
                } else {
                    set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
                }
                foreach pin $reached {
                    set instance [sta::get_full_name [$pin instance]]
                    if {$instance eq "" || ![info exists clock_pin($instance)]
                        || ![dict exists $register_arrival_any $clock_pin($instance)]} {
                        dict set others [sta::get_full_name $pin] 1
                        continue
                    }
                    # a register whose port path is bounded without clock
                    # latency (the clk_fab crossings) does not take its timing
                    # from the insertion delay, so it is listed and not judged
                    if {$direction eq "in"} {
                        set ends [sta::find_timing_paths -from $port -to $pin -path_delay max \
                            -group_path_count 1 -endpoint_path_count 1]
                    } else {
                        set ends [sta::find_timing_paths -from [get_pins $clock_pin($instance)] -to $port \
                            -path_delay max -group_path_count 1 -endpoint_path_count 1]
                    }
                    if {![llength $ends]} {
                        dict set untimed $clock_pin($instance) 1
                    } elseif {[[lindex $ends 0] is_path_delay]} {
                        dict set unbound $clock_pin($instance) 1
                    } else {
                        dict set registers $clock_pin($instance) 1
                    }
                }
            }
        }
    }
    if {!$ports} { fail "$interface matches no port"; continue }
    set by_clock {}
    foreach pin [dict keys $registers] { dict lappend by_clock [dict get $register_arrival_any $pin clock] $pin }
    if {![dict exists $by_clock $expected]} { fail "$interface reaches no register of $expected" }
    dict for {clock pins} $by_clock {
        set target [dict get $insertion_target $clock]
        set times [lmap pin $pins {dict get $register_arrival_any $pin time}]
        lassign [stats $times] low mean high count
        if {$corner eq "ss"} {
            set below 0
            set above 0
            foreach time $times {
                if {$time * 1e12 < $target - $band_width} { incr below }
                if {$time * 1e12 > $target} { incr above }
            }
            puts [format "%-10s %-9s %9d %8s %8s %8s %9s %6d %6d" $interface $clock $count [ps $low] [ps $mean] [ps $high] \
                [format %d-%d [expr {int($target - $band_width)}] $target] $below $above]
            if {$below || $above} {
                fail "$interface $clock port registers: $below below [expr {$target - $band_width}] ps and $above above $target ps"
            }
        } else {
            puts [format "%-10s %-9s %9d %8s %8s %8s %9s %6s %6s" $interface $clock $count [ps $low] [ps $mean] [ps $high] - - -]
        }
        if {$clock ne $expected} { puts "  $interface also reaches $count registers of $clock" }
    }
    foreach {table reason} {unbound "a latency-free bound only" untimed "no timed path"} {
        set names [lsort [lmap pin [dict keys [set $table]] {expr {[dict exists $registers $pin] ? [continue] : $pin}}]]
        if {[llength $names]} {
            puts "  $interface has [llength $names] registers with $reason, not judged: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
        }
    }
    if {[dict size $others]} {
        set names [lsort [dict keys $others]]
        puts "  $interface also reaches [llength $names] pins of no register: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
    }
}

puts ""
puts "run time [expr {[clock seconds] - $started}] s"
if {[llength $::failures]} {
    puts "RESULT: FAIL ([llength $::failures] findings)"
    exit 1
}
puts "RESULT: PASS"

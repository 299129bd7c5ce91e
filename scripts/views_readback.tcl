set started [clock seconds]
source $::env(FLOW_DIR)/config.tcl

foreach name {VIEWS_DIR READBACK_CORNER READBACK_NETLIST READBACK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set views $::env(VIEWS_DIR)
set corner $::env(READBACK_CORNER)
set netlist $views/$::env(READBACK_NETLIST)
set sdc $views/$::env(READBACK_SDC)
foreach file [list $netlist $views/sic.lef $views/sic_ss.lib $views/sic_ff.lib $views/sic.spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} { error "cannot read $file" }
}
set ::failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# platform
set_thread_count 1
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [lib_files $corner] $macro_libs] { read_liberty $lib }
puts "read: [llength $cell_lefs] cell LEFs and [llength $macro_lefs] macro LEFs, [llength [lib_files $corner]] cell and [llength $macro_libs] macro Liberty files at $corner"

# netlist
read_verilog $netlist
link_design sic
set block [ord::get_db_block]

# the linker leaves out an instance whose master it cannot find, so the
# statements in the file are counted against the linked block
set channel [open $netlist]
set statements 0
while {[gets $channel line] >= 0} {
    if {[regexp {^ \S+ (\\\S+ |\S+) \(} $line]} { incr statements }
}
close $channel
set instances [$block getInsts]
puts "netlist: $statements instance statements, [llength $instances] instances linked, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
if {$statements != [llength $instances]} {
    fail "[expr {$statements - [llength $instances]}] instances of $netlist are not linked"
}

# physical-only cells are those without Liberty
set physical_only [concat $fill_cells $tap_cell]
foreach inst $instances { dict incr masters [[$inst getMaster] getName] }
set without_liberty 0
dict for {master count} $masters {
    if {[sta::find_liberty_cell $master] ne "NULL"} continue
    incr without_liberty $count
    if {$master ni $physical_only} { fail "$count instances of $master, which has no Liberty and is no fill, decap or tap cell" }
}
puts "netlist: $without_liberty physical-only instances"
if {[file tail $netlist] eq "sic.v" && $without_liberty} { fail "sic.v holds $without_liberty physical-only instances" }

# block views against the netlist ports
read_lef $views/sic.lef
read_liberty $views/sic_ss.lib
read_liberty $views/sic_ff.lib
set supplies {VDD VSS}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set abstract [[ord::get_db] findMaster sic]
if {$abstract eq "NULL"} { error "$views/sic.lef has no macro sic" }
set sets [list LEF [lsort [lmap mterm [$abstract getMTerms] {expr {[$mterm getName] in $supplies ? [continue] : [$mterm getName]}}]]]
foreach library {sic_ss sic_ff} {
    set pins [get_lib_pins -quiet $library/sic/*]
    if {![llength $pins]} { error "Liberty $library has no cell sic" }
    lappend sets $library [lsort [lmap pin $pins {expr {[get_name $pin] in $supplies || [$pin is_bus] ? [continue] : [get_name $pin]}}]]
}
foreach {view names} $sets {
    set missing [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
    set extra [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
    puts "views: $view cell sic has [llength $names] signal pins"
    if {[llength $missing] || [llength $extra]} {
        fail "$view pins differ from the netlist ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    }
}

# parasitics
set channel [open $views/sic.spef]
set spef_nets 0
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr spef_nets }
}
close $channel
read_spef $views/sic.spef
set annotation [sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
set names {}
set counts {}
foreach line [split [string trim $text] \n] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        if {[llength $names] != [tcl::mathop::+ 0 {*}[dict values $counts]]} { error "parasitic annotation report: drivers listed and counted differ" }
        dict set counts $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend names $name
    } else {
        error "cannot parse the parasitic annotation report line: $line"
    }
}
if {[dict size $counts] != 2 || [llength $names] != [tcl::mathop::+ {*}[dict values $counts]]} {
    error "parasitic annotation report: [dict size $counts] sections, [llength $names] drivers listed"
}

# a driver of no load (an unread input port or a dummy load of the tree
# builder) needs no parasitics, any other unannotated driver fails
set driven 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sources [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { incr sources } }
    if {$sources} { incr driven }
}
set unloaded {}
set unloaded_kinds {}
set loaded {}
set lacking 0
foreach name $names {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [$block findNet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
        continue
    }
    # the tree builder's dummy loads are counted as one kind
    if {![llength $pins]} {
        set kind port
    } elseif {[string match clkload* $name]} {
        set kind "dummy load"
    } else {
        set kind [get_property [get_cells -of_objects [lindex $pins 0]] ref_name]
    }
    if {$net eq "NULL"} { lappend unloaded $name; dict incr unloaded_kinds "$kind, unconnected"; continue }
    incr lacking
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    if {$loads} { lappend loaded [$net getName] } else { lappend unloaded $name; dict incr unloaded_kinds $kind }
}
set unannotated [dict get $counts unannotated]
set partial [dict get $counts {partially unannotated}]
puts "parasitics: $spef_nets nets in the SPEF, $driven driven nets in the netlist, [expr {$driven - $lacking}] of them annotated"
puts "parasitics: $unannotated unannotated and $partial partially unannotated drivers, [llength $loaded] of them with loads"
if {[llength $unloaded]} {
    puts "parasitics: unannotated drivers of no load by kind: $unloaded_kinds"
    puts "parasitics: first of them: [lrange $unloaded 0 9]"
}
if {[llength $loaded]} { fail "[llength $loaded] nets with loads lack parasitics: [lrange $loaded 0 9]" }

# constraints: the mode's SDC reads on its own (any warning fails the
# read-back in views_readback.sh) and defines the mode's clocks, all four in
# func mode and clk_core alone in shift mode
read_sdc $sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "constraints: [file tail $sdc] defines clocks $clocks"
set expected [expr {[string match *shift* [file tail $sdc]] ? {clk_core} : {clk_core clk_d2 clk_d4 clk_fab}}]
if {$clocks ne $expected} { fail "[file tail $sdc] defines clocks $clocks, not $expected" }
set references [llength [regexp -all -inline -- {-reference_pin} [read [set channel [open $sdc]]]]]
close $channel
puts "constraints: $references port delays count from a reference pin"
puts [format "constraints: worst setup slack %.1f ps, worst hold slack %.1f ps at %s (read, not judged)" \
          [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $corner]

puts "wall time [expr {[clock seconds] - $started}] s"
if {[llength $::failures]} {
    puts "views read-back: FAIL ([llength $::failures] failures)"
} else {
    puts "views read-back: PASS"
}

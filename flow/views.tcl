source $::env(FLOW_DIR)/setup.tcl

set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
load_stage 6_final
set ::clock_tree_built 1

# the SDC sets its port budgets from the registers' mean clock arrival when
# it is read, so the parasitics come first
read_spef -corner $corner $build/6_final.spef

# the timing model counts a port's driving cell into every arc that starts
# there, clock ports included, and set_drive does not undo set_driving_cell.
# the SDC is therefore read without its set_driving_cell commands, so that
# the top adds its own drivers once.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*$} $constraints {} constraints
set channel [file tempfile ideal_sdc]
puts $channel $constraints
close $channel
read_sdc $ideal_sdc
file delete $ideal_sdc
set_propagated_clock [all_clocks]

# one corner a session, because with both loaded the fast view takes the slow
# clock-to-output
write_timing_model -scene $corner -library_name sic_$corner -cell_name sic $views/sic_$corner.lib

# insertion delay per clock
# the model gives a clock tree path only on the clock ports, and clk_d2 and
# clk_d4 start inside the block, so their latency is written beside it
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            lassign [split [$path tag]] -> -> -> clock mark
            if {$mark ne "^"} continue
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            lappend latency($clock,$side) $time
            set sink($clock,$pin) 1
        }
        $paths finish
    }
}
set channel [open $views/sic_${corner}_insertion.txt w]
puts $channel "insertion delay at $corner, rising edge at register and macro clock pins, ps"
puts $channel "clock tree gates left out, derates applied, ideal drivers on the ports"
puts $channel [format "%-9s %7s %9s %9s" clock sinks early_min late_max]
foreach clock {clk_core clk_d2 clk_d4 clk_fab} {
    if {![info exists latency($clock,max)]} { error "clock $clock reaches no register clock pin" }
    puts $channel [format "%-9s %7d %9.1f %9.1f" $clock [llength [array names sink $clock,*]] \
                       [tcl::mathfunc::min {*}$latency($clock,min)] [tcl::mathfunc::max {*}$latency($clock,max)]]
}
close $channel

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/sic.lef

    # netlists with and without the physical-only cells
    write_verilog $views/sic_physical.v
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/sic.v

    # the platform has one extraction rule set, so the one SPEF stands for
    # both RC corners. links are followed, so that no view points back into
    # a build folder.
    foreach {source target} [list $build/6_final.spef $views/sic.spef $build/6_final.gds $views/sic.gds] {
        while {[file type $source] eq "link"} {
            set source [file join [file dirname $source] [file readlink $source]]
        }
        file delete $target
        file copy $source $target
    }
}

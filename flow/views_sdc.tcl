# the constraints of one mode (VIEW_MODE) with every command resolved on the
# final database, so that they read without the sign-off command's sdc.tcl
source $::env(FLOW_DIR)/setup.tcl

set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views
load_stage 6_final
set ::clock_tree_built 1

# the port budgets count from the register nearest the clock's mean arrival
# when the SDC is read, so the parasitics come first; write_sdc names that
# register as the budget's reference pin
read_spef -corner [lindex $corners 0] $build/6_final.spef
read_sdc $sdc_file

set written [file tempfile resolved]
close $written
write_sdc -no_timestamp -digits 4 $resolved
set channel [open $resolved]
set constraints [read $channel]
close $channel
file delete $resolved

set channel [open $views/sic_$mode.sdc w]
puts $channel "# sic, $mode mode: written by flow/views_sdc.tcl with write_sdc"
puts $channel "# from [file tail $sdc_file] on the final database at [lindex $corners 0]; generated, do not edit."
puts $channel "# port budgets are set from the reference pins below, the registers nearest each"
puts $channel "# clock's mean arrival at [lindex $corners 0]"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $constraints
close $channel
puts "views: sic_$mode.sdc, [llength [split $constraints \n]] lines"

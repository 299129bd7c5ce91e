yosys -import
source $::env(FLOW_DIR)/config.tcl
set build $::env(BUILD)
set keep_units [expr {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS)}]
set reports [expr {$keep_units ? "units" : "synth"}]

# cells and macros as black boxes
set libs [lib_files ss]
foreach lib [concat $libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
read_verilog -defer $::env(FLOW_DIR)/sic_clock_gate.v
# a TAPS from make overrides the RTL's own
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
    chparam -set TAPS $::env(TAPS) $design
}
hierarchy -check -top $design
yosys proc

# the divider enables are replicated on purpose, one register for each gate,
# and equal registers would otherwise be merged. bits are split first, because
# a keep on a bus register does not stop its bits from merging.
simplemap {*sic_clkgen*/t:$dff}
setattr -set keep 1 {*sic_clkgen*/t:$_DFF_P_}

if {$keep_units} {
    set units {sic_clkgen sic_tx_in sic_basis sic_kernel sic_rx sic_sched sic_classify sic_bank sic_blend
               sic_rls sic_regs}
    foreach unit $units {
        setattr -mod -set keep_hierarchy 1 $unit "\$paramod\\${unit}\\*"
    }
}
synth -top $design -flatten -noabc -run :fine
synth -top $design -noabc -run fine:check
opt_clean -purge

# register names survive mapping, for the equivalence proof
splitnets
yosys rename -wire t:*DFF*

set dont_use {}
foreach pattern $synth_dont_use { lappend dont_use -dont_use $pattern }
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt

setundef -zero
set constraints $build/${reports}_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $build/${reports}_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -o $build/${reports}_stat.txt stat {*}$stat_args
check -assert -mapped
if {!$keep_units} {
    write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
}

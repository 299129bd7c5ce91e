BUILD ?= build/sic
TAPS ?=
# clock tree style of the clock tree stage: stock or htree (flow/config.tcl)
CLOCK_TREE ?= htree
RTL_FILES ?= $(filter-out rtl/sic_clock_gate.v,$(wildcard rtl/*.v))
FUNC_SDC := constraints/sic_func.sdc
CONFIG := signoff/sic.toml

export FLOW_DIR := $(CURDIR)/flow
export BUILD := $(abspath $(BUILD))
export TAPS
export CLOCK_TREE
export RTL_FILES
export SDC := $(CURDIR)/$(FUNC_SDC)
export TMPDIR ?= /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_splash -exit
STAGES := floorplan global-place place cts hold route eco finish

.PHONY: all synth units floorplan global-place place cts hold route finish eco views signoff early \
        check-floorplan layout-checks bumps ci bench model-test phase-sim xprop-sim scan-sim clock-report netlist record views-readback phase-table crossing-report clean $(addprefix redo-,$(STAGES))

all: finish

$(BUILD) $(LOGS):
	mkdir -p $@

# synthesis
synth netlist: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/sic_clock_gate.v | $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

units: $(BUILD)/units_stat.txt
$(BUILD)/units_stat.txt: $(RTL_FILES) flow/synth.tcl flow/sic_clock_gate.v | $(LOGS)
	KEEP_UNITS=1 yosys -c flow/synth.tcl -l $(LOGS)/1_units.log > /dev/null
	python3 scripts/unit_cells.py $@ | tee $(BUILD)/units.txt

# physical stages, one OpenROAD session each
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

global-place: $(BUILD)/3_1_global_place.odb
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb flow/global_place.tcl flow/regions.tcl flow/scan_stitch.tcl flow/scan_report.tcl \
                              flow/report.tcl $(FUNC_SDC)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/3_1_global_place_boxes.tsv $(BUILD)/3_1_global_place.png

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/3_1_global_place.odb flow/place.tcl flow/report.tcl $(FUNC_SDC)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/3_place_boxes.tsv $(BUILD)/3_place.png

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/memory_clocks.tcl flow/clock_htree.tcl flow/clock_leaves.tcl flow/clock_moves.tcl flow/divider_taps.tcl flow/crossing_evening.tcl flow/scan_reorder.tcl flow/scan_report.tcl flow/port_registers.tcl flow/report.tcl $(FUNC_SDC)
ifeq ($(CLOCK_TREE),htree)
	VIEW_CORNER=ss CTS_TREE_ONLY=1 $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts_tree.log
	CTS_FROM_TREE=1 $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
else
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
endif

# hold repair, one mode and corner a session
SHIFT_SDC := $(CURDIR)/constraints/sic_shift.sdc
hold: $(BUILD)/4_5_hold_shift_ff.odb
$(BUILD)/4_2_hold_ss.odb: $(BUILD)/4_cts.odb flow/hold.tcl flow/report.tcl $(FUNC_SDC)
	VIEW_CORNER=ss HOLD_FROM=4_cts HOLD_TO=4_2_hold_ss $(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/4_2_hold_ss.log
$(BUILD)/4_3_hold_ff.odb: $(BUILD)/4_2_hold_ss.odb flow/hold.tcl flow/report.tcl $(FUNC_SDC)
	VIEW_CORNER=ff HOLD_FROM=4_2_hold_ss HOLD_TO=4_3_hold_ff $(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/4_3_hold_ff.log
$(BUILD)/4_4_hold_shift_ss.odb: $(BUILD)/4_3_hold_ff.odb flow/hold.tcl flow/report.tcl constraints/sic_shift.sdc
	SDC=$(SHIFT_SDC) VIEW_CORNER=ss HOLD_FROM=4_3_hold_ff HOLD_TO=4_4_hold_shift_ss $(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/4_4_hold_shift_ss.log
$(BUILD)/4_5_hold_shift_ff.odb: $(BUILD)/4_4_hold_shift_ss.odb flow/hold.tcl flow/report.tcl constraints/sic_shift.sdc
	SDC=$(SHIFT_SDC) VIEW_CORNER=ff HOLD_FROM=4_4_hold_shift_ss HOLD_TO=4_5_hold_shift_ff $(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/4_5_hold_shift_ff.log

# the detailed router's result depends on its thread count, so each route
# runs at the count that made the recorded database
ROUTE_THREADS := 14
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_5_hold_shift_ff.odb flow/route.tcl flow/report.tcl $(FUNC_SDC)
	FLOW_THREADS=12 $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed database, one step a session (flow/eco.tcl)
# round A splits clock nets over the slew limit; round B resizes the port
# register delay cells, moves cells of failing setup paths to SLVT, and adds
# hold delay cells; round C splits clock nets again, sizes up drivers over the
# slew and capacitance limits and adds hold delay cells again; rounds D and E
# do the last two again with 10% and 20% slew margin, and round F once more
# with 10%. each round ends in a new route, of every signal net up to round E
# and only of the changed cells' nets in round F. round G adds hold delay
# cells alone; round H sizes the slow clock gates of late branches and the
# buffers they drive, by trial, and adds hold delay cells.
ECO_DIR := $(BUILD)/eco
# the rounds before F route every signal net again on the stock tree; on the
# H-tree they route only the changed cells' nets, as F and G do
ECO_EARLY_SCOPE := $(if $(filter htree,$(CLOCK_TREE)),touched,all)
ECO_RUN := $(OPENROAD) flow/eco.tcl
ECO_INPUTS := flow/eco.tcl flow/setup.tcl flow/report.tcl $(FUNC_SDC)
ECO_B_EDITS := $(ECO_DIR)/b_port.tcl $(ECO_DIR)/b_setup.tcl
ECO_C_EDITS := $(ECO_DIR)/c_clock.tcl $(ECO_DIR)/c_electrical.tcl
ECO_D_EDITS := $(ECO_DIR)/d_electrical.tcl
ECO_E_EDITS := $(ECO_DIR)/e_electrical.tcl
ECO_F_EDITS := $(ECO_DIR)/f_electrical.tcl
ECO_H_EDITS := $(ECO_DIR)/h_skew.tcl
eco: $(BUILD)/5_9_eco.odb
$(ECO_DIR):
	mkdir -p $@
$(BUILD)/%.spef: $(BUILD)/%.odb $(ECO_INPUTS)
	ECO_STEP=extract ECO_FROM=$* $(ECO_RUN) 2>&1 | tee $(LOGS)/$*_extract.log
$(ECO_DIR)/a_clock.tcl: $(BUILD)/5_route.spef $(ECO_INPUTS) | $(ECO_DIR)
	ECO_STEP=clock ECO_FROM=5_route VIEW_CORNER=tt ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/a_clock.log
$(BUILD)/5_2_eco_clock.odb: $(ECO_DIR)/a_clock.tcl $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE_SCOPE=$(ECO_EARLY_SCOPE) ECO_STEP=route ECO_FROM=5_route ECO_TO=5_2_eco_clock ECO_EDITS=$< $(ECO_RUN) 2>&1 | tee $(LOGS)/5_2_eco_clock.log
$(ECO_DIR)/b_port.tcl: $(BUILD)/5_2_eco_clock.spef flow/clock_moves.tcl $(ECO_INPUTS)
	ECO_STEP=port ECO_FROM=5_2_eco_clock VIEW_CORNER=ss ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/b_port.log
$(ECO_DIR)/b_setup.tcl: $(ECO_DIR)/b_port.tcl $(ECO_INPUTS)
	ECO_STEP=setup ECO_FROM=5_2_eco_clock VIEW_CORNER=ss ECO_EDITS=$< ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/b_setup.log
$(ECO_DIR)/c_clock.tcl: $(BUILD)/5_3_eco.spef $(ECO_INPUTS)
	ECO_STEP=clock ECO_ROUND=c ECO_FROM=5_3_eco VIEW_CORNER=tt ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/c_clock.log
$(ECO_DIR)/c_electrical.tcl: $(ECO_DIR)/c_clock.tcl $(ECO_INPUTS)
	ECO_STEP=electrical ECO_ROUND=c ECO_FROM=5_3_eco VIEW_CORNER=ss ECO_EDITS=$< ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/c_electrical.log
$(ECO_DIR)/d_electrical.tcl: $(BUILD)/5_4_eco.spef $(ECO_INPUTS)
	ECO_STEP=electrical ECO_ROUND=d ECO_SLEW_FRACTION=0.9 ECO_LOAD_SHARE="0.5 0.5" ECO_FROM=5_4_eco VIEW_CORNER=ss ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/d_electrical.log
# after round D's route, pins at 211 and 287 ps before it read 376 and 333 ps
$(ECO_DIR)/e_electrical.tcl: $(BUILD)/5_5_eco.spef $(ECO_INPUTS)
	ECO_STEP=electrical ECO_ROUND=e ECO_SLEW_FRACTION=0.8 ECO_FROM=5_5_eco VIEW_CORNER=ss ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/e_electrical.log
# after round E's route, pins at 290 ps and less before it read up to 511 ps
$(ECO_DIR)/f_electrical.tcl: $(BUILD)/5_6_eco.spef $(ECO_INPUTS)
	ECO_STEP=electrical ECO_ROUND=f ECO_SLEW_FRACTION=0.9 ECO_FROM=5_6_eco VIEW_CORNER=ss ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/f_electrical.log

# a hold round: $(1) its letter, $(2) the database it starts from, whose
# parasitics it reads (round G has no edit scripts to stand for them), $(3) its
# edit scripts, $(4) its hold margin in ps. FF and TT sessions of each mode give the steps that each
# endpoint wants; the SS sessions take them, shift first, with setup watched.
define eco_hold_round
$(ECO_DIR)/$(1)_hold_func_ff.tsv $(ECO_DIR)/$(1)_hold_func_tt.tsv: $(ECO_DIR)/$(1)_hold_func_%.tsv: $(BUILD)/$(2).spef $(3) $(ECO_INPUTS)
	ECO_STEP=hold ECO_ROUND=$(1) ECO_HOLD_MARGIN=$(4) ECO_FROM=$(2) ECO_EDITS="$(3)" ECO_OUT=$$@ VIEW_CORNER=$$* $(ECO_RUN) 2>&1 | tee $(LOGS)/$(1)_hold_func_$$*.log
$(ECO_DIR)/$(1)_hold_shift_ff.tsv $(ECO_DIR)/$(1)_hold_shift_tt.tsv: $(ECO_DIR)/$(1)_hold_shift_%.tsv: $(BUILD)/$(2).spef $(3) constraints/sic_shift.sdc $(ECO_INPUTS)
	ECO_STEP=hold ECO_ROUND=$(1) ECO_HOLD_MARGIN=$(4) ECO_FROM=$(2) ECO_EDITS="$(3)" ECO_OUT=$$@ SDC=$(SHIFT_SDC) VIEW_CORNER=$$* $(ECO_RUN) 2>&1 | tee $(LOGS)/$(1)_hold_shift_$$*.log
$(ECO_DIR)/$(1)_hold_shift_ss.tsv: $(addprefix $(ECO_DIR)/$(1)_hold_,func_ff.tsv func_tt.tsv shift_ff.tsv shift_tt.tsv) $(ECO_INPUTS)
	ECO_STEP=hold ECO_ROUND=$(1) ECO_HOLD_MARGIN=$(4) ECO_FROM=$(2) ECO_EDITS="$(3)" ECO_OUT=$$@ SDC=$(SHIFT_SDC) VIEW_CORNER=ss ECO_SETUP_CAP=1 \
	    ECO_WISH="$(addprefix $(ECO_DIR)/$(1)_hold_,func_ff.tsv func_tt.tsv shift_ff.tsv shift_tt.tsv)" $(ECO_RUN) 2>&1 | tee $(LOGS)/$(1)_hold_shift_ss.log
$(ECO_DIR)/$(1)_hold_func_ss.tsv: $(ECO_DIR)/$(1)_hold_shift_ss.tsv $(ECO_INPUTS)
	ECO_STEP=hold ECO_ROUND=$(1) ECO_HOLD_MARGIN=$(4) ECO_FROM=$(2) ECO_EDITS="$(3)" ECO_OUT=$$@ VIEW_CORNER=ss ECO_SETUP_CAP=1 ECO_WISH=$$< $(ECO_RUN) 2>&1 | tee $(LOGS)/$(1)_hold_func_ss.log
endef
$(eval $(call eco_hold_round,b,5_2_eco_clock,$(ECO_B_EDITS),8))
# round C's margin is wider: after round B's new route, 52 endpoints at FF
# missed by up to 14.3 ps where the analysis had left 8 ps
$(eval $(call eco_hold_round,c,5_3_eco,$(ECO_C_EDITS),12))
# round D adds no clock edit, since the sinks of clock nets split in the same
# round have no wires in its sessions: after round C, 11 endpoints at FF
# missed by up to 10.6 ps on such sinks where the analysis had left 12 ps
$(eval $(call eco_hold_round,d,5_4_eco,$(ECO_D_EDITS),12))
$(eval $(call eco_hold_round,e,5_5_eco,$(ECO_E_EDITS),12))
$(eval $(call eco_hold_round,f,5_6_eco,$(ECO_F_EDITS),12))
# round G only adds hold delay cells: round F's load buffers shortened the
# nets that they split, so one endpoint at FF lost 7.4 ps past what its
# sessions had seen
$(eval $(call eco_hold_round,g,5_7_eco,,12))

$(BUILD)/5_3_eco.odb: $(ECO_DIR)/b_hold_func_ss.tsv $(ECO_B_EDITS) $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE_SCOPE=$(ECO_EARLY_SCOPE) ECO_STEP=route ECO_FROM=5_2_eco_clock ECO_TO=5_3_eco ECO_EDITS="$(ECO_B_EDITS)" ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_3_eco.log
$(BUILD)/5_4_eco.odb: $(ECO_DIR)/c_hold_func_ss.tsv $(ECO_C_EDITS) $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE_SCOPE=$(ECO_EARLY_SCOPE) ECO_STEP=route ECO_ROUND=c ECO_FROM=5_3_eco ECO_TO=5_4_eco ECO_EDITS="$(ECO_C_EDITS)" ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_4_eco.log
$(BUILD)/5_5_eco.odb: $(ECO_DIR)/d_hold_func_ss.tsv $(ECO_D_EDITS) $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE_SCOPE=$(ECO_EARLY_SCOPE) ECO_STEP=route ECO_ROUND=d ECO_FROM=5_4_eco ECO_TO=5_5_eco ECO_EDITS="$(ECO_D_EDITS)" ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_5_eco.log
$(BUILD)/5_6_eco.odb: $(ECO_DIR)/e_hold_func_ss.tsv $(ECO_E_EDITS) $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE_SCOPE=$(ECO_EARLY_SCOPE) ECO_STEP=route ECO_ROUND=e ECO_FROM=5_5_eco ECO_TO=5_6_eco ECO_EDITS="$(ECO_E_EDITS)" ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_6_eco.log
$(BUILD)/5_7_eco.odb: $(ECO_DIR)/f_hold_func_ss.tsv $(ECO_F_EDITS) $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_STEP=route ECO_ROUND=f ECO_ROUTE_SCOPE=touched ECO_FROM=5_6_eco ECO_TO=5_7_eco ECO_EDITS="$(ECO_F_EDITS)" ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_7_eco.log
$(BUILD)/5_8_eco.odb: $(ECO_DIR)/g_hold_func_ss.tsv $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_STEP=route ECO_ROUND=g ECO_ROUTE_SCOPE=touched ECO_FROM=5_7_eco ECO_TO=5_8_eco ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_8_eco.log
# round H: on the H-tree's fifth route, skew within clk_d4 missed 80 ps on a
# path launched behind two ICGx4 gates with 52 ps edges (runs/clock_htree.rst).
# its route retries a stop on a pin without an access point (DRT-1231) with
# that pin's net routed again too, before it falls back to every net.
$(ECO_DIR)/h_skew.tcl: $(BUILD)/5_8_eco.spef $(ECO_INPUTS) | $(ECO_DIR)
	ECO_STEP=skew ECO_ROUND=h ECO_FROM=5_8_eco VIEW_CORNER=ss ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/h_skew.log
$(eval $(call eco_hold_round,h,5_8_eco,$(ECO_H_EDITS),12))
$(BUILD)/5_9_eco.odb: $(ECO_DIR)/h_hold_func_ss.tsv $(ECO_H_EDITS) $(ECO_INPUTS)
	FLOW_THREADS=$(ROUTE_THREADS) ECO_STEP=route ECO_ROUND=h ECO_ROUTE_SCOPE=touched ECO_ACCESS_RETRY=4 ECO_FROM=5_8_eco ECO_TO=5_9_eco ECO_EDITS="$(ECO_H_EDITS)" ECO_DELAYS=$< \
	    $(ECO_RUN) 2>&1 | tee $(LOGS)/5_9_eco.log

finish: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/5_9_eco.odb flow/finish.tcl flow/report.tcl $(FUNC_SDC)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	$(PYTHON_EXE) flow/stream.py $(BUILD)/6_final.def $(BUILD)/6_final.gds 2>&1 | tee $(LOGS)/6_stream.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/6_final_boxes.tsv $(BUILD)/6_final.png

STAGE_FILES := 2_floorplan 3_1_global_place 3_place 4_cts 4_2_hold_ss 5_route 5_2_eco_clock 6_final
$(addprefix redo-,$(STAGES)): redo-%:
	position=$$(echo $(STAGES) | tr ' ' '\n' | grep -nx $* | cut -d: -f1); \
	for file in $$(echo $(STAGE_FILES) | cut -d' ' -f$$position-); do rm -f $(BUILD)/$$file.odb; done
	$(MAKE) $*

# hand-off views
views: $(BUILD)/6_final.odb
	VIEW_CORNER=ss $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/8_views_ss.log
	VIEW_CORNER=ff $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/8_views_ff.log
	python3 scripts/views_manifest.py $(BUILD)/views --database $(BUILD)/6_final.odb

# the views read back in fresh sessions: LEF and Liberty linked with the
# netlist, and the SPEF annotated
views-readback:
	scripts/views_readback.sh $(BUILD)/views $(LOGS)

# checks
PLACED ?= $(BUILD)/3_1_global_place.odb

check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log; \
	    grep -q "^floorplan check: PASS" $(LOGS)/check_floorplan.log

early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff-early -j 8

layout-checks: $(PLACED)
	signoff run $(CONFIG) --only macros,grid -D layout=$(PLACED) --out build/signoff-layout -j 8

bumps: $(BUILD)/2_floorplan.odb
	CHECK_DB=$(BUILD)/2_floorplan.odb $(OPENROAD) scripts/bump_sources.tcl | sed -n '/^\[power\]/,$$p'

bench:
	signoff run $(CONFIG) --only design,bench

model-test:
	python3 -m pytest -q model

phase-sim:
	scripts/phase_sim.sh build/sim/phase

xprop-sim:
	scripts/xprop_sim.sh build/sim/xprop

# doc/phase_simulation.rst and runs/phase_simulation.txt from the phase simulation
phase-table:
	scripts/phase_sim.sh build/sim/phase
	python3 scripts/phase_table.py build/sim/phase/phase.log

scan-sim: $(BUILD)/6_final.odb
	scripts/scan_shift_sim.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.json build/sim/scan

clock-report: $(BUILD)/6_final.odb
	scripts/clock_report.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/reports/clock_report.txt

# doc/crossing_skew.rst from the clock report of the final database; the
# verdict stays with clock-report, and the reader refuses an incomplete report
crossing-report: $(BUILD)/6_final.odb
	scripts/clock_report.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/reports/clock_report.txt >/dev/null || true
	tclsh scripts/crossing_skew.tcl $(BUILD)/reports/clock_report.txt doc/crossing_skew.rst \
	    $(patsubst $(CURDIR)/%,%,$(BUILD))/6_final.odb $$(git rev-parse --short HEAD)

comma := ,
timed = @start=$$(date +%s); $(2); status=$$?; echo "ci: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status

ci:
	$(call timed,bench,signoff run $(CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/signoff-ci -j 8)
	$(call timed,model,$(MAKE) model-test)
	$(call timed,synthesis,$(MAKE) synth)
	$(call timed,floorplan,$(MAKE) floorplan)
	$(call timed,global placement,$(MAKE) global-place)
	$(call timed,early,$(MAKE) early)
	$(call timed,macros and grid,$(MAKE) layout-checks)
	$(call timed,floorplan check,$(MAKE) check-floorplan)

# every check runs, and the target fails if any of them failed; sign-off
# compares its figures with the committed record in runs/signoff.csv
signoff: finish views
	status=0; \
	signoff run $(CONFIG) -j 8 || status=1; \
	$(MAKE) check-floorplan PLACED=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) phase-sim || status=1; \
	$(MAKE) xprop-sim || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) views-readback || status=1; \
	exit $$status

# rewrites runs/signoff.csv from the built database; run on purpose after a
# result changes, and commit the record with the reason
record: $(BUILD)/6_final.odb
	signoff run $(CONFIG) --record --out build/signoff-record -j 8

clean:
	rm -rf $(BUILD)

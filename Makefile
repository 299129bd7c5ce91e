BUILD ?= build/sic
TAPS ?=
RTL_FILES ?= $(filter-out rtl/sic_clock_gate.v,$(wildcard rtl/*.v))
FUNC_SDC := constraints/sic_func.sdc
CONFIG := signoff/sic.toml

export FLOW_DIR := $(CURDIR)/flow
export BUILD := $(abspath $(BUILD))
export TAPS
export RTL_FILES
export SDC := $(CURDIR)/$(FUNC_SDC)
export TMPDIR ?= /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# a stage that fails after writing its database leaves none behind
.DELETE_ON_ERROR:
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_splash -exit
STAGES := floorplan global-place place cts hold route eco finish

.PHONY: all synth units floorplan global-place place cts hold route finish eco views signoff early \
        check-floorplan layout-checks bumps ci bench model-test phase-sim xprop-sim regs-reset-sim scan-sim clock-report netlist record views-readback phase-table crossing-report pins pictures clean $(addprefix redo-,$(STAGES))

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
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/clock_htree.tcl flow/clock_leaves.tcl flow/clock_moves.tcl flow/crossing_evening.tcl flow/scan_reorder.tcl flow/scan_report.tcl flow/port_registers.tcl flow/report.tcl $(FUNC_SDC)
	VIEW_CORNER=ss CTS_TREE_ONLY=1 $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts_tree.log
	CTS_FROM_TREE=1 $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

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
$(BUILD)/5_route.odb: $(BUILD)/4_5_hold_shift_ff.odb flow/route.tcl flow/trunk_route.tcl flow/report.tcl $(FUNC_SDC)
	FLOW_THREADS=12 $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed database, in rounds of one step a session (flow/eco.tcl).
# each round reads the extracted database before it: a TT session splits
# clock nets over the slew limit; SS sessions size up drivers over the slew
# and capacitance limits, resize the port registers' delay cells, give moved
# leaf delay cells their arrival back, size the divider clones of early port
# registers, move cells of failing setup paths to SLVT and size the gates of
# late clock branches
# (the band and leaves steps are off, below); hold sessions of each mode and
# corner add delay cells; and the changed cells' nets are routed again. a round that finds nothing to
# change copies its database and ends the loop; ECO_ROUNDS is its limit.
ECO_ROUNDS := 4
ECO_DIR := $(BUILD)/eco
ECO_RUN := $(OPENROAD) flow/eco.tcl
ECO_INPUTS := flow/eco.tcl flow/setup.tcl flow/trunk_route.tcl flow/clock_moves.tcl flow/report.tcl $(FUNC_SDC)
# each route moves some nets over the slew limit, so the electrical step
# works to 85% of it
ECO_SLEW_FRACTION := 0.85
ECO_HOLD_MARGIN := 12
# tries of a round's route before every signal net is routed again
ECO_ROUTE_TRIES := 4
# the band step is off: padding port registers into their bands broke the
# skew limit at the reset synchronizers and on the transmit crossing (up to
# 168.5 ps at SS) and took clk_d2 to 436.1 ps (runs/port_bands.rst)
ECO_BAND := 0
# the leaves step is off: its delay cells, chosen in a session where their
# nets had no wires, made clk_d4 later and wider once routed (maximum 343.9
# to 378.8 ps, skew within the domain -82.9 to -107.4 ps; runs/eco_loop.rst)
ECO_LEAVES := 0
ECO_LAST := 5_eco_$(ECO_ROUNDS)
eco: $(BUILD)/$(ECO_LAST).odb
$(ECO_DIR):
	mkdir -p $@
$(BUILD)/%.spef: $(BUILD)/%.odb $(ECO_INPUTS)
	ECO_STEP=extract ECO_FROM=$* $(ECO_RUN) 2>&1 | tee $(LOGS)/$*_extract.log
$(BUILD)/5_eco_0.odb: $(BUILD)/5_route.odb
	cp $< $@

# the arrivals that the leaf evening gave registers of one-load leaf delay
# cells, which the port step gives back after the clock step moves a cell
LEAF_TARGETS := $(ECO_DIR)/leaf_targets.tsv
$(LEAF_TARGETS): $(BUILD)/5_eco_0.spef $(ECO_INPUTS) | $(ECO_DIR)
	ECO_STEP=leaf_targets ECO_FROM=5_eco_0 VIEW_CORNER=ss ECO_OUT=$@ $(ECO_RUN) 2>&1 | tee $(LOGS)/5_eco_0_leaf_targets.log

# a session of round $(1) on database $(2): $(3) step, $(4) corner, $(5) edit
# scripts before it, $(6) output. after a round that changed nothing ($(2).done)
# it writes an empty output.
eco_session = if [ -e $(BUILD)/$(2).done ]; then echo "\# $(2) needs no change" > $(6); else \
	ECO_STEP=$(3) ECO_ROUND=r$(1) ECO_FROM=$(2) VIEW_CORNER=$(4) ECO_EDITS="$(5)" ECO_OUT=$(6) \
	ECO_SLEW_FRACTION=$(ECO_SLEW_FRACTION) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(7) $(ECO_RUN) 2>&1 | tee $(LOGS)/$(notdir $(basename $(6))).log; fi

# round $(1) from database $(2) to $(3)
define eco_round
R$(1) := $(addprefix $(ECO_DIR)/r$(1)_,clock.tcl electrical.tcl port.tcl band.tcl setup.tcl skew.tcl leaves.tcl)
R$(1)_WISH := $(addprefix $(ECO_DIR)/r$(1)_hold_,func_ff.tsv func_tt.tsv shift_ff.tsv shift_tt.tsv)
$(ECO_DIR)/r$(1)_clock.tcl: $(BUILD)/$(2).spef $(ECO_INPUTS) | $(ECO_DIR)
	$$(call eco_session,$(1),$(2),clock,tt,,$$@)
$(ECO_DIR)/r$(1)_electrical.tcl: $(ECO_DIR)/r$(1)_clock.tcl
	$$(call eco_session,$(1),$(2),electrical,ss,$$^,$$@)
$(ECO_DIR)/r$(1)_port.tcl: $(ECO_DIR)/r$(1)_electrical.tcl $(LEAF_TARGETS)
	$$(call eco_session,$(1),$(2),port,ss,$$(wordlist 1,2,$$(R$(1))),$$@,ECO_LEAF_TARGETS=$(LEAF_TARGETS))
$(ECO_DIR)/r$(1)_band.tcl: $(ECO_DIR)/r$(1)_port.tcl
	$$(if $$(filter 1,$(ECO_BAND)),$$(call eco_session,$(1),$(2),band,ss,$$(wordlist 1,3,$$(R$(1))),$$@),echo "# band step off (ECO_BAND=0)" > $$@)
$(ECO_DIR)/r$(1)_setup.tcl: $(ECO_DIR)/r$(1)_band.tcl
	$$(call eco_session,$(1),$(2),setup,ss,$$(wordlist 1,4,$$(R$(1))),$$@)
$(ECO_DIR)/r$(1)_skew.tcl: $(ECO_DIR)/r$(1)_setup.tcl
	$$(call eco_session,$(1),$(2),skew,ss,$$(wordlist 1,5,$$(R$(1))),$$@)
$(ECO_DIR)/r$(1)_leaves.tcl: $(ECO_DIR)/r$(1)_skew.tcl
	$$(if $$(filter 1,$(ECO_LEAVES)),$$(call eco_session,$(1),$(2),leaves,ss,$$(wordlist 1,6,$$(R$(1))),$$@),echo "# leaves step off (ECO_LEAVES=0)" > $$@)
# FF and TT sessions of each mode give the steps that each endpoint wants;
# the SS sessions take them, shift first, with setup watched
$(ECO_DIR)/r$(1)_hold_func_ff.tsv $(ECO_DIR)/r$(1)_hold_func_tt.tsv: $(ECO_DIR)/r$(1)_hold_func_%.tsv: $(ECO_DIR)/r$(1)_leaves.tcl
	$$(call eco_session,$(1),$(2),hold,$$*,$$(R$(1)),$$@)
$(ECO_DIR)/r$(1)_hold_shift_ff.tsv $(ECO_DIR)/r$(1)_hold_shift_tt.tsv: $(ECO_DIR)/r$(1)_hold_shift_%.tsv: $(ECO_DIR)/r$(1)_leaves.tcl constraints/sic_shift.sdc
	$$(call eco_session,$(1),$(2),hold,$$*,$$(R$(1)),$$@,SDC=$(SHIFT_SDC))
$(ECO_DIR)/r$(1)_hold_shift_ss.tsv: $$(R$(1)_WISH)
	$$(call eco_session,$(1),$(2),hold,ss,$$(R$(1)),$$@,SDC=$(SHIFT_SDC) ECO_SETUP_CAP=1 ECO_WISH="$$(R$(1)_WISH)")
$(ECO_DIR)/r$(1)_hold_func_ss.tsv: $(ECO_DIR)/r$(1)_hold_shift_ss.tsv
	$$(call eco_session,$(1),$(2),hold,ss,$$(R$(1)),$$@,ECO_SETUP_CAP=1 ECO_WISH=$$<)
# a route that stops on a pin without an access point (DRT-1231) or ends
# with violations lists the nets it names and exits with status 3; the next
# try, in a fresh session, routes them anew too. after ECO_ROUTE_TRIES tries,
# or a try that names no new net (status 4), every signal net is routed again
$(BUILD)/$(3).odb: $(ECO_DIR)/r$(1)_hold_func_ss.tsv
	edits=$$$$(cat $$(R$(1)) | grep -cv '^\s*\(#\|$$$$\)'); \
	delays=$$$$(awk -F'\t' '!/^#/ && NF > 1 && $$$$2 > 0' $$< | wc -l); \
	echo "ECO round $(1): $$$$edits edits, $$$$delays delay cells"; \
	if [ -e $(BUILD)/$(2).done ] || [ $$$$edits -eq 0 -a $$$$delays -eq 0 ]; then \
	    cp $(BUILD)/$(2).odb $$@; cp $(BUILD)/$(2).spef $(BUILD)/$(3).spef; touch $(BUILD)/$(3).done; \
	else \
	    rm -f $(BUILD)/$(3).done $(ECO_DIR)/r$(1)_route_nets.txt $(LOGS)/$(3).log; \
	    for try in $$$$(seq 1 $(ECO_ROUTE_TRIES)); do \
	        echo "ECO round $(1): route try $$$$try" | tee -a $(LOGS)/$(3).log; \
	        FLOW_THREADS=$(ROUTE_THREADS) ECO_STEP=route ECO_ROUND=r$(1) ECO_ROUTE_SCOPE=touched ECO_ROUTE_NETS=$(ECO_DIR)/r$(1)_route_nets.txt \
	            ECO_FROM=$(2) ECO_TO=$(3) ECO_EDITS="$$(R$(1))" ECO_DELAYS=$$< $(ECO_RUN) 2>&1 | tee -a $(LOGS)/$(3).log; \
	        status=$$$${PIPESTATUS[0]}; [ $$$$status -eq 3 ] || break; \
	    done; \
	    if [ $$$$status -eq 3 -o $$$$status -eq 4 ]; then \
	        echo "ECO round $(1): every signal net routed again" | tee -a $(LOGS)/$(3).log; \
	        FLOW_THREADS=$(ROUTE_THREADS) ECO_STEP=route ECO_ROUND=r$(1) ECO_ROUTE_SCOPE=all \
	            ECO_FROM=$(2) ECO_TO=$(3) ECO_EDITS="$$(R$(1))" ECO_DELAYS=$$< $(ECO_RUN) 2>&1 | tee -a $(LOGS)/$(3).log; \
	        status=$$$${PIPESTATUS[0]}; \
	    fi; \
	    exit $$$$status; \
	fi
endef
$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round,$(round),5_eco_$(shell expr $(round) - 1),5_eco_$(round))))

finish: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/$(ECO_LAST).odb flow/finish.tcl flow/report.tcl $(FUNC_SDC)
	FINISH_FROM=$(ECO_LAST) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log
	$(PYTHON_EXE) flow/stream.py $(BUILD)/6_final.def $(BUILD)/6_final.gds 2>&1 | tee $(LOGS)/6_stream.log
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/6_final_boxes.tsv $(BUILD)/6_final.png

STAGE_FILES := 2_floorplan 3_1_global_place 3_place 4_cts 4_2_hold_ss 5_route 5_eco_1 6_final
$(addprefix redo-,$(STAGES)): redo-%:
	position=$$(echo $(STAGES) | tr ' ' '\n' | grep -nx $* | cut -d: -f1); \
	for file in $$(echo $(STAGE_FILES) | cut -d' ' -f$$position-); do rm -f $(BUILD)/$$file.odb; done
	$(MAKE) $*

# hand-off views
# the four sessions run side by side, each with its own log
views: $(BUILD)/6_final.odb | $(LOGS)
	status=0; pids=""; \
	VIEW_CORNER=ss $(OPENROAD) flow/views.tcl > $(LOGS)/8_views_ss.log 2>&1 & pids="$$pids $$!"; \
	VIEW_CORNER=ff $(OPENROAD) flow/views.tcl > $(LOGS)/8_views_ff.log 2>&1 & pids="$$pids $$!"; \
	VIEW_CORNER=ss VIEW_MODE=func $(OPENROAD) flow/views_sdc.tcl > $(LOGS)/8_views_func_sdc.log 2>&1 & pids="$$pids $$!"; \
	SDC=$(SHIFT_SDC) VIEW_CORNER=ss VIEW_MODE=shift $(OPENROAD) flow/views_sdc.tcl > $(LOGS)/8_views_shift_sdc.log 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for log in ss ff func_sdc shift_sdc; do echo "== 8_views_$$log.log"; grep -v '^\[INFO\|STA-1140' $(LOGS)/8_views_$$log.log; done; \
	[ $$status -eq 0 ] || exit 1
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

regs-reset-sim:
	scripts/regs_reset_sim.sh build/sim/regs_reset

# doc/phase_simulation.rst and runs/phase_simulation.txt from the phase simulation
phase-table:
	scripts/phase_sim.sh build/sim/phase
	python3 scripts/phase_table.py build/sim/phase/phase.log

scan-sim: $(BUILD)/6_final.odb
	scripts/scan_shift_sim.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.json build/sim/scan

clock-report: $(BUILD)/6_final.odb
	scripts/clock_report.sh $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/reports/clock_report.txt

# doc/pins.rst, the pin table of the final database; PIN_RUN names the run
PIN_RUN ?= the database $(BUILD)/6_final.odb
pins: $(BUILD)/6_final.odb scripts/pin_table.tcl
	PIN_DB=$(BUILD)/6_final.odb PIN_OUT=doc/pins.rst PIN_RUN="$(PIN_RUN)" $(OPENROAD) -threads 1 scripts/pin_table.tcl 2>&1 | tee $(LOGS)/pin_table.log

# runs/clock_structure.png and runs/routed_die.png from the final database
pictures: $(BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/clock_structure.png runs/routed_die.png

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
	$(call timed,regs reset,$(MAKE) regs-reset-sim)
	$(call timed,synthesis,$(MAKE) synth)
	$(call timed,floorplan,$(MAKE) floorplan)
	$(call timed,global placement,$(MAKE) global-place)
	$(call timed,early,$(MAKE) early)
	$(call timed,macros and grid,$(MAKE) layout-checks)
	$(call timed,floorplan check,$(MAKE) check-floorplan)

# every check runs, side by side, and the target fails if any of them
# failed or left no exit status; sign-off compares its figures with the
# committed record in runs/signoff.csv. each check's output is printed after
# all have ended.
SIGNOFF_RUN = signoff run $(CONFIG) -j 8
SIGNOFF_CHECKS := check-floorplan phase-sim xprop-sim regs-reset-sim scan-sim clock-report views-readback
signoff: finish views
	status=0; \
	rm -f $(LOGS)/9_*.rc; \
	( $(SIGNOFF_RUN) > $(LOGS)/9_signoff_run.log 2>&1; echo $$? > $(LOGS)/9_signoff_run.rc ) & \
	for check in $(SIGNOFF_CHECKS); do \
	    ( $(MAKE) --no-print-directory $$check PLACED=$(BUILD)/6_final.odb > $(LOGS)/9_$$check.log 2>&1; \
	      echo $$? > $(LOGS)/9_$$check.rc ) & \
	done; \
	wait; \
	for check in signoff_run $(SIGNOFF_CHECKS); do \
	    echo "== $$check"; cat $(LOGS)/9_$$check.log; \
	    rc=$$(cat $(LOGS)/9_$$check.rc 2>/dev/null || echo none); \
	    echo "== $$check: exit status $$rc"; \
	    [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status

# rewrites runs/signoff.csv from the built database; run on purpose after a
# result changes, and commit the record with the reason
record: $(BUILD)/6_final.odb
	signoff run $(CONFIG) --record --out build/signoff-record -j 8

clean:
	rm -rf $(BUILD)

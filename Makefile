# xpc: ORFS synthesis, then the project's own OpenROAD stages under flow/.
# A stage runs again only when the sha256 of its inputs changes
# (flow/run_stage.sh).

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8

# Grade: xpc has one matrix lane, xpc_l2 is the full-rate grade with two.
# Both are the RTL top xpc; the grade's design description sets the lane
# count by a define, and every stage and script below reads it from there.
GRADE ?= xpc
ifeq ($(GRADE),xpc)
export XPC_DESIGN := design.json
GRADE_SUFFIX :=
else ifeq ($(GRADE),xpc_l2)
export XPC_DESIGN := designs/xpc_l2.json
GRADE_SUFFIX := _l2
else
$(error GRADE is xpc or xpc_l2)
endif
LANES := $(shell python3 scripts/design_lanes.py $(XPC_DESIGN))
DEFINES := $(shell python3 scripts/design_lanes.py --defines $(XPC_DESIGN))

BUILD := build/flow$(GRADE_SUFFIX)
export XPC_BUILD := $(BUILD)
export FLOW_HOME ?= /opt/orfs/flow

STAGE := flow/run_stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
SIGNOFF := signoff run signoff/$(GRADE).toml -j $(NUM_CORES)

# RTL as the design description lists it; a stand-in may be named on the command line.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XPC_DESIGN)"))["files"]))')

# The platform sets DONT_USE_CELLS, so it has to come on ORFS's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/xpc/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	XPC_VERILOG_FILES="$(abspath $(RTL_FILES))" $(if $(DEFINES),VERILOG_DEFINES="$(DEFINES)")

SDC := constraints/func.sdc constraints/shift.sdc $(wildcard constraints/*.tcl)
COMMON := flow/common.tcl $(SDC)

.PHONY: all model unit synth floorplan place-global place-detail place cts route-global route final early \
	checks flow-ci ci ci-signoff ci-early random-start report clean

all: place checks

# Model vectors and unit benches

model:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --lanes 2 --prefix l2_

unit:
	bash tests/run_fft_unit.sh
	bash tests/run_pass_unit.sh
	bash tests/run_control_unit.sh
	bash tests/run_bound_check.sh
	bash tests/run_handshake_unit.sh

# Handshakes cut by a reset: the AXI slave and the loopback port, at the grade's lane count
.PHONY: handshake
handshake:
	bash tests/run_handshake_unit.sh $(LANES)

# Synthesis

synth: $(BUILD)/1_synth.v

# ORFS's synthesis runs in the checkout rather than in ORFS's folder, so the
# src attributes name the RTL as rtl/xpc.sv. From ORFS's folder they held the
# checkout's location, which the stage's digest leaves out, and a clone
# elsewhere gave a netlist with other bytes.
ORFS_SYNTH := $(ORFS) -C $(CURDIR) -f $(FLOW_HOME)/Makefile

$(BUILD)/1_synth.v: FORCE
	@mkdir -p $(BUILD)
	@$(STAGE) synth $@ $(RTL_FILES) $(XPC_DESIGN) flow/config.mk -- \
		bash -c '$(ORFS_SYNTH) clean_synth && $(ORFS_SYNTH) $(ORFS_RESULTS)/1_2_yosys.v && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $@ && \
		cp $(ORFS_WORK)/reports/asap7/xpc/base/synth_stat.txt $(BUILD)/1_synth_stat.txt && \
		bash scripts/check_lanes.sh $@ $(LANES)'

# Floorplan: outline, macros, pins, taps, scan flops and power grid

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@$(STAGE) floorplan $@ $< flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/scan_replace.tcl flow/pdn.tcl -- $(OPENROAD) flow/floorplan.tcl

# Placement

place-global: $(BUILD)/3_place_global.odb

$(BUILD)/3_place_global.odb: $(BUILD)/2_floorplan.odb FORCE
	@$(STAGE) place_global $@ $< $(COMMON) flow/place_global.tcl flow/clone_controls.tcl \
		flow/scan_stitch.tcl -- \
		$(OPENROAD) flow/place_global.tcl

place-detail: $(BUILD)/3_place_detail.odb

$(BUILD)/3_place_detail.odb: $(BUILD)/3_place_global.odb FORCE
	@$(STAGE) place_detail $@ $< $(COMMON) flow/place_detail.tcl -- \
		$(OPENROAD) flow/place_detail.tcl

place: $(BUILD)/3_place_repair.odb

$(BUILD)/3_place_repair.odb: $(BUILD)/3_place_detail.odb FORCE
	@$(STAGE) place_repair $@ $< $(COMMON) flow/place_repair.tcl -- \
		$(OPENROAD) flow/place_repair.tcl

# Clock tree

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place_repair.odb FORCE
	@$(STAGE) cts $@ $< $(COMMON) flow/cts.tcl -- $(OPENROAD) flow/cts.tcl

$(BUILD)/4_2_cts_func.odb: $(BUILD)/4_1_cts.odb FORCE
	@$(STAGE) cts_repair $@ $< $(COMMON) flow/hold_margins.tcl flow/netlist_walk.tcl flow/clock_trees.tcl flow/cts_repair.tcl flow/scan_restitch.tcl -- \
		$(OPENROAD) flow/cts_repair.tcl

$(BUILD)/4_cts.odb: $(BUILD)/4_2_cts_func.odb FORCE
	@$(STAGE) cts_shift $@ $< $(COMMON) flow/hold_margins.tcl flow/netlist_walk.tcl flow/cts_shift.tcl -- \
		$(OPENROAD) flow/cts_shift.tcl

# Routing

route-global: $(BUILD)/5_1_grt.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb FORCE
	@$(STAGE) route_global $@ $< $(COMMON) flow/hold_margins.tcl flow/netlist_walk.tcl flow/global_route_rc.tcl flow/route_global.tcl -- \
		$(OPENROAD) flow/route_global.tcl

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb FORCE
	@$(STAGE) route_detail $@ $< flow/common.tcl flow/route_detail.tcl -- \
		$(OPENROAD) flow/route_detail.tcl

# Timing ECO on the routed database, judged in both modes with sign-off's
# parasitics, libraries and constraints: a round of repair, its result judged
# in a session of its own, and a second round if a miss is left. The changes
# and figures go to reports/eco.rpt, each session's time and memory to
# reports/eco_sessions.txt.

.PHONY: eco
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb FORCE
	@$(STAGE) eco $@ $< $(SDC) flow/global_route_rc.tcl flow/eco.sh flow/eco.tcl flow/eco_report.tcl -- \
		bash flow/eco.sh $(NUM_CORES)

# Fill and final views; KLayout streams the GDS from the DEF with the
# platform's layer map, through ORFS's own GDS target. The fakeram and
# fakeregfile macros have a LEF but no layout.

final: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb: $(BUILD)/5_3_eco.odb FORCE
	@$(STAGE) finish $@ $< flow/common.tcl flow/finish.tcl -- \
		$(OPENROAD) flow/finish.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb FORCE
	@$(STAGE) gds $@ $< $(BUILD)/6_final.def flow/config.mk -- \
		bash -c 'mkdir -p $(ORFS_RESULTS) && cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def && \
		$(ORFS) GDS_ALLOW_EMPTY="fake.*" do-gds && cp $(ORFS_RESULTS)/6_final.gds $@'

# Timing of the placed design in the functional mode, both corners
report: $(BUILD)/3_place_repair.odb
	@mkdir -p $(BUILD)/reports
	DB=$< $(OPENROAD) scripts/report_timing.tcl | tee $(BUILD)/reports/place_timing.txt

# Own checks on the placed design; make -k checks runs them all

CHECKS := check-outline check-vt check-fanout check-floorplan
CHECK_DB ?= $(BUILD)/3_place_repair.odb
.PHONY: $(CHECKS)
checks: $(CHECKS)

$(CHECKS): check-%: $(CHECK_DB)
	DB=$< $(OPENROAD) scripts/check_$*.tcl

# Constraints and taps on the placed design
early: $(BUILD)/3_place_repair.odb
	$(SIGNOFF) --early $< --out build/signoff_early$(GRADE_SUFFIX)

# CI: sign-off's lock, design, bench, coverage and mutants, the flow through global
# placement with its own checks (constraints, supplies, floorplan and scan),
# and the early sign-off of that database.

flow-ci: $(BUILD)/3_place_global.odb
	DB=$< $(OPENROAD) scripts/check_constraints.tcl
	DB=$< SDC=constraints/shift.sdc $(OPENROAD) scripts/check_constraints.tcl
	DB=$< $(OPENROAD) scripts/check_supplies.tcl
	DB=$< $(OPENROAD) scripts/check_floorplan.tcl

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci$(GRADE_SUFFIX)

ci-early: $(BUILD)/3_place_global.odb
	$(SIGNOFF) --early $< --out build/signoff_early_ci$(GRADE_SUFFIX)

# Reset runs of the bench from random and all-ones start states, and the
# negative run that shows the check failing
random-start:
	RANDOM_START_BUILD=build/random_start$(GRADE_SUFFIX) bash tests/run_random_start.sh
	$(if $(GRADE_SUFFIX),,bash tests/run_random_start_broken.sh)

ci: ci-signoff random-start handshake flow-ci ci-early

# The test command: CI of both grades, one after the other, with the time of each
.PHONY: ci-grades
ci-grades:
	@for grade in xpc xpc_l2; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory ci GRADE=$$grade NUM_CORES=$(NUM_CORES) || exit 1; \
		echo "CI of $$grade: $$(( $$(date +%s) - start )) s"; \
	done

# Sign-off from a clean checkout: the flow to GDS, the sign-off command, and
# the project's own checks on the final layout. make -k signoff runs them all;
# SIGNOFF_ARGS=--record renews runs/signoff.csv.

OWN_CHECKS := scan-shift four-state lane-bound random-start final-checks
.PHONY: signoff signoff-run $(OWN_CHECKS)

signoff: signoff-run $(OWN_CHECKS)

# The committed views under views/ are judged against the ones built here.
signoff-run: $(BUILD)/6_final.gds handoff-views
	$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff$(GRADE_SUFFIX)

scan-shift: $(BUILD)/6_final.odb
	DB=$< WORK=build/scan_shift$(GRADE_SUFFIX) bash scripts/scan_shift.sh

four-state:
	FOUR_STATE_BUILD=build/four_state$(GRADE_SUFFIX) bash tests/run_four_state.sh

lane-bound:
	bash tests/run_bound_check.sh

final-checks: $(BUILD)/6_final.odb
	$(MAKE) --no-print-directory -k checks CHECK_DB=$<

# Pins within 5% of max slew or capacitance in sign-off's view of the final
# layout, extracted as the ECO stage does it, into reports/electrical_margin_MODE.txt
.PHONY: electrical-margin
electrical-margin: $(BUILD)/6_final.odb
	env XPC_BUILD=$(BUILD) ECO_DB=$< $(OPENROAD) flow/eco_report.tcl > $(BUILD)/logs/extract_final.log
	for mode in func shift; do \
		DB=$< SPEF=$(BUILD)/eco/6_final.spef MODE=$$mode OUT=$(BUILD)/reports/electrical_margin_$$mode.txt \
			$(OPENROAD) scripts/report_electrical_margin.tcl || exit 1; \
	done

clean:
	rm -rf $(BUILD) build/signoff$(GRADE_SUFFIX) build/signoff_early$(GRADE_SUFFIX) \
		build/signoff_early_ci$(GRADE_SUFFIX) build/signoff_ci$(GRADE_SUFFIX) build/signoff_design \
		build/scan_shift$(GRADE_SUFFIX) build/four_state$(GRADE_SUFFIX) build/random_start$(GRADE_SUFFIX) \
		build/handoff$(GRADE_SUFFIX) $(if $(GRADE_SUFFIX),,build/handoff_broken)

FORCE:

# Views for chip integration, written from the final layout into build/handoff
# (build/handoff_l2 for xpc_l2) and each read back; make -k handoff-checks
# reruns the read-backs alone. HANDOFF_FROM=FOLDER takes the final layout of
# another run. Each step's wall time goes to times.txt in the folder and its
# output to logs. make views copies the small views into views/ (xpc) or
# views/xpc_l2/, where they are committed.
#
# A chip places both grades, whose layout top is the RTL top xpc, so every
# view names the macro after its grade: module, LEF macro, Liberty cell,
# GDS top and SPEF design. In xpc_l2's GDS the top becomes xpc_l2 and the
# vias of the DEF take the prefix xpc_l2_; xpc's GDS is the layout's own.

HANDOFF ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_FROM ?= $(BUILD)
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
MACRO := $(GRADE)
LAYOUT_TOP := xpc
HANDOFF_STEP := bash flow/handoff/step.sh $(HANDOFF)
HANDOFF_ENV := FINAL_DB=$(HANDOFF_FROM)/6_final.odb HANDOFF=$(HANDOFF) WORK=$(HANDOFF)/work MACRO=$(MACRO) \
	SPEF=$(HANDOFF)/$(MACRO).spef NETLIST=$(HANDOFF)/$(MACRO).v
HANDOFF_STA := sta -no_splash -exit
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_CHECKS := handoff-check-gds handoff-check-lef handoff-check-lib handoff-check-sdc \
	handoff-check-spef handoff-check-netlist
HANDOFF_SMALL := $(MACRO).lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(MACRO)_$(mode)_$(corner).lib $(MACRO)_$(mode)_$(corner)_min.lib $(MACRO)_$(mode)_$(corner).sdc))
VIEWS := views$(if $(GRADE_SUFFIX),/$(MACRO))
.PHONY: handoff handoff-views handoff-checks handoff-merge views $(HANDOFF_CHECKS)

handoff: handoff-views
	@$(MAKE) --no-print-directory -k handoff-checks

handoff-views: $(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/6_final.odb
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	@$(HANDOFF_STEP) gds $(if $(filter $(LAYOUT_TOP),$(MACRO)),cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/$(MACRO).gds,\
		$(HANDOFF_PYTHON) flow/handoff/rename_gds.py $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/$(MACRO).gds $(MACRO))
	@$(HANDOFF_STEP) abstract env $(HANDOFF_ENV) $(OPENROAD) flow/handoff/abstract.tcl
	@$(HANDOFF_STEP) spef env $(HANDOFF_ENV) $(OPENROAD) flow/handoff/extract.tcl
	@for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_STEP) arrival_$$corner env $(HANDOFF_ENV) CORNER=$$corner \
			ARRIVAL=$(HANDOFF)/work/arrival_$$corner.tsv $(OPENROAD) flow/handoff/arrival.tcl; \
		for mode in $(HANDOFF_MODES); do \
			$(HANDOFF_STEP) sdc_$${mode}_$$corner tclsh flow/handoff/sdc.tcl $(MACRO) $$mode $$corner \
				$(HANDOFF)/work/arrival_$$corner.tsv $(HANDOFF)/$(MACRO)_$${mode}_$$corner.sdc; \
			$(HANDOFF_STEP) liberty_$${mode}_$$corner env $(HANDOFF_ENV) MODE=$$mode CORNER=$$corner \
				SDC=$(HANDOFF)/$(MACRO)_$${mode}_$$corner.sdc LIBERTY=$(HANDOFF)/$(MACRO)_$${mode}_$$corner.lib \
				LIBERTY_MIN=$(HANDOFF)/$(MACRO)_$${mode}_$${corner}_min.lib $(OPENROAD) flow/handoff/model.tcl; \
		done; \
	done
	cd $(HANDOFF) && sha256sum $(MACRO)* > SHA256SUMS

handoff-checks: $(HANDOFF_CHECKS)

handoff-check-gds:
	@$(HANDOFF_STEP) check_gds $(HANDOFF_PYTHON) flow/handoff/check_gds.py \
		$(HANDOFF)/$(MACRO).gds $(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/6_final.def $(MACRO)

handoff-check-lef:
	@$(HANDOFF_STEP) check_lef env MACRO=$(MACRO) LEF=$(HANDOFF)/$(MACRO).lef DEF=$(HANDOFF_FROM)/6_final.def \
		$(OPENROAD) flow/handoff/check_lef.tcl

handoff-check-lib:
	@status=0; for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			$(HANDOFF_STEP) check_lib_$${mode}_$$corner env $(HANDOFF_ENV) MODE=$$mode CORNER=$$corner \
				LIBERTY=$(HANDOFF)/$(MACRO)_$${mode}_$$corner.lib LIBERTY_MIN=$(HANDOFF)/$(MACRO)_$${mode}_$${corner}_min.lib \
				$(HANDOFF_STA) flow/handoff/check_lib.tcl || status=1; \
		done; \
	done; exit $$status

handoff-check-sdc:
	@status=0; for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_STEP) effective_$$mode env $(HANDOFF_ENV) MODE=$$mode EFFECTIVE=$(HANDOFF)/work/flow_$$mode.sdc \
			$(HANDOFF_STA) flow/handoff/effective.tcl || { status=1; continue; }; \
		for corner in $(HANDOFF_CORNERS); do \
			$(HANDOFF_STEP) check_sdc_$${mode}_$$corner env $(HANDOFF_ENV) MODE=$$mode CORNER=$$corner \
				SDC=$(HANDOFF)/$(MACRO)_$${mode}_$$corner.sdc ARRIVAL=$(HANDOFF)/work/arrival_$$corner.tsv \
				EFFECTIVE=$(HANDOFF)/work/flow_$$mode.sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl || status=1; \
		done; \
	done; exit $$status

handoff-check-spef:
	@$(HANDOFF_STEP) check_spef env $(HANDOFF_ENV) $(HANDOFF_STA) flow/handoff/check_spef.tcl

handoff-check-netlist:
	@$(HANDOFF_STEP) check_netlist tclsh flow/handoff/check_netlist.tcl $(MACRO) $(HANDOFF)/$(MACRO).v $(HANDOFF)/$(MACRO).pg.v

# Both grades' GDS as the chip merges them: a structure name in both files
# must be a kit cell or an SRAM abstract, with equal content.
MERGE_GDS ?= build/handoff/xpc.gds build/handoff_l2/xpc_l2.gds

handoff-merge:
	$(HANDOFF_PYTHON) flow/handoff/check_gds_merge.py $(MERGE_GDS)

# Hold inside both grades' macros, alone and flat in one top, from their
# hand-off netlists and parasitics (flow/handoff/flat_timing.sh)
FLAT_XPC ?= build/handoff
FLAT_XPC_L2 ?= build/handoff_l2
FLAT ?= build/flat_timing
FLAT_JOBS ?= 4
.PHONY: flat-timing

flat-timing:
	bash flow/handoff/flat_timing.sh $(FLAT) $(FLAT_XPC) $(FLAT_XPC_L2) $(FLAT_JOBS)

views: $(HANDOFF)/SHA256SUMS
	mkdir -p $(VIEWS)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_SMALL)) $(VIEWS)/

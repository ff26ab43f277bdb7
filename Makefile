SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Runs repeat exactly only at a fixed thread count.
override NUM_CORES := 8

NUM_TAGS ?= $(shell sed -n 's/^export NUM_TAGS ?= *//p' flow/config.mk)

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/pheasant_bru/base
LOGS := $(WORK)/logs/asap7/pheasant_bru/base
REPORTS := $(WORK)/reports/asap7/pheasant_bru/base
STAMPS := $(WORK)/stamps
PRODUCTS := build/pheasant_bru

# The platform sets its own list, so DFFHQx4, which has no scan twin, is
# barred from the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) NUM_TAGS=$(NUM_TAGS) DONT_USE_CELLS='$(DONT_USE)'

# stage inputs
RTL := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLACE_SCRIPTS := flow/place.mk $(addprefix flow/scripts/,scan_swap.tcl scan_stitch.tcl place_repair_pre.tcl place_repair_post.tcl)
REPORT_SCRIPTS := flow/scripts/report_place.tcl
CHECK_SCRIPTS := flow/scripts/check_placed.tcl
SYNTH_SCRIPTS := flow/scripts/synth_keep.tcl
CTS_INPUTS := flow/cts.mk $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl stage_summary.tcl)
GRT_INPUTS := flow/route.mk flow/scripts/grt_pre.tcl flow/scripts/grt_post.tcl flow/scripts/hold_at_loads.tcl flow/scripts/stage_summary.tcl
ROUTE_INPUTS := flow/route.mk flow/scripts/route_pre.tcl flow/scripts/route_steps.tcl flow/scripts/notch_guides.tcl
FINISH_INPUTS := flow/finish.mk flow/scripts/final_pre.tcl flow/scripts/final_post.tcl flow/scripts/stage_summary.tcl
SYNTH_INPUTS := $(RTL) flow/config.mk flow/constraints/pheasant_bru.sdc $(SYNTH_SCRIPTS)
VIEWS_SCRIPTS := $(wildcard flow/scripts/views_*.tcl)
ECO_SCRIPTS := $(addprefix flow/scripts/,eco_round.sh eco_attempts.sh eco_extract.tcl eco_repair.tcl eco_edits.tcl hold_at_loads.tcl eco_route.tcl route_steps.tcl notch_guides.tcl)
GATES_SCRIPTS := flow/scripts/eco_extract.tcl flow/scripts/eco_gates.tcl
ELECTRICAL_SCRIPTS := $(addprefix flow/scripts/,eco_electrical.sh eco_attempts.sh eco_extract.tcl eco_electrical.tcl eco_edits.tcl eco_route.tcl route_steps.tcl notch_guides.tcl)
FLOORPLAN_INPUTS := flow/floorplan.mk $(wildcard flow/*.csv) \
	$(filter-out $(SYNTH_SCRIPTS) $(PLACE_SCRIPTS) $(REPORT_SCRIPTS) $(CHECK_SCRIPTS) \
	$(CTS_INPUTS) $(GRT_INPUTS) $(ROUTE_INPUTS) $(FINISH_INPUTS) $(VIEWS_SCRIPTS) $(ECO_SCRIPTS) $(GATES_SCRIPTS) $(ELECTRICAL_SCRIPTS),$(wildcard flow/scripts/*.tcl))
TOOLS := $(shell yosys -V) openroad $(shell openroad -version)
SETTINGS := NUM_TAGS=$(NUM_TAGS) NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE) $(TOOLS)

# A stage runs again when the content of its inputs, or the stage before it,
# has changed. The checkout is laid anew each session, so dates tell nothing.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) commands, $(5) result
define stage
	@mkdir -p $(STAMPS)
	@key=$$( { echo '$(SETTINGS)'; $(if $(2),cat $(STAMPS)/$(2);) sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(STAMPS)/$(1) 2>/dev/null || true)" ]; then \
		echo "$(1) is up to date"; \
	else \
		rm -f $(STAMPS)/$(1); \
		( $(4) ) || exit 1; \
		echo $$key > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all setup synth floorplan place cts grt route eco gates electrical eco3 final signoff own-final power-sources bench model-check ci ci-flow check-placed check-placed-selftest check-floorplan check-no-64x256 early

all: final

setup:
	scripts/setup_platform.sh

synth: setup
	$(call stage,synth,,$(SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb)
	@mkdir -p $(PRODUCTS)
	cp $(RESULTS)/1_2_yosys.v $(PRODUCTS)/synth.v

floorplan: synth
	$(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan,$(RESULTS)/2_floorplan.odb)

# Placement runs through timing repair, whose result replaces 3_place.odb so
# that the clock tree starts from it.
place: floorplan
	$(call stage,place,floorplan,$(PLACE_SCRIPTS),\
		$(ORFS) do-place do-3_6_place_repair_timing && \
		cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb,\
		$(RESULTS)/3_place.odb)
	$(call stage,place_report,place,$(REPORT_SCRIPTS),\
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_7_report_place && \
		grep -q '^place report done' $(LOGS)/3_7_report_place.log,\
		$(RESULTS)/3_place.v)
	@mkdir -p $(PRODUCTS)
	cp $(RESULTS)/3_place.odb $(PRODUCTS)/placed.odb
	cp $(RESULTS)/3_place.v $(PRODUCTS)/placed.v
	cp $(RESULTS)/scan_chains.txt $(PRODUCTS)/scan_chains.txt
	@cat $(REPORTS)/3_7_place_summary.txt
	$(PYTHON_EXE) scripts/check_slvt_share.py $(PRODUCTS)/placed.v

cts: place
	$(call stage,cts,place,$(CTS_INPUTS),$(ORFS) do-cts,$(RESULTS)/4_cts.odb)
	@head -11 $(REPORTS)/4_2_cts_repaired_summary.txt

# Detailed routing starts only from a global route without overflow.
grt: cts
	$(call stage,grt,cts,$(GRT_INPUTS),\
		$(ORFS) do-5_1_grt && \
		grep -A12 'GRT-0096' $(LOGS)/5_1_grt.log | grep '^Total' | tail -1 | grep -E ' 0 / +0 / +0$$',\
		$(RESULTS)/5_1_grt.odb)
	@grep -A12 'GRT-0096' $(LOGS)/5_1_grt.log | tail -12
	@head -11 $(REPORTS)/5_1_grt_summary.txt

# A copy of the router's result, 5_2_route_drt.odb, is what the ECO reads.
route: grt
	$(call stage,route,grt,$(ROUTE_INPUTS),\
		$(ORFS) do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb,\
		$(RESULTS)/5_2_route_drt.odb)
	@grep '^route step' $(LOGS)/5_2_route.log

# Two ECO rounds on the routed database (flow/scripts/eco_round.sh): each
# repairs on the extracted wires, with buffers on the scan inputs in the
# first, then routes the changed nets and their neighbours again around the
# other nets' wires. The second round's result replaces 5_2_route.odb, which
# the final stage reads.
ECO_ENV := FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) NUM_TAGS=$(NUM_TAGS) DONT_USE_CELLS='$(DONT_USE)' RESULTS=$(RESULTS) LOGS=$(LOGS)
eco: route
	$(call stage,eco,route,$(ECO_SCRIPTS),\
		env $(ECO_ENV) flow/scripts/eco_round.sh 1 5_2_route_drt.odb && \
		env $(ECO_ENV) flow/scripts/eco_round.sh 2 5_2_eco1.odb && \
		cp $(RESULTS)/5_2_eco2.odb $(RESULTS)/5_2_eco.odb && \
		cp $(RESULTS)/5_2_eco.odb $(RESULTS)/5_2_route.odb,\
		$(RESULTS)/5_2_eco.odb)
	@grep -h '^eco: \|^route step' $(LOGS)/5_2_eco1_repair.log $(LOGS)/5_2_eco1_route_*.log \
		$(LOGS)/5_2_eco2_repair.log $(LOGS)/5_2_eco2_route_*.log 2>/dev/null || true

# Clock gates whose enable is late get their SLVT flavour in place, on the
# extracted wires of the ECO's route, since repair leaves ICG cells alone.
gates: eco
	$(call stage,gates,eco,$(GATES_SCRIPTS),\
		ECO_IN=5_2_eco.odb ECO_SPEF=5_2_gates_in.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
			RUN_LOG_NAME_STEM=5_2_gates_extract && \
		grep -q '^eco extract done' $(LOGS)/5_2_gates_extract.log && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_gates.tcl RUN_LOG_NAME_STEM=5_2_gates && \
		grep -q '^gates done' $(LOGS)/5_2_gates.log && \
		cp $(RESULTS)/5_2_gates.odb $(RESULTS)/5_2_route.odb,\
		$(RESULTS)/5_2_gates.odb)
	@grep '^gates: ' $(LOGS)/5_2_gates.log

# Nets and clock leaves whose extracted slew is near its limit are buffered,
# resized or split by rule, and routed again with their neighbours
# (flow/scripts/eco_electrical.sh).
electrical: gates
	$(call stage,electrical,gates,$(ELECTRICAL_SCRIPTS),\
		env $(ECO_ENV) flow/scripts/eco_electrical.sh 5_2_gates.odb && \
		cp $(RESULTS)/5_2_electrical.odb $(RESULTS)/5_2_route.odb,\
		$(RESULTS)/5_2_electrical.odb)
	@grep -h '^electrical: \|^route step' $(LOGS)/5_2_electrical_edit.log $(LOGS)/5_2_electrical_route_*.log 2>/dev/null || true

# A third ECO round repairs the timing that the slew edits moved: a buffer
# beside a slow driver speeds up its paths, and hold can fall short. A fourth
# round extracts the third's route and repairs what that route missed; where
# nothing is left to repair, it routes nothing and its database is the
# third's. Its result is the routed database that the final stage and
# Release 2.2's ECO read.
ROUTED_RELEASE := $(RESULTS)/5_2_eco4.odb
eco3: electrical
	$(call stage,eco3,electrical,$(ECO_SCRIPTS),\
		env $(ECO_ENV) flow/scripts/eco_round.sh 3 5_2_electrical.odb && \
		env $(ECO_ENV) flow/scripts/eco_round.sh 4 5_2_eco3.odb && \
		cp $(ROUTED_RELEASE) $(RESULTS)/5_2_route.odb,\
		$(ROUTED_RELEASE))
	@grep -h '^eco: \|^route step' $(LOGS)/5_2_eco3_repair.log $(LOGS)/5_2_eco3_route_*.log \
		$(LOGS)/5_2_eco4_repair.log $(LOGS)/5_2_eco4_route_*.log 2>/dev/null || true

# filler cells, extraction, the final report and the GDS
final: eco3
	$(call stage,final,eco3,$(FINISH_INPUTS),\
		$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,\
		$(RESULTS)/6_final.gds)
	@mkdir -p $(PRODUCTS)
	cp $(RESULTS)/6_final.odb $(PRODUCTS)/final.odb
	cp $(RESULTS)/6_final.gds $(PRODUCTS)/final.gds
	@head -11 $(REPORTS)/6_final_summary.txt

# Release 2.1 and its ECO, Release 2.2: each configuration's whole signoff
# run and the project's own checks of its routed design, then the views of
# Release 2.2
signoff: final
	status=0; \
	signoff run signoff/pheasant_bru.toml -j $(NUM_CORES) --record --out build/signoff-full || status=$$?; \
	$(MAKE) --no-print-directory own-final || status=1; \
	$(MAKE) --no-print-directory eco-final || exit 1; \
	signoff run signoff/pheasant_bru_eco1.toml -j $(NUM_CORES) --record --out build/signoff-eco1 || status=$$?; \
	$(MAKE) --no-print-directory eco-own-final eco-power-share eco-power-share-selftest views || status=1; \
	exit $$status

# The routed design is held to the floorplan and scan targets, its netlist to
# the scan shift and four-state reset simulations, and its clocks reported
# with extracted parasitics.
FINAL_OWN := build/own-final
own-final: final
	mkdir -p $(FINAL_OWN)
	$(ORFS) $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $(FINAL_OWN)/floorplan_settings.txt
	openroad -threads 1 -python -exit scripts/check_floorplan.py --odb $(PRODUCTS)/final.odb --routed \
		--settings $(FINAL_OWN)/floorplan_settings.txt --pin-order flow/rename_pin_order.csv \
		--chains $(PRODUCTS)/scan_chains.txt | tee $(FINAL_OWN)/floorplan.log
	$(PYTHON_EXE) scripts/check_slvt_share.py $(RESULTS)/6_final.v | tee $(FINAL_OWN)/slvt.log
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: *//' | tr ' ' '\n' | grep . > $(FINAL_OWN)/lef_set.txt
	$(PYTHON_EXE) scripts/check_no_64x256.py $(PRODUCTS)/synth.v $(RESULTS)/6_final.v $(PRODUCTS)/final.gds \
		$$(cat $(FINAL_OWN)/lef_set.txt) | tee $(FINAL_OWN)/no_64x256.log
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(RESULTS)/6_final.v OWN_DIR=$(FINAL_OWN)
	$(MAKE) --no-print-directory check-reset-x RESET_NETLIST=$(RESULTS)/6_final.v OWN_DIR=$(FINAL_OWN)
	$(MAKE) --no-print-directory report-clocks CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SDC=$(RESULTS)/6_final.sdc \
		CLOCK_SPEF=$(RESULTS)/6_final.spef OWN_DIR=$(FINAL_OWN)

# feed points of the static drop analysis, written into the signoff configuration
power-sources: place
	openroad -python -exit scripts/gen_power_sources.py --odb $(PRODUCTS)/placed.odb --config signoff/pheasant_bru_common.toml

bench:
	signoff run signoff/pheasant_bru.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench

# the committed cases and expected outputs equal what the model gives now
model-check:
	$(PYTHON_EXE) model/gen_cases.py --check

# checks of the placed design
# The flow's merged view holds every path of func and shift and names every
# object of the constraints. Sign-off's early run judges the two modes.
check-placed: place
	$(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed >/dev/null
	@if sed -n '/^check-placed: reading constraints/,/^check-placed: constraints read/p' $(LOGS)/check_placed.log | grep -E 'STA-[0-9]+'; then \
		echo "check-placed: the constraints raise warnings"; exit 1; \
	fi
	@grep -E '^check-placed' $(LOGS)/check_placed.log
	@grep -q '^check-placed: pass' $(LOGS)/check_placed.log

# A port that does not exist and a missing output delay must both be reported.
check-placed-selftest: place
	sed -e 's/rn_restore_target\*}\]/rn_restore_target* rn_restore_spare*}]/' \
		-e '/^set_output_delay .* $$queue_outputs$$/d' flow/constraints/pheasant_bru.sdc > $(WORK)/wrong.sdc
	$(ORFS) run NUM_CORES=1 SDC_FILE=$(WORK)/wrong.sdc RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_placed_selftest >/dev/null
	grep -q "STA-0366.*rn_restore_spare" $(LOGS)/check_placed_selftest.log
	grep -q '^check-placed: check_setup found' $(LOGS)/check_placed_selftest.log
	! grep -q '^check-placed: pass' $(LOGS)/check_placed_selftest.log
	@echo "placed design check self-test: the missing port and the missing delay were reported"

include flow/checks.mk
include flow/own_checks.mk

check-floorplan: place
	$(ORFS) $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $(WORK)/floorplan_settings.txt
	openroad -threads 1 -python -exit scripts/check_floorplan.py --odb $(PRODUCTS)/placed.odb \
		--settings $(WORK)/floorplan_settings.txt --pin-order flow/rename_pin_order.csv \
		--chains $(PRODUCTS)/scan_chains.txt

check-no-64x256: place
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: *//' | tr ' ' '\n' | grep . > $(WORK)/lef_set.txt
	$(PYTHON_EXE) scripts/check_no_64x256.py $(PRODUCTS)/synth.v $(PRODUCTS)/placed.v $$(cat $(WORK)/lef_set.txt)

early: place
	signoff run signoff/pheasant_bru.toml -j 5 --early $(PRODUCTS)/placed.odb --out build/signoff-early

# The checks run side by side on at most eight threads.
ci-flow: place
	$(MAKE) --no-print-directory -j 4 --output-sync=target check-placed check-floorplan check-no-64x256 early \
		check-placed-selftest check-floorplan-selftest check-no-64x256-selftest \
		check-reset-x check-reset-x-selftest check-scan-shift check-scan-shift-selftest report-clocks-selftest \
		check-slvt-share-selftest

ci: model-check bench ci-flow eco-ci check-make-names check-make-names-selftest

# The makefiles are read as one, so a name that a later one assigns again
# changes the earlier one's recipes too (scripts/check_make_names.py). The
# self-test adds a makefile that assigns RESULTS again, and must fail.
.PHONY: check-make-names check-make-names-selftest
MAKE_NAMES_WORK := build/make-names
check-make-names:
	$(PYTHON_EXE) scripts/check_make_names.py $(filter-out $(MAKE_NAMES_WORK)/%,$(MAKEFILE_LIST))

check-make-names-selftest:
	mkdir -p $(MAKE_NAMES_WORK)
	printf 'RESULTS := $$(CURDIR)/build/other\n' > $(MAKE_NAMES_WORK)/late.mk
	! $(PYTHON_EXE) scripts/check_make_names.py $(MAKEFILE_LIST) $(MAKE_NAMES_WORK)/late.mk \
		> $(MAKE_NAMES_WORK)/selftest.log 2>&1
	grep -q '^FAIL name RESULTS assigned again by a later makefile: Makefile:[0-9]* (:=), $(MAKE_NAMES_WORK)/late.mk:1 (:=)$$' \
		$(MAKE_NAMES_WORK)/selftest.log
	@echo "make names self-test: the later makefile that assigns RESULTS again was reported"

.PHONY: eco-ci
eco-ci: eco-bench eco-wrap-test eco-wrap-test-selftest eco-reset-x
include flow/views.mk
include eco/eco.mk

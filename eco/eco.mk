# Release 2.2: the recovery cycle counter, as a functional ECO on Release 2.1's
# routed database. The patches in eco/ change a copy of the sources; the
# released RTL, bench and flow scripts stay as they are.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/model.patch eco/bench.patch eco/rtl.patch
ECO_WORK := $(CURDIR)/build/eco/flow
ECO_SYNTH_WORK := $(CURDIR)/build/eco/synth
ECO_RESULTS := $(ECO_WORK)/results/asap7/pheasant_bru/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/pheasant_bru/base
ECO_REPORTS := $(ECO_WORK)/reports/asap7/pheasant_bru/base
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_PRODUCTS := build/pheasant_bru_eco1
ECO_STAGE_SCRIPTS := $(addprefix eco/scripts/,cone.py function.sh function.tcl repair.tcl)

.PHONY: eco-source eco-synth eco1 eco-final eco-wrap-test eco-wrap-test-selftest eco-signoff eco-own-final eco-bench

# the changed copy, its cases from the changed model, and its design file
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	$(PYTHON_EXE) $(ECO_SRC)/model/gen_cases.py
	$(PYTHON_EXE) eco/scripts/design.py $(ECO_SRC) build/eco/design.json

ECO_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))')
ECO_ORFS_SYNTH = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_SYNTH_WORK) \
	NUM_CORES=$(NUM_CORES) NUM_TAGS=$(NUM_TAGS) DONT_USE_CELLS='$(DONT_USE)' \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))"

# synthesis of the changed RTL: the equivalence reference and the source of
# the new logic's cones
eco-synth: eco-source setup
	mkdir -p $(ECO_STAMPS) $(ECO_PRODUCTS)
	$(call eco_stage,synth,,$(ECO_RTL) flow/config.mk flow/constraints/pheasant_bru.sdc $(SYNTH_SCRIPTS),\
		$(ECO_ORFS_SYNTH) do-yosys-canonicalize do-yosys,\
		$(ECO_SYNTH_WORK)/results/asap7/pheasant_bru/base/1_2_yosys.v)
	cp $(ECO_SYNTH_WORK)/results/asap7/pheasant_bru/base/1_2_yosys.v $(ECO_PRODUCTS)/synth.v

# $(1) stage, $(2) stage before, $(3) inputs, $(4) commands, $(5) result
define eco_stage
	@mkdir -p $(ECO_STAMPS)
	@key=$$( { echo '$(SETTINGS)'; $(if $(2),cat $(ECO_STAMPS)/$(2);) sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null || true)" ]; then \
		echo "eco $(1) is up to date"; \
	else \
		rm -f $(ECO_STAMPS)/$(1); \
		( $(4) ) || exit 1; \
		echo $$key > $(ECO_STAMPS)/$(1); \
	fi
endef

ECO1_ENV := FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(NUM_CORES) NUM_TAGS=$(NUM_TAGS) DONT_USE_CELLS='$(DONT_USE)' \
	RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) ECO_CONE=$(ECO_RESULTS)/eco1_cone.tcl \
	ECO_CHAINS_IN=$(ECO_RESULTS)/released_scan_chains.txt ECO_CHAINS=$(ECO_RESULTS)/scan_chains.txt
ECO_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(NUM_CORES) NUM_TAGS=$(NUM_TAGS) DONT_USE_CELLS='$(DONT_USE)'

# the change on the released routed database (eco/scripts/function.sh),
# started from Release 2.1's last routed stage
eco1: final eco-synth
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(call eco_stage,eco1,synth,$(ECO_STAGE_SCRIPTS) $(ECO_SCRIPTS) $(STAMPS)/final,\
		cp $(ROUTED_RELEASE) $(ECO_RESULTS)/5_2_released.odb && \
		cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc && \
		cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/released_scan_chains.txt && \
		$(PYTHON_EXE) eco/scripts/cone.py --before $(PRODUCTS)/synth.v --after $(ECO_PRODUCTS)/synth.v \
			--out $(ECO_RESULTS)/eco1_cone.tcl && \
		env $(ECO1_ENV) eco/scripts/function.sh 5_2_released.odb,\
		$(ECO_RESULTS)/eco1.odb)
	@grep -h '^eco: \|^route step\|^cone' $(ECO_LOGS)/eco1_function.log $(ECO_LOGS)/eco1_route_*.log \
		$(ECO_LOGS)/eco1_repair.log 2>/dev/null || true

# filler cells, extraction, the final report and the GDS, as for the release
eco-final: eco1
	$(call eco_stage,final,eco1,$(FINISH_INPUTS),\
		cp $(ECO_RESULTS)/eco1.odb $(ECO_RESULTS)/5_2_route.odb && \
		$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,\
		$(ECO_RESULTS)/6_final.gds)
	mkdir -p $(ECO_PRODUCTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_PRODUCTS)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_PRODUCTS)/final.gds
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_PRODUCTS)/scan_chains.txt
	@head -11 $(ECO_REPORTS)/6_final_summary.txt

# the counter's wrap, on the changed RTL of the register unit
ECO_WRAP_SOURCES = $(addprefix $(ECO_SRC)/rtl/,bru_sync.sv bru_clock_gate.sv) tests/cases/reset_xcheck/clock_gate_model.v
eco-wrap-test: eco-source
	mkdir -p build/eco/wrap
	iverilog -g2012 -o build/eco/wrap/wrap.vvp eco/recovery_wrap_tb.sv $(ECO_SRC)/rtl/bru_csr.sv $(ECO_WRAP_SOURCES)
	vvp -n build/eco/wrap/wrap.vvp | tee build/eco/wrap/wrap.log
	grep -q '^WRAP PASS' build/eco/wrap/wrap.log
	! grep -q '^WRAP FAIL' build/eco/wrap/wrap.log

# A counter whose top bit never changes must fail.
eco-wrap-test-selftest: eco-source
	mkdir -p build/eco/wrap
	sed 's/recovery_cycles + 32.(recovery_in_progress)/{1'"'"'b0, recovery_cycles[30:0] + 31'"'"'(recovery_in_progress)}/' \
		$(ECO_SRC)/rtl/bru_csr.sv > build/eco/wrap/short_counter.sv
	! cmp -s $(ECO_SRC)/rtl/bru_csr.sv build/eco/wrap/short_counter.sv
	iverilog -g2012 -o build/eco/wrap/short.vvp eco/recovery_wrap_tb.sv build/eco/wrap/short_counter.sv $(ECO_WRAP_SOURCES)
	vvp -n build/eco/wrap/short.vvp > build/eco/wrap/short.log
	grep -q '^WRAP FAIL: 1 counts after loading' build/eco/wrap/short.log
	! grep -q '^WRAP PASS' build/eco/wrap/short.log
	@echo "wrap test self-test: the counter without its top bit was reported"

# four-state reset simulation of the changed RTL
.PHONY: eco-reset-x
eco-reset-x: eco-source
	$(PYTHON_EXE) scripts/reset_xcheck.py --root $(ECO_SRC) --work build/eco/reset_xcheck

# hand-off views of Release 2.2, from the ECO's final database
.PHONY: views
views: eco-final
	$(MAKE) --no-print-directory views-build RESULTS=$(ECO_RESULTS) PRODUCTS=$(ECO_PRODUCTS) VIEWS_NEEDS=

# the project's own checks of the ECO's routed design, as for the release
# The new flip-flops lengthen one chain by 32, so the chains' spread may grow
# from the release's 2 to 34.
ECO_OWN := build/own-eco1
ECO_CHAIN_SPREAD := 34
eco-own-final: eco-final
	mkdir -p $(ECO_OWN)
	$(ORFS) $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $(ECO_OWN)/floorplan_settings.txt
	openroad -threads 1 -python -exit scripts/check_floorplan.py --odb $(ECO_PRODUCTS)/final.odb --routed \
		--settings $(ECO_OWN)/floorplan_settings.txt --pin-order flow/rename_pin_order.csv \
		--chains $(ECO_PRODUCTS)/scan_chains.txt --chain-spread $(ECO_CHAIN_SPREAD) | tee $(ECO_OWN)/floorplan.log
	$(PYTHON_EXE) scripts/check_slvt_share.py $(ECO_RESULTS)/6_final.v | tee $(ECO_OWN)/slvt.log
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: *//' | tr ' ' '\n' | grep . > $(ECO_OWN)/lef_set.txt
	$(PYTHON_EXE) scripts/check_no_64x256.py $(ECO_PRODUCTS)/synth.v $(ECO_RESULTS)/6_final.v $(ECO_PRODUCTS)/final.gds \
		$$(cat $(ECO_OWN)/lef_set.txt) | tee $(ECO_OWN)/no_64x256.log
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
		SCAN_CHAINS=$(ECO_PRODUCTS)/scan_chains.txt OWN_DIR=$(ECO_OWN)
	$(PYTHON_EXE) scripts/reset_xcheck.py --root $(ECO_SRC) --work $(ECO_OWN)/reset_xcheck --netlist $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory report-clocks CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SDC=$(ECO_RESULTS)/6_final.sdc \
		CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef OWN_DIR=$(ECO_OWN)

# design, bench and the wrap test of the changed copy, for CI
eco-bench: eco-source
	signoff run signoff/pheasant_bru_eco1.toml --only lock,design,bench -j 4 --out build/signoff-eco-bench

# power of the added cells, from the ECO's signoff run
ECO_SIGNOFF := build/signoff-eco1
.PHONY: eco-power-share eco-power-share-selftest
eco-power-share:
	$(PYTHON_EXE) eco/scripts/power_share.py --instances $(ECO_SIGNOFF)/power/instances.tsv \
		--cells $(ECO_RESULTS)/eco1_cells.txt | tee $(ECO_OWN)/power_share.log

# A cell that the power table lacks must be refused, not counted as zero,
# and so must an empty list of added cells.
eco-power-share-selftest:
	mkdir -p $(ECO_OWN)
	{ cat $(ECO_RESULTS)/eco1_cells.txt; echo eco1_not_placed; } > $(ECO_OWN)/cells_with_missing.txt
	! $(PYTHON_EXE) eco/scripts/power_share.py --instances $(ECO_SIGNOFF)/power/instances.tsv \
		--cells $(ECO_OWN)/cells_with_missing.txt > $(ECO_OWN)/power_share_selftest.log 2>&1
	grep -q '^FAIL 1 added cells have no power row, such as eco1_not_placed' $(ECO_OWN)/power_share_selftest.log
	: > $(ECO_OWN)/no_cells.txt
	! $(PYTHON_EXE) eco/scripts/power_share.py --instances $(ECO_SIGNOFF)/power/instances.tsv \
		--cells $(ECO_OWN)/no_cells.txt > $(ECO_OWN)/power_share_empty.log 2>&1
	grep -q '^FAIL $(ECO_OWN)/no_cells.txt lists no cells$$' $(ECO_OWN)/power_share_empty.log
	@echo "power share self-test: the missing cell and the empty list were refused"

# Hand-off views. The including Makefile gives ORFS, RESULTS, PRODUCTS, PYTHON_EXE
# and NUM_TAGS. VIEWS_STAGE names an earlier database while no routed one exists; its
# parasitics are then estimated from placement, and it has no GDS.
VIEWS_STAGE ?= 6_final
VIEWS ?= $(PRODUCTS)/views
VIEWS_SDC ?= flow/constraints/pheasant_bru.sdc
VIEWS_THREADS ?= 4

VIEWS_ODB = $(RESULTS)/$(VIEWS_STAGE).odb
VIEWS_PARASITICS = $(if $(filter 6_final,$(VIEWS_STAGE)),extract,estimate)
# signals and the grid use M1 to M7, and the parent keeps M8 and M9
VIEWS_CLOSED_LAYERS ?= M1 M2 M3 M4 M5 M6 M7

.PHONY: views-build views-source views-gds views-lef views-spef views-liberty views-netlist views-sdc \
	views-pin-order check-abstract-selftest check-views-no-64x256 check-views-no-64x256-selftest

# one openroad session, its log in logs/ beside the views
# $(1) view, $(2) script, $(3) variables of the session
define views_session
	@start=$$(date +%s); \
	$(ORFS) run NUM_CORES=$(VIEWS_THREADS) RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=views_$(1) \
		VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) $(3) \
		> $(VIEWS)/logs/$(1).log 2>&1 || { tail -n 5 $(VIEWS)/logs/$(1).log; exit 1; }; \
	grep -q '^views: .* written' $(VIEWS)/logs/$(1).log || { echo "views: FAIL, $(1) wrote nothing"; exit 1; }; \
	grep -h '^views: ' $(VIEWS)/logs/$(1).log; \
	echo "views: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS)/logs/$(1).log
endef

views-build: views-gds views-lef views-liberty views-netlist views-sdc views-pin-order check-abstract-selftest \
	check-views-no-64x256 check-views-no-64x256-selftest
	cd $(VIEWS) && sha256sum pheasant_bru* rename_pin_order.csv gen_rename_pin_order.py > SHA256SUMS
	@ls -l $(VIEWS)

VIEWS_NEEDS ?= $(if $(filter 6_final,$(VIEWS_STAGE)),final)
views-source: $(VIEWS_NEEDS)
	@test -f $(VIEWS_ODB) || { echo "views: FAIL, there is no $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS)/logs $(VIEWS)/work

views-gds: views-source
	rm -f $(VIEWS)/pheasant_bru.gds
	@test -f $(RESULTS)/6_final.gds || { echo "views: FAIL, there is no GDS of the routed database"; exit 1; }
	cp $(RESULTS)/6_final.gds $(VIEWS)/pheasant_bru.gds
	echo "views: pheasant_bru.gds copied from $(RESULTS)/6_final.gds" | tee $(VIEWS)/logs/gds.log

# The abstract is cut to the L and then checked, its supply pins against the
# feed points of the drop analysis.
VIEWS_FEEDS ?= signoff/pheasant_bru_common.toml

views-lef: views-source
	rm -f $(VIEWS)/pheasant_bru.lef $(VIEWS)/work/pheasant_bru_uncut.lef
	$(call views_session,lef,views_abstract.tcl,VIEWS_LEF=$(abspath $(VIEWS)/work/pheasant_bru_uncut.lef))
	openroad -threads 1 -python -exit scripts/cut_abstract.py --odb $(VIEWS_ODB) \
		--lef $(VIEWS)/work/pheasant_bru_uncut.lef --output $(VIEWS)/pheasant_bru.lef >> $(VIEWS)/logs/lef.log 2>&1 || \
		{ tail -n 3 $(VIEWS)/logs/lef.log; exit 1; }
	openroad -threads 1 -python -exit scripts/check_abstract.py --odb $(VIEWS_ODB) --lef $(VIEWS)/pheasant_bru.lef \
		--layers $(VIEWS_CLOSED_LAYERS) --feeds $(VIEWS_FEEDS) > $(VIEWS)/logs/lef_check.log 2>&1 || \
		{ grep -E '^(FAIL|abstract check)' $(VIEWS)/logs/lef_check.log; rm -f $(VIEWS)/pheasant_bru.lef; exit 1; }
	@grep -h -E '^cut abstract|^abstract check' $(VIEWS)/logs/lef.log $(VIEWS)/logs/lef_check.log

# The uncut abstract must fail on the notch, and a cut one on both pin checks
# and the supplies: it lacks csr_ack, has rn_restore_valid moved 1 um into the
# notch, and has lost the westmost VDD strap.
check-abstract-selftest: views-lef
	! openroad -threads 1 -python -exit scripts/check_abstract.py --odb $(VIEWS_ODB) \
		--lef $(VIEWS)/work/pheasant_bru_uncut.lef --layers $(VIEWS_CLOSED_LAYERS) --feeds $(VIEWS_FEEDS) \
		> $(VIEWS)/work/selftest_uncut.log 2>&1
	grep -q '^FAIL notch: [0-9]* obstruction rectangles in the notch' $(VIEWS)/work/selftest_uncut.log
	awk '/^  PIN csr_ack$$/ { skip = 1 } skip { if ($$0 ~ /^  END csr_ack$$/) skip = 0; next } \
		/^  PIN rn_restore_valid$$/ { move = 1 } move && $$1 == "RECT" { $$2 += 1; $$3 += 1; $$4 += 1; $$5 += 1; move = 0 } \
		/^  PIN VDD$$/ { supply = 1 } /^  END VDD$$/ { supply = 0 } supply && $$1 == "RECT" && $$2 == "8.736" { next } 1' \
		$(VIEWS)/pheasant_bru.lef > $(VIEWS)/work/selftest_pins.lef
	! openroad -threads 1 -python -exit scripts/check_abstract.py --odb $(VIEWS_ODB) \
		--lef $(VIEWS)/work/selftest_pins.lef --layers $(VIEWS_CLOSED_LAYERS) --feeds $(VIEWS_FEEDS) \
		> $(VIEWS)/work/selftest_pins.log 2>&1
	grep -q '^FAIL pins: 1 ports without a PIN: csr_ack$$' $(VIEWS)/work/selftest_pins.log
	grep -q '^FAIL notch: 1 pin shapes in the notch: rn_restore_valid ' $(VIEWS)/work/selftest_pins.log
	grep -q '^FAIL supplies: 14 feed points off their supply pin: VDD M7 (8.88, 8.88)' $(VIEWS)/work/selftest_pins.log
	@echo "abstract check self-test: the uncut abstract, the missing pin, the pin in the notch and the lost strap were reported"

# The platform has one set of extraction rules, so the corners differ only in name.
views-spef: views-source
	rm -f $(VIEWS)/pheasant_bru_slow.spef $(VIEWS)/pheasant_bru_fast.spef
	$(call views_session,spef_slow,views_parasitics.tcl,VIEWS_CORNER=slow VIEWS_PARASITICS=$(VIEWS_PARASITICS))
	$(call views_session,spef_fast,views_parasitics.tcl,VIEWS_CORNER=fast VIEWS_PARASITICS=$(VIEWS_PARASITICS))

# one corner a session, or the fast model gets the slow clock-to-output
VIEWS_LIBERTY_MODE ?= func

views-liberty: views-spef
	rm -f $(VIEWS)/pheasant_bru_slow.lib $(VIEWS)/pheasant_bru_fast.lib
	$(call views_session,liberty_slow,views_timing.tcl,VIEWS_CORNER=slow VIEWS_MODE=$(VIEWS_LIBERTY_MODE))
	$(call views_session,liberty_fast,views_timing.tcl,VIEWS_CORNER=fast VIEWS_MODE=$(VIEWS_LIBERTY_MODE))

views-netlist: views-source
	rm -f $(VIEWS)/pheasant_bru.v $(VIEWS)/pheasant_bru_physical.v
	$(call views_session,netlist,views_netlist.tcl,)

# Each mode is resolved as signoff times it, in a session of one corner with
# its SPEF, because the reference register of the port delays differs by corner.
views-sdc: views-spef
	rm -f $(VIEWS)/pheasant_bru.sdc $(VIEWS)/pheasant_bru_func*.sdc $(VIEWS)/pheasant_bru_shift*.sdc
	$(call views_session,sdc_func_slow,views_constraints.tcl,VIEWS_CORNER=slow VIEWS_MODE=func)
	$(call views_session,sdc_func_fast,views_constraints.tcl,VIEWS_CORNER=fast VIEWS_MODE=func)
	$(call views_session,sdc_shift_slow,views_constraints.tcl,VIEWS_CORNER=slow VIEWS_MODE=shift)
	$(call views_session,sdc_shift_fast,views_constraints.tcl,VIEWS_CORNER=fast VIEWS_MODE=shift)
	cp $(VIEWS_SDC) $(VIEWS)/pheasant_bru.sdc
	echo "views: pheasant_bru.sdc copied from $(VIEWS_SDC)" | tee $(VIEWS)/logs/sdc.log

# The committed order must be what its generator writes for this NUM_TAGS.
views-pin-order: views-source
	$(PYTHON_EXE) scripts/gen_rename_pin_order.py --num-tags $(NUM_TAGS) --output $(VIEWS)/work/rename_pin_order.csv
	cmp flow/rename_pin_order.csv $(VIEWS)/work/rename_pin_order.csv || \
		{ echo "views: FAIL, flow/rename_pin_order.csv is not what its generator writes for NUM_TAGS $(NUM_TAGS)"; exit 1; }
	cp flow/rename_pin_order.csv $(VIEWS)/rename_pin_order.csv
	cp scripts/gen_rename_pin_order.py $(VIEWS)/gen_rename_pin_order.py
	echo "views: rename_pin_order.csv copied from flow/rename_pin_order.csv, with its generator" | tee $(VIEWS)/logs/pin_order.log

# 64x256 check of every view and of the LEF set that goes with them
VIEWS_NO_64X256 = $(addprefix $(VIEWS)/,pheasant_bru.v pheasant_bru_physical.v pheasant_bru.lef pheasant_bru.gds \
	pheasant_bru_slow.lib pheasant_bru_fast.lib)

check-views-no-64x256: views-gds views-lef views-liberty views-netlist
	$(ORFS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: *//' | tr ' ' '\n' | grep . \
		> $(VIEWS)/work/lef_set.txt
	$(PYTHON_EXE) scripts/check_no_64x256.py $(VIEWS_NO_64X256) $$(cat $(VIEWS)/work/lef_set.txt) \
		> $(VIEWS)/logs/no_64x256.log 2>&1 || { grep -v '^ok' $(VIEWS)/logs/no_64x256.log; exit 1; }
	@tail -n 1 $(VIEWS)/logs/no_64x256.log

# One bad copy of each kind of view: a bank of the netlist and the macro of the
# bank LEF renamed, a GDS structure renamed in place and the model's cell
# renamed. Each must be reported, and the good views beside them must not.
VIEWS_BAD = $(VIEWS)/work/selftest_64x256

check-views-no-64x256-selftest: views-gds views-lef views-liberty views-netlist
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	sed '0,/^ fakeram7_128x64 /s// fakeram7_64x256 /' $(VIEWS)/pheasant_bru.v > $(VIEWS_BAD)/pheasant_bru.v
	sed 's/fakeram7_128x64/fakeram7_64x256/' $$($(ORFS) -s print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: *//' | tr ' ' '\n' | \
		grep fakeram7_128x64) > $(VIEWS_BAD)/fakeram7_bank.lef
	perl -0777 -pe 's/fakeram7_128x64/fakeram7_64x256/' $(VIEWS)/pheasant_bru.gds > $(VIEWS_BAD)/pheasant_bru.gds
	sed 's/^  cell ("\?pheasant_bru"\?)/  cell (fakeram7_64x256)/' $(VIEWS)/pheasant_bru_slow.lib > $(VIEWS_BAD)/pheasant_bru_slow.lib
	! cmp -s $(VIEWS)/pheasant_bru.gds $(VIEWS_BAD)/pheasant_bru.gds
	! $(PYTHON_EXE) scripts/check_no_64x256.py $(VIEWS)/pheasant_bru.lef $(VIEWS)/pheasant_bru_fast.lib \
		$(addprefix $(VIEWS_BAD)/,pheasant_bru.v fakeram7_bank.lef pheasant_bru.gds pheasant_bru_slow.lib) \
		> $(VIEWS_BAD)/result.log 2>&1
	grep -q '^FAIL $(VIEWS_BAD)/pheasant_bru.v: line [0-9]*: fakeram7_64x256 ' $(VIEWS_BAD)/result.log
	grep -q '^FAIL $(VIEWS_BAD)/fakeram7_bank.lef: line [0-9]*: MACRO fakeram7_64x256' $(VIEWS_BAD)/result.log
	grep -q '^FAIL $(VIEWS_BAD)/pheasant_bru.gds: record 0x[0-9a-f]* at byte [0-9]*: fakeram7_64x256' $(VIEWS_BAD)/result.log
	grep -q '^FAIL $(VIEWS_BAD)/pheasant_bru_slow.lib: line [0-9]*: cell (fakeram7_64x256)' $(VIEWS_BAD)/result.log
	grep -q '^ok   $(VIEWS)/pheasant_bru.lef ' $(VIEWS_BAD)/result.log
	grep -q '^ok   $(VIEWS)/pheasant_bru_fast.lib ' $(VIEWS_BAD)/result.log
	grep -q '^64x256 check: FAIL$$' $(VIEWS_BAD)/result.log
	rm -f $(VIEWS_BAD)/pheasant_bru.gds
	@echo "64x256 check self-test on the views: the bad netlist, LEF, GDS and Liberty were reported"

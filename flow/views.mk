# Hand-off views. The including Makefile gives ORFS, RESULTS and PRODUCTS.
# VIEWS_STAGE names an earlier database while no routed one exists; its
# parasitics are then estimated from placement, and it has no GDS.
VIEWS_STAGE ?= 6_final
VIEWS ?= $(PRODUCTS)/views
VIEWS_SDC ?= flow/constraints/pheasant_bru.sdc
VIEWS_THREADS ?= 4

VIEWS_ODB = $(RESULTS)/$(VIEWS_STAGE).odb
VIEWS_PARASITICS = $(if $(filter 6_final,$(VIEWS_STAGE)),extract,estimate)
# signals and the grid use M1 to M7, and the parent keeps M8 and M9
VIEWS_CLOSED_LAYERS ?= M1 M2 M3 M4 M5 M6 M7

.PHONY: views views-source views-gds views-lef views-spef views-liberty views-netlist views-sdc \
	views-pin-order check-abstract-selftest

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

views: views-gds views-lef views-liberty views-netlist views-sdc views-pin-order check-abstract-selftest
	cd $(VIEWS) && sha256sum pheasant_bru* rename_pin_order.csv > SHA256SUMS
	@ls -l $(VIEWS)

views-source: $(if $(filter 6_final,$(VIEWS_STAGE)),final)
	@test -f $(VIEWS_ODB) || { echo "views: FAIL, there is no $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS)/logs $(VIEWS)/work

views-gds: views-source
	rm -f $(VIEWS)/pheasant_bru.gds
	@test -f $(RESULTS)/6_final.gds || { echo "views: FAIL, there is no GDS of the routed database"; exit 1; }
	cp $(RESULTS)/6_final.gds $(VIEWS)/pheasant_bru.gds
	echo "views: pheasant_bru.gds copied from $(RESULTS)/6_final.gds" | tee $(VIEWS)/logs/gds.log

# The abstract is cut to the L and then checked.
views-lef: views-source
	rm -f $(VIEWS)/pheasant_bru.lef $(VIEWS)/work/pheasant_bru_uncut.lef
	$(call views_session,lef,views_abstract.tcl,VIEWS_LEF=$(abspath $(VIEWS)/work/pheasant_bru_uncut.lef))
	openroad -threads 1 -python -exit scripts/cut_abstract.py --odb $(VIEWS_ODB) \
		--lef $(VIEWS)/work/pheasant_bru_uncut.lef --output $(VIEWS)/pheasant_bru.lef >> $(VIEWS)/logs/lef.log 2>&1 || \
		{ tail -n 3 $(VIEWS)/logs/lef.log; exit 1; }
	openroad -threads 1 -python -exit scripts/check_abstract.py --odb $(VIEWS_ODB) --lef $(VIEWS)/pheasant_bru.lef \
		--layers $(VIEWS_CLOSED_LAYERS) > $(VIEWS)/logs/lef_check.log 2>&1 || \
		{ grep -E '^(FAIL|abstract check)' $(VIEWS)/logs/lef_check.log; rm -f $(VIEWS)/pheasant_bru.lef; exit 1; }
	@grep -h -E '^cut abstract|^abstract check' $(VIEWS)/logs/lef.log $(VIEWS)/logs/lef_check.log

# The uncut abstract must fail on the notch, and a cut one that lacks csr_ack
# and has rn_restore_valid moved 1 um into the notch on both pin checks.
check-abstract-selftest: views-lef
	! openroad -threads 1 -python -exit scripts/check_abstract.py --odb $(VIEWS_ODB) \
		--lef $(VIEWS)/work/pheasant_bru_uncut.lef --layers $(VIEWS_CLOSED_LAYERS) > $(VIEWS)/work/selftest_uncut.log 2>&1
	grep -q '^FAIL notch: [0-9]* obstruction rectangles in the notch' $(VIEWS)/work/selftest_uncut.log
	awk '/^  PIN csr_ack$$/ { skip = 1 } skip { if ($$0 ~ /^  END csr_ack$$/) skip = 0; next } \
		/^  PIN rn_restore_valid$$/ { move = 1 } move && $$1 == "RECT" { $$2 += 1; $$3 += 1; $$4 += 1; $$5 += 1; move = 0 } 1' \
		$(VIEWS)/pheasant_bru.lef > $(VIEWS)/work/selftest_pins.lef
	! openroad -threads 1 -python -exit scripts/check_abstract.py --odb $(VIEWS_ODB) \
		--lef $(VIEWS)/work/selftest_pins.lef --layers $(VIEWS_CLOSED_LAYERS) > $(VIEWS)/work/selftest_pins.log 2>&1
	grep -q '^FAIL pins: 1 ports without a PIN: csr_ack$$' $(VIEWS)/work/selftest_pins.log
	grep -q '^FAIL notch: 1 pin shapes in the notch: rn_restore_valid ' $(VIEWS)/work/selftest_pins.log
	@echo "abstract check self-test: the uncut abstract, the missing pin and the pin in the notch were reported"

# The platform has one set of extraction rules, so the corners differ only in name.
views-spef: views-source
	rm -f $(VIEWS)/pheasant_bru_slow.spef $(VIEWS)/pheasant_bru_fast.spef
	$(call views_session,spef_slow,views_parasitics.tcl,VIEWS_CORNER=slow VIEWS_PARASITICS=$(VIEWS_PARASITICS))
	$(call views_session,spef_fast,views_parasitics.tcl,VIEWS_CORNER=fast VIEWS_PARASITICS=$(VIEWS_PARASITICS))

# one corner a session, or the fast model gets the slow clock-to-output
views-liberty: views-spef
	rm -f $(VIEWS)/pheasant_bru_slow.lib $(VIEWS)/pheasant_bru_fast.lib
	$(call views_session,liberty_slow,views_timing.tcl,VIEWS_CORNER=slow)
	$(call views_session,liberty_fast,views_timing.tcl,VIEWS_CORNER=fast)

views-netlist: views-source
	rm -f $(VIEWS)/pheasant_bru.v $(VIEWS)/pheasant_bru_physical.v
	$(call views_session,netlist,views_netlist.tcl,)

views-sdc: views-spef
	rm -f $(VIEWS)/pheasant_bru.sdc $(VIEWS)/pheasant_bru_func.sdc
	$(call views_session,sdc,views_constraints.tcl,)
	cp $(VIEWS_SDC) $(VIEWS)/pheasant_bru.sdc
	echo "views: pheasant_bru.sdc copied from $(VIEWS_SDC)" | tee -a $(VIEWS)/logs/sdc.log

views-pin-order: views-source
	cp flow/rename_pin_order.csv $(VIEWS)/rename_pin_order.csv
	echo "views: rename_pin_order.csv copied from flow/rename_pin_order.csv" | tee $(VIEWS)/logs/pin_order.log

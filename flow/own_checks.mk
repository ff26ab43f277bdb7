# Scan shift, reset and clock tree checks of the project's own. The including
# Makefile gives ORFS, RESULTS and PRODUCTS.
ORFS_MAKE ?= $(ORFS)
PYTHON_EXE ?= python3
OWN_DIR ?= build/own
SCAN_NETLIST ?= $(PRODUCTS)/placed.v
SCAN_CHAINS ?= $(PRODUCTS)/scan_chains.txt
RESET_NETLIST ?=
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SDC ?= $(basename $(CLOCK_ODB)).sdc
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)
# the tree step estimates clock wires on M5, and so does the report before routing
CLOCK_WIRE_LAYER ?= M5

.PHONY: check-scan-shift check-scan-shift-selftest check-reset-x check-reset-x-selftest report-clocks \
	report-clocks-selftest report-critical-paths report-critical-paths-selftest layout-picture

check-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(OWN_DIR)/scan_shift

# Two flops of chain 3 trade places in the chain file, chain 5 is cut at
# position 300 by tying that flop's SI low, and a copy of the bench leaves
# chain 7 out of its comparisons. All three must be reported.
check-scan-shift-selftest:
	mkdir -p $(OWN_DIR)/scan_selftest
	awk 'NR == FNR { if ($$1 == "flop" && $$2 == 3) name[$$3] = $$4; next } \
		$$1 == "flop" && $$2 == 3 && $$3 == 10 { $$4 = name[12] } \
		$$1 == "flop" && $$2 == 3 && $$3 == 12 { $$4 = name[10] } 1' \
		$(SCAN_CHAINS) $(SCAN_CHAINS) > $(OWN_DIR)/scan_selftest/swapped_chains.txt
	cut=$$(awk '$$1 == "flop" && $$2 == 5 && $$3 == 300 { print $$4 }' $(SCAN_CHAINS) | tr -d '\\' | \
		sed 's/[].$$*^/[]/\\&/g'); \
	sed "/^ SDFH[^ ]* \\\\$$cut /,/;/ s/\.SI([^)]*)/.SI(1'b0)/" $(SCAN_NETLIST) > $(OWN_DIR)/scan_selftest/cut.v
	! cmp -s $(SCAN_NETLIST) $(OWN_DIR)/scan_selftest/cut.v
	sed 's/^\( *\)compare(chain, cycle);/\1if (chain != 7) compare(chain, cycle);/' tests/cases/scan_shift/scan_shift_tb.sv \
		> $(OWN_DIR)/scan_selftest/scan_shift_tb.sv
	! cmp -s tests/cases/scan_shift/scan_shift_tb.sv $(OWN_DIR)/scan_selftest/scan_shift_tb.sv
	! $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(OWN_DIR)/scan_selftest/cut.v \
		--chains $(OWN_DIR)/scan_selftest/swapped_chains.txt --bench $(OWN_DIR)/scan_selftest/scan_shift_tb.sv \
		--work $(OWN_DIR)/scan_selftest > $(OWN_DIR)/scan_selftest/result.log
	grep -q '^scan shift: chain 3 position 10 ' $(OWN_DIR)/scan_selftest/result.log
	grep -q '^scan shift: chain 5 position 300 ' $(OWN_DIR)/scan_selftest/result.log
	grep -q '^scan shift: chain 5 scan_out wrong' $(OWN_DIR)/scan_selftest/result.log
	grep -q '^scan shift: chain 7 compared 0 of [0-9]* flops' $(OWN_DIR)/scan_selftest/result.log
	grep -q '^scan shift: FAIL, [1-9][0-9]* mismatches, 1 of 16 chains not wholly compared' $(OWN_DIR)/scan_selftest/result.log
	@echo "scan shift self-test: the swapped flops, the cut chain and the chain left uncompared were reported"

check-reset-x:
	$(PYTHON_EXE) scripts/reset_xcheck.py --work $(OWN_DIR)/reset_xcheck $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

# Three bad inputs must each fail. The first two RTL copies lose the reset
# term of a clock gate's enable, so the register behind it gets no edge in
# reset: the kill mask gates, and the rename clear gate with its valid. The
# third is a testbench copy that no longer looks at rn_clear_mask.
RESET_SELFTEST := $(OWN_DIR)/reset_selftest
check-reset-x-selftest:
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST)/kill $(RESET_SELFTEST)/rename_clear $(RESET_SELFTEST)/bench
	cp -r design.json rtl $(RESET_SELFTEST)/kill/
	sed -i 's/(kill_next | kill_valid_copy | rst)/(kill_next | kill_valid_copy)/' \
		$(RESET_SELFTEST)/kill/rtl/bru_queue_ports.sv
	! cmp -s rtl/bru_queue_ports.sv $(RESET_SELFTEST)/kill/rtl/bru_queue_ports.sv
	! $(PYTHON_EXE) scripts/reset_xcheck.py --root $(RESET_SELFTEST)/kill --work $(RESET_SELFTEST)/kill/work \
		> $(RESET_SELFTEST)/kill/result.log
	grep -q '^reset x-check: kc_kill_mask unknown after core_clk edge 3$$' $(RESET_SELFTEST)/kill/result.log
	grep -q '^reset x-check: FAIL, 1 outputs unknown' $(RESET_SELFTEST)/kill/result.log

	cp -r design.json rtl $(RESET_SELFTEST)/rename_clear/
	sed -i -e 's/(rename_clear_next | rename_clear_valid | rst)/(rename_clear_next | rename_clear_valid)/' \
		-e 's/rename_clear_next = |clear_vector & ~rst;/rename_clear_next = |clear_vector;/' \
		$(RESET_SELFTEST)/rename_clear/rtl/bru_allocator.sv
	test $$(diff rtl/bru_allocator.sv $(RESET_SELFTEST)/rename_clear/rtl/bru_allocator.sv | grep -c '^>') -eq 2
	! $(PYTHON_EXE) scripts/reset_xcheck.py --root $(RESET_SELFTEST)/rename_clear \
		--work $(RESET_SELFTEST)/rename_clear/work > $(RESET_SELFTEST)/rename_clear/result.log
	grep -q '^reset x-check: rn_clear_mask unknown after core_clk edge 3$$' $(RESET_SELFTEST)/rename_clear/result.log
	grep -q '^reset x-check: FAIL, [1-9][0-9]* outputs unknown' $(RESET_SELFTEST)/rename_clear/result.log

	sed '/check(8, "rn_clear_mask"/d' tests/cases/reset_xcheck/reset_xcheck_tb.sv > $(RESET_SELFTEST)/bench/reset_xcheck_tb.sv
	! cmp -s tests/cases/reset_xcheck/reset_xcheck_tb.sv $(RESET_SELFTEST)/bench/reset_xcheck_tb.sv
	! $(PYTHON_EXE) scripts/reset_xcheck.py --bench $(RESET_SELFTEST)/bench/reset_xcheck_tb.sv \
		--work $(RESET_SELFTEST)/bench/work > $(RESET_SELFTEST)/bench/result.log
	grep -q '^reset x-check: FAIL, listed outputs never checked by the testbench: rn_clear_mask$$' \
		$(RESET_SELFTEST)/bench/result.log
	@echo "reset x-check self-test: the kill masks and the rename clear without reset, and the unchecked rn_clear_mask, were reported"

# one openroad session a corner
# $(1) corner, $(2) its Liberty list, $(3) database, $(4) constraints, $(5) log
define clock_report
	CLOCK_REPORT_CORNER=$(1) CLOCK_REPORT_ODB=$(3) CLOCK_REPORT_SDC=$(4) CLOCK_REPORT_SPEF=$(CLOCK_SPEF) \
	CLOCK_REPORT_CLOCK_LAYER=$(CLOCK_WIRE_LAYER) \
	CLOCK_REPORT_LIBS="$$(sed -n 's/^$(2): *//p' $(OWN_DIR)/clocks/settings.txt)" \
	SET_RC_TCL="$$(sed -n 's/^SET_RC_TCL: *//p' $(OWN_DIR)/clocks/settings.txt)" \
	openroad -threads 4 -no_init -exit scripts/clock_report.tcl > $(5) 2>&1
endef

report-clocks:
	mkdir -p $(OWN_DIR)/clocks
	$(ORFS_MAKE) -s print-SLOW_LIB_FILES print-FAST_LIB_FILES print-SET_RC_TCL > $(OWN_DIR)/clocks/settings.txt
	$(call clock_report,SS,SLOW_LIB_FILES,$(CLOCK_ODB),$(CLOCK_SDC),$(OWN_DIR)/clocks/SS.log) || \
		{ tail -n 3 $(OWN_DIR)/clocks/SS.log; exit 1; }
	$(call clock_report,FF,FAST_LIB_FILES,$(CLOCK_ODB),$(CLOCK_SDC),$(OWN_DIR)/clocks/FF.log) || \
		{ tail -n 3 $(OWN_DIR)/clocks/FF.log; exit 1; }
	grep -q '^clock report: done' $(OWN_DIR)/clocks/SS.log
	grep -q '^clock report: done' $(OWN_DIR)/clocks/FF.log
	@grep -h '^clock report: .* parasitics ' $(OWN_DIR)/clocks/SS.log $(OWN_DIR)/clocks/FF.log
	@printf 'clock report: %-8s %-6s %-6s %6s %8s %8s %8s %8s\n' domain sinks corner count min_ps max_ps mean_ps skew_ps
	@grep -h -E '^clock report: ([a-z]+_clk|bank) ' $(OWN_DIR)/clocks/SS.log $(OWN_DIR)/clocks/FF.log

# The placed database has ideal clocks, which must be refused. A copy of it
# with one bank's clock pin left open, read with propagated clocks, must be
# refused for the bank that neither clock reaches.
report-clocks-selftest:
	mkdir -p $(OWN_DIR)/clocks
	$(ORFS_MAKE) -s print-SLOW_LIB_FILES print-FAST_LIB_FILES print-SET_RC_TCL > $(OWN_DIR)/clocks/settings.txt
	! $(call clock_report,SS,SLOW_LIB_FILES,$(PRODUCTS)/placed.odb,$(RESULTS)/3_place.sdc,$(OWN_DIR)/clocks/selftest.log)
	grep -q '^clock report: FAIL, clock core_clk is not propagated in 3_place.sdc' $(OWN_DIR)/clocks/selftest.log
	{ cat $(RESULTS)/3_place.sdc; echo 'set_propagated_clock [all_clocks]'; } > $(OWN_DIR)/clocks/propagated.sdc
	echo 'read_db $(PRODUCTS)/placed.odb' > $(OWN_DIR)/clocks/open_bank_clock.tcl
	echo 'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram7_128x64"} { [$$inst findITerm clk] disconnect; break } }' \
		>> $(OWN_DIR)/clocks/open_bank_clock.tcl
	echo 'write_db $(OWN_DIR)/clocks/open_bank_clock.odb' >> $(OWN_DIR)/clocks/open_bank_clock.tcl
	openroad -threads 1 -no_init -exit $(OWN_DIR)/clocks/open_bank_clock.tcl > $(OWN_DIR)/clocks/open_bank_clock.log 2>&1
	! $(call clock_report,SS,SLOW_LIB_FILES,$(OWN_DIR)/clocks/open_bank_clock.odb,$(OWN_DIR)/clocks/propagated.sdc,$(OWN_DIR)/clocks/selftest_bank.log)
	grep -q '^clock report: FAIL, 1 register clock pins on neither core_clk nor reg_clk, the first u_checkpoint\.g_bank.*/clk$$' \
		$(OWN_DIR)/clocks/selftest_bank.log
	rm -f $(OWN_DIR)/clocks/open_bank_clock.odb
	@echo "clock report self-test: the ideal clocks of the placed database and the bank without a clock were refused"

# slack of the three critical paths of the plan, one corner a session
CRITICAL_ODB ?= $(RESULTS)/6_final.odb
CRITICAL_SDC ?= flow/constraints/pheasant_bru.sdc
CRITICAL_SPEF ?= $(RESULTS)/6_final.spef
CRITICAL_DIR ?= $(OWN_DIR)/critical_paths

# $(1) corner, $(2) its Liberty list, $(3) database, $(4) log
define critical_paths
	CRITICAL_PATHS_CORNER=$(1) CRITICAL_PATHS_ODB=$(3) CRITICAL_PATHS_SDC=$(CRITICAL_SDC) \
	CRITICAL_PATHS_SPEF=$(CRITICAL_SPEF) \
	CRITICAL_PATHS_LIBS="$$(sed -n 's/^$(2): *//p' $(CRITICAL_DIR)/settings.txt)" \
	openroad -threads 4 -no_init -exit scripts/critical_paths.tcl > $(4) 2>&1
endef

report-critical-paths:
	mkdir -p $(CRITICAL_DIR)
	$(ORFS_MAKE) -s print-SLOW_LIB_FILES > $(CRITICAL_DIR)/settings.txt
	$(call critical_paths,SS,SLOW_LIB_FILES,$(CRITICAL_ODB),$(CRITICAL_DIR)/SS.log) || \
		{ grep '^critical paths' $(CRITICAL_DIR)/SS.log || tail -n 3 $(CRITICAL_DIR)/SS.log; exit 1; }
	grep -q '^critical paths: done' $(CRITICAL_DIR)/SS.log
	@grep '^critical paths: ' $(CRITICAL_DIR)/SS.log

# The restore registers are renamed in a copy of the database, so the
# snapshot read finds no endpoint and must be refused.
report-critical-paths-selftest:
	mkdir -p $(CRITICAL_DIR)
	$(ORFS_MAKE) -s print-SLOW_LIB_FILES > $(CRITICAL_DIR)/settings.txt
	echo 'read_db $(CRITICAL_ODB)' > $(CRITICAL_DIR)/rename_restore.tcl
	echo 'foreach inst [[ord::get_db_block] getInsts] { if {[string match {u_checkpoint.rn_restore_map*} [$$inst getName]]} { $$inst rename "renamed_[$$inst getId]" } }' \
		>> $(CRITICAL_DIR)/rename_restore.tcl
	echo 'write_db $(CRITICAL_DIR)/renamed_restore.odb' >> $(CRITICAL_DIR)/rename_restore.tcl
	openroad -threads 1 -no_init -exit $(CRITICAL_DIR)/rename_restore.tcl > $(CRITICAL_DIR)/rename_restore.log 2>&1
	! $(call critical_paths,SS,SLOW_LIB_FILES,$(CRITICAL_DIR)/renamed_restore.odb,$(CRITICAL_DIR)/selftest.log)
	grep -q '^critical paths: FAIL, no instance matches u_checkpoint.*rn_restore_map' $(CRITICAL_DIR)/selftest.log
	rm -f $(CRITICAL_DIR)/renamed_restore.odb
	@echo "critical path report self-test: the missing restore registers were refused"

# placement picture: units, banks and ports by interface
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= $(OWN_DIR)/layout.png
PICTURE_SIZE ?= 700

layout-picture:
	mkdir -p $(OWN_DIR) $(dir $(PICTURE_PNG))
	ODB=$(PICTURE_ODB) OUT=$(OWN_DIR)/placement.txt openroad -threads 1 -no_init -exit scripts/dump_placement.tcl \
		> $(OWN_DIR)/placement_dump.log 2>&1 || { tail -n 3 $(OWN_DIR)/placement_dump.log; exit 1; }
	klayout -zz -r scripts/draw_placement.py -rd dump=$(OWN_DIR)/placement.txt -rd png=$(PICTURE_PNG) \
		-rd size=$(PICTURE_SIZE)
	@test -s $(PICTURE_PNG)
	@echo "layout picture: $(PICTURE_PNG) drawn from $(PICTURE_ODB)"

# cells the flow adds after synthesis, by kind, and hold buffers by cause
CELLS_ODB ?= $(RESULTS)/6_final.odb
CELLS_SDC ?= flow/constraints/pheasant_bru.sdc
CELLS_SYNTH ?= $(PRODUCTS)/synth.v
CELLS_MODE ?= merged
CELLS_DIR ?= $(OWN_DIR)/cells

# $(1) database, $(2) log
define cell_growth
	CELL_GROWTH_ODB=$(1) CELL_GROWTH_SDC=$(CELLS_SDC) CELL_GROWTH_SYNTH=$(CELLS_SYNTH) MODE=$(CELLS_MODE) \
	CELL_GROWTH_LIBS="$$(sed -n 's/^SLOW_LIB_FILES: *//p' $(CELLS_DIR)/settings.txt)" \
	openroad -threads 4 -no_init -exit scripts/cell_growth.tcl > $(2) 2>&1
endef

.PHONY: report-cells report-cells-selftest

report-cells:
	mkdir -p $(CELLS_DIR)
	$(ORFS_MAKE) -s print-SLOW_LIB_FILES > $(CELLS_DIR)/settings.txt
	$(call cell_growth,$(CELLS_ODB),$(CELLS_DIR)/cells.log) || \
		{ grep '^cell growth' $(CELLS_DIR)/cells.log || tail -n 3 $(CELLS_DIR)/cells.log; exit 1; }
	grep -q '^cell growth: done' $(CELLS_DIR)/cells.log
	@grep '^cell growth: ' $(CELLS_DIR)/cells.log

# A database that is not there must be refused, not counted as empty.
report-cells-selftest:
	mkdir -p $(CELLS_DIR)
	$(ORFS_MAKE) -s print-SLOW_LIB_FILES > $(CELLS_DIR)/settings.txt
	rm -f $(CELLS_DIR)/missing.odb
	! $(call cell_growth,$(CELLS_DIR)/missing.odb,$(CELLS_DIR)/selftest.log)
	grep -q '^cell growth: FAIL, $(CELLS_DIR)/missing.odb not found' $(CELLS_DIR)/selftest.log
	@echo "cell growth self-test: the missing database was refused"

# Self-tests of the floorplan and withdrawn-macro checks. The including
# Makefile gives ORFS_MAKE, its ORFS command line with DESIGN_CONFIG and
# WORK_HOME, unless it calls that ORFS.
ORFS_MAKE ?= $(ORFS)
CHECK_DIR ?= build/checks
PLACED_ODB ?= build/pheasant_bru/placed.odb
FLOORPLAN_SETTINGS ?= DIE_WIDTH DIE_HEIGHT NOTCH_X_FRACTION NOTCH_Y_FRACTION CORE_EDGE_SPACE \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PLACED_UTILIZATION_MIN PLACED_UTILIZATION_MAX

.PHONY: check-floorplan-selftest check-no-64x256-selftest check-slvt-share-selftest

# A routing layer above M7, a rename pin on the wrong notch edge, a turned
# bank, twenty matrix columns taken out and the placed database read as a
# routed one must all be reported.
check-floorplan-selftest:
	mkdir -p $(CHECK_DIR)
	$(ORFS_MAKE) --no-print-directory -s $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $(CHECK_DIR)/floorplan_settings.txt
	cat $(CHECK_DIR)/floorplan_settings.txt tests/cases/floorplan_check/wrong_settings.txt > $(CHECK_DIR)/wrong_settings.txt
	sed 's/^rn_snap_map\[0\],notch_west,/rn_snap_map[0],notch_south,/' flow/rename_pin_order.csv > $(CHECK_DIR)/wrong_pin_order.csv
	! openroad -python -exit scripts/check_floorplan.py --odb $(PLACED_ODB) --settings $(CHECK_DIR)/wrong_settings.txt \
	  --pin-order $(CHECK_DIR)/wrong_pin_order.csv > $(CHECK_DIR)/floorplan_selftest.log 2>&1
	grep -q '^FAIL routing layers' $(CHECK_DIR)/floorplan_selftest.log
	grep -q '^FAIL rename pin order' $(CHECK_DIR)/floorplan_selftest.log
	echo 'read_db $(PLACED_ODB)' > $(CHECK_DIR)/turn_bank.tcl
	echo 'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram7_128x64"} { $$inst setPlacementStatus PLACED; $$inst setOrient R90; $$inst setPlacementStatus LOCKED; break } }' >> $(CHECK_DIR)/turn_bank.tcl
	echo 'write_db $(CHECK_DIR)/turned_bank.odb' >> $(CHECK_DIR)/turn_bank.tcl
	openroad -no_init -exit $(CHECK_DIR)/turn_bank.tcl > $(CHECK_DIR)/turn_bank.log 2>&1
	! openroad -python -exit scripts/check_floorplan.py --odb $(CHECK_DIR)/turned_bank.odb \
	  --settings $(CHECK_DIR)/floorplan_settings.txt --pin-order flow/rename_pin_order.csv > $(CHECK_DIR)/floorplan_turned.log 2>&1
	grep -q '^FAIL bank .*(turned)' $(CHECK_DIR)/floorplan_turned.log
	echo 'read_db $(PLACED_ODB)' > $(CHECK_DIR)/drop_columns.tcl
	echo 'foreach inst [[ord::get_db_block] getInsts] { if {[regexp {^u_dep_matrix\.g_column\[1?[0-9]\]\.} [string map {\\ {}} [$$inst getName]]]} { odb::dbInst_destroy $$inst } }' >> $(CHECK_DIR)/drop_columns.tcl
	echo 'write_db $(CHECK_DIR)/dropped_columns.odb' >> $(CHECK_DIR)/drop_columns.tcl
	openroad -no_init -exit $(CHECK_DIR)/drop_columns.tcl > $(CHECK_DIR)/drop_columns.log 2>&1
	! openroad -python -exit scripts/check_floorplan.py --odb $(CHECK_DIR)/dropped_columns.odb \
	  --settings $(CHECK_DIR)/floorplan_settings.txt --pin-order flow/rename_pin_order.csv > $(CHECK_DIR)/floorplan_dropped.log 2>&1
	grep -q '^FAIL utilization: .*, placed, band ' $(CHECK_DIR)/floorplan_dropped.log
	rm -f $(CHECK_DIR)/dropped_columns.odb
	! openroad -python -exit scripts/check_floorplan.py --odb $(PLACED_ODB) --routed \
	  --settings $(CHECK_DIR)/floorplan_settings.txt --pin-order flow/rename_pin_order.csv > $(CHECK_DIR)/floorplan_unrouted.log 2>&1
	grep -q '^FAIL routed nets: 0 signal nets with wires in the routed design' $(CHECK_DIR)/floorplan_unrouted.log
	@echo "floorplan check self-test: the wrong layer, pin order, turned bank, dropped matrix columns and missing wires were reported"

# An empty netlist must be refused, not passed as clean.
check-no-64x256-selftest:
	mkdir -p $(CHECK_DIR)
	: > $(CHECK_DIR)/empty.v
	! python3 scripts/check_no_64x256.py tests/cases/no_64x256/netlist.v $(CHECK_DIR)/empty.v \
		> $(CHECK_DIR)/no_64x256_selftest.log 2>&1
	grep -q '^FAIL tests/cases/no_64x256/netlist.v: line 2' $(CHECK_DIR)/no_64x256_selftest.log
	grep -q '^FAIL $(CHECK_DIR)/empty.v: cannot be checked: empty file$$' $(CHECK_DIR)/no_64x256_selftest.log
	@echo "64x256 check self-test: the reference in the test netlist and the empty netlist were reported"

# The placed netlist with its RVT cells turned SLVT must fail the limit, and
# with one cell's master stripped of its threshold voltage must be refused.
check-slvt-share-selftest:
	mkdir -p $(CHECK_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(basename $(PLACED_ODB)).v > $(CHECK_DIR)/all_slvt.v
	! python3 scripts/check_slvt_share.py $(CHECK_DIR)/all_slvt.v > $(CHECK_DIR)/slvt_selftest.log 2>&1
	grep -q ': SLVT share [0-9.]*% is above 28%$$' $(CHECK_DIR)/slvt_selftest.log
	sed '0,/^ *\([A-Za-z0-9]*\)_ASAP7_75t_R / s//  \1 /' $(basename $(PLACED_ODB)).v > $(CHECK_DIR)/no_flavor.v
	! cmp -s $(basename $(PLACED_ODB)).v $(CHECK_DIR)/no_flavor.v
	! python3 scripts/check_slvt_share.py $(CHECK_DIR)/no_flavor.v >> $(CHECK_DIR)/slvt_selftest.log 2>&1
	grep -q ': 1 instances of masters without a threshold voltage, such as ' $(CHECK_DIR)/slvt_selftest.log
	@echo "SLVT share self-test: the all-SLVT netlist and the cell without a threshold voltage were refused"

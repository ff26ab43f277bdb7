# extracted wires of a routed database, for an ECO round's repair
# Extraction rewrites every net's wire in its own order and drops the
# router's patch shapes, so it runs in a session of its own that writes no
# database. ECO_IN names the database and ECO_SPEF the parasitics file, both
# in the results folder. The timing on those wires is reported, at both
# corners, so that each round's result can be read in the ECO's own terms.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
puts "eco: timing of $::env(ECO_IN) on its extracted wires"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts "eco extract done"

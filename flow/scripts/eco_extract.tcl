# extracted wires of the routed database, for the ECO's repair
# Extraction rewrites every net's wire in its own order and drops the
# router's patch shapes, so it runs in a session of its own that writes no
# database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_drt.spef
puts "eco extract done"

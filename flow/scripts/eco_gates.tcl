source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_gates_in.spef
}
puts "gates: timing before"
report_worst_slack -max
report_tns
report_worst_slack -min

# clock gates on late enables
# The flow bars ICG cells from repair, so every clock gate keeps the Vt that
# synthesis gave it. A gate whose enable has less than 10 ps of setup slack
# is swapped in place to its SLVT flavour, which has the same footprint and
# pins, so that every wire stays as routed.
set swapped 0
foreach pin [get_pins -hierarchical */ENA] {
  set slack [get_property $pin slack_max]
  if {$slack >= 10.0} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if {![regexp {^(ICG.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt]} {
    error "gates: [$inst getName] is no clock gate of the kit ([$master getName])"
  }
  set fast [[ord::get_db] findMaster ${stem}SL]
  if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
    error "gates: no SLVT flavour of [$master getName] with the same footprint"
  }
  if {$vt eq "SL"} {
    continue
  }
  puts [format "gates: %s %s to %s, enable slack %.1f ps" [$inst getName] [$master getName] [$fast getName] $slack]
  $inst swapMaster $fast
  incr swapped
}
puts "gates: $swapped clock gates swapped to SLVT"

puts "gates: timing after"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_2_gates.odb
puts "gates done"

# ECO round, part one: repair on the extracted wires of a routed database
# ECO_IN is the routed database and ECO_SPEF its extracted wires (written by
# eco_extract.tcl); ECO_OUT is the repaired database, with new guides for the
# changed nets and no wires on the nets that eco_route.tcl routes again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc report_slack {label} {
  puts "eco: timing $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# extracted wires, read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] eco_edits.tcl]
source [file join [file dirname [info script]] hold_at_loads.tcl]
set pins_before [net_pins]
set cells_before [cell_states]

global_route -start_incremental

# scan inputs
# The scan ports had no load when the flow buffered the ports, so each gets
# its buffer here, 2 um inside the port. A later round finds them in place.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inset [expr {2 * $dbu}]
set die [$block getDieArea]
for {set index 0} {$index < 16} {incr index} {
  if {[$block findInst "scan_in_buffer_$index"] ne "NULL"} {
    continue
  }
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: port scan_in\[$index\] not found"
  }
  set port_net [$port getNet]
  set net [odb::dbNet_create $block "scan_in_$index"]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  $buffer setLocation \
    [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  $buffer setPlacementStatus PLACED
}
global_connect

# repair on the extracted wires, with margins for the new wires' spread
# No pin swaps: the extracted parasitics of the two swapped nets still end
# at their old pins, so the gain is estimated on wires that the new route
# does not keep. In the empty-folder build's third round, a swap read +12.1 ps
# and, once both nets were routed, the path missed by 9.8 ps again.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[hold_buffers_at_loads $hold_margin 100 hold_load] == 0} {
    break
  }
}
report_slack "after repair, before legalisation"

legalise_edits $cells_before
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set counts [clear_edited_nets $pins_before $cells_before $::env(ECO_NEIGHBOUR_UM)]
puts "eco: $added cells added, [dict get $counts changed_cells] cells new, resized or moved,\
  [dict get $counts neighbours] cells with them and around them, [dict get $counts changed_nets] nets changed,\
  [dict get $counts ripped] nets to route again of [dict get $counts nets]"

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "eco repair done"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_slack {label} {
  puts "eco: timing $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# extracted wires, read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# pins of every net, to find the nets that the edits touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# scan inputs
# The scan ports had no load when the flow buffered the ports, so each gets
# its buffer here, 2 um inside the port.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
for {set index 0} {$index < 16} {incr index} {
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

# repair on the extracted wires
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move. The rest are locked while they are
# legalised, then released.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every signal net is routed again from its guides, the changed nets from new
# ones. Routed only where the edits were, the router met pins without an
# access point (DRT-1231) beside the new cells, on nets that the edits had
# not touched, one more in each attempt.
set pins_after [net_pins]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    incr changed
  }
}
set ripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $changed nets changed, $ripped nets to route again"

global_route -end_incremental

# the route stage's passes
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
source [file join [file dirname [info script]] route_steps.tcl]

# The final stage extracts the routed database again and reports its timing.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
puts "eco done"

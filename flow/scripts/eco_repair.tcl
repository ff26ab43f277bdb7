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
proc cell_states {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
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
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_slack "after repair, before legalisation"

# Only new and resized cells move. The rest are locked while they are
# legalised, then released.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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

# nets to route again
# Every net whose pins changed, every net of a new, resized or moved cell,
# and every net of the cells around those. Routed only on the changed nets,
# the router met pins of untouched registers beside new cells without an
# access point inside their worker's window (DRT-1231), since the pin's
# access points no longer lay where its old wire ended.
set pins_after [net_pins]
set cells_after [cell_states]
set rip [dict create]
set changed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    dict set rip $name 1
    incr changed_nets
  }
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
    lappend changed_cells $inst
  }
}

# cells by row, for the neighbour search
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach_x [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set neighbours [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set low [expr {[$box xMin] - $reach_x}]
  set high [expr {[$box xMax] + $reach_x}]
  foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach cell [dict get $rows $y] {
      lassign $cell xmin xmax other
      if {$xmax >= $low && $xmin <= $high} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
# clock nets keep their wires unless their pins changed, so that the tree's
# arrivals stay as extracted
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set rip [$net getName] 1
    }
  }
}
set ripped 0
foreach name [dict keys $rip] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $added cells added, [llength $changed_cells] cells new, resized or moved,\
  [dict size $neighbours] cells with them and around them, $changed_nets nets changed,\
  $ripped nets to route again of [llength [$block getNets]]"

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "eco repair done"

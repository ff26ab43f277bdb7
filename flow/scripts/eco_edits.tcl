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

# Only new and resized cells move. The rest are locked while they are
# legalised, then released.
proc legalise_edits {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# nets to route again
# Every net whose pins changed, every net of a new, resized or moved cell,
# and every net of the cells around those. Routed only on the changed nets,
# the router met pins of untouched registers beside new cells without an
# access point inside their worker's window (DRT-1231), since the pin's
# access points no longer lay where its old wire ended. Clock nets keep
# their wires unless their pins changed, so that the tree's arrivals stay as
# extracted. Returns the counts for the stage's log line, in which the nets
# to route are all nets without wires, those cleared here among them.
proc clear_edited_nets {pins_before cells_before neighbour_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  set reach_x [expr {round($neighbour_um * $dbu)}]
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

  # nets that an edit left without wires
  # repair_timing's pin swap reconnects two nets and leaves both without
  # wires, and a new cell's nets have none yet. Each such net of two pins or
  # more is routed too, or a round that cleared no wire would route nothing
  # and leave it open.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets without wires after the edits and the clearing, $ripped of them cleared here"
  return [dict create changed_cells [llength $changed_cells] neighbours [dict size $neighbours] \
    changed_nets $changed_nets ripped $unrouted nets [llength [$block getNets]]]
}

# ECO round, part two: the router on the nets without wires
# ECO_IN is the repaired database from eco_repair.tcl and ECO_OUT the routed
# result. ECO_RIP names a file of cells, one a line, at whose pins an earlier
# attempt met no access point (DRT-1231): the nets of each such cell and of
# the cells within 3 um of it lose their wires as well. ECO_RIP_BOXES does
# the same for the violations that an earlier attempt left. The first pass routes
# only the nets without wires, around the others' wires; the passes after it
# are the route stage's passes at the violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set extra {}
if {[file exists $::env(ECO_RIP)]} {
  set handle [open $::env(ECO_RIP)]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $line]]
    }
    if {$inst eq "NULL"} {
      error "eco: cell $line from $::env(ECO_RIP) not found"
    }
    lappend extra $inst
  }
  close $handle
}
set reach [expr {round(3.0 * $dbu)}]
# the procedures below share these, and ORFS may source this inside a proc
set ::block $block
set ::reach $reach
set ::ripped 0
proc rip {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ::ripped
  }
}
# the nets of every cell within reach of a box, in database units
proc rip_around {x0 y0 x1 y1} {
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $x0 - $::reach && [$other_box xMin] <= $x1 + $::reach &&
        [$other_box yMax] >= $y0 - $::reach && [$other_box yMin] <= $y1 + $::reach} {
      foreach iterm [$other getITerms] {
        rip [$iterm getNet]
      }
    }
  }
}
foreach inst $extra {
  set box [$inst getBBox]
  rip_around [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ECO_RIP_BOXES names a file of router violations that an earlier attempt
# left after its passes, one a line: the box in um, then the nets it names.
# Those nets and the nets of the cells within 3 um of the box lose their
# wires as well.
set boxes 0
if {[info exists ::env(ECO_RIP_BOXES)] && [file exists $::env(ECO_RIP_BOXES)]} {
  set handle [open $::env(ECO_RIP_BOXES)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set coords [lmap value [lrange $line 0 3] {expr {round($value * $dbu)}}]
    rip_around {*}$coords
    foreach name [lrange $line 4 end] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: net $name from $::env(ECO_RIP_BOXES) not found"
      }
      rip $net
    }
    incr boxes
  }
  close $handle
}
set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  }
}
puts "eco: [llength $extra] cells and $boxes violations from earlier attempts, $::ripped more nets lose their wires, $bare nets to route"

# guides clear of the notch's edge, the new nets' among them
source [file join [file dirname [info script]] notch_guides.tcl]
notch_guides $block

set drc_report [expr {[info exists ::env(ECO_DRC)] ? $::env(ECO_DRC) : "$::env(REPORTS_DIR)/5_2_eco_drc.rpt"}]
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
# ripup mode 3: only the nets without wires, around the others' wires
set start [clock seconds]
drt::step_dr 7 0 3 8 0 8 0.95 3 1
puts "route step incremental: [drt::detailed_route_num_drvs] violations after [expr {[clock seconds] - $start}] s"
if {[drt::detailed_route_num_drvs] > 0} {
  set ::route_steps_from 1
  source [file join [file dirname [info script]] route_steps.tcl]
} else {
  drt::step_end
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "eco: [drt::detailed_route_num_drvs] violations left after the router's passes"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "eco route done"

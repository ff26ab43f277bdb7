# repair of the functional change on its extracted wires
# ECO_IN is the routed database, ECO_SPEF its extracted wires, ECO_CELLS the
# cells that the change added (one a line, extended here), and ECO_OUT the
# repaired database. Only those cells and the nets between them can change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
source [file join $::env(ECO_FLOW_SCRIPTS) eco_edits.tcl]
set pins_before [net_pins]
set cells_before [cell_states]

set handle [open $::env(ECO_CELLS)]
set new [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set new $name 1
}
close $handle

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  set released [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![dict exists $new [[$iterm getInst] getName]]} {
      set released 1
      break
    }
  }
  if {$released} {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: timing before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "eco: timing after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
foreach object $held {
  $object setDoNotTouch 0
}

legalise_edits $cells_before
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set counts [clear_edited_nets $pins_before $cells_before $::env(ECO_NEIGHBOUR_UM)]
puts "eco: $added cells added, [dict get $counts changed_cells] cells new, resized or moved,\
  [dict get $counts neighbours] cells with them and around them, [dict get $counts changed_nets] nets changed,\
  [dict get $counts ripped] nets to route again of [dict get $counts nets]"
global_route -end_incremental
set handle [open $::env(ECO_CELLS) a]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "eco repair done"

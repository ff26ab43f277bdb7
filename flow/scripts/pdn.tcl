add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, the M7 straps being the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart, and the rule is 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# checkpoint banks, every one upright with its M4 stripes reached from M5
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name bank_upright -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -orient {R0 R180 MX MY} -halo $halo
add_pdn_connect -grid bank_upright -layers {M4 M5}

# Keep M5 straps off each bank's pin edge while the grid is built, so that
# every pin can be reached by a via straight up to M5. The blockages are
# removed again once the grid stands (pdn_done.tcl).
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set keep_in [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set keep_out [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set ::pin_edge_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    MY {
      set edge [list [expr {[$box xMax] - $keep_in}] [$box yMin] [expr {[$box xMax] + $keep_out}] [$box yMax]]
    }
    R0 {
      set edge [list [expr {[$box xMin] - $keep_out}] [$box yMin] [expr {[$box xMin] + $keep_in}] [$box yMax]]
    }
    default {
      error "bank [$inst getName] has orientation [$inst getOrient]"
    }
  }
  lappend ::pin_edge_blockages [odb::dbObstruction_create $block $m5 {*}$edge]
}

# M7 straps end 2 um short of the notch's south edge. Ended at the edge, they
# stopped 72 nm short of the rename pins on M7, and the router could reach
# no pin that stood over or beside a strap.
source [file join [file dirname [info script]] outline.tcl]
lassign [l_outline] die_width die_height notch_x notch_y
set m7 [[ord::get_db_tech] findLayer M7]
set strap_keep_out [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
lappend ::pin_edge_blockages [odb::dbObstruction_create $block $m7 \
  $notch_x [expr {$notch_y - $strap_keep_out}] $die_width $notch_y]

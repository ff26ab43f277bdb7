source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [l_outline] die_width die_height notch_x notch_y
set core [$block getCoreArea]
set core_top [$core yMax]
set core_right [$core xMax]
set edge_space [$core xMin]
set strip [expr {round($::env(MACRO_STRIP_WIDTH) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL_WIDTH) * $dbu)}]

# checkpoint banks, numbered by the instance name's bank index
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set inst
}]
if {[llength $macros] != 8} {
  error "expected eight fakeram7_128x64 banks, found [llength $macros]"
}
set fields [lmap inst $macros {regexp -all -inline {[0-9]+} [$inst getName]}]
set bank_field -1
for {set field 0} {$field < [llength [lindex $fields 0]]} {incr field} {
  if {[lsort -integer [lmap numbers $fields {lindex $numbers $field}]] eq {0 1 2 3 4 5 6 7}} {
    set bank_field $field
    break
  }
}
if {$bank_field < 0} {
  error "no index in the bank instance names runs from 0 to 7: [lmap inst $macros {$inst getName}]"
}
foreach inst $macros numbers $fields {
  set bank([lindex $numbers $bank_field]) $inst
}

set master [[lindex $macros 0] getMaster]
set long [$master getHeight]
set short [$master getWidth]

# Origins on a 48 nm grid put the M4 pins on tracks.
proc snap {value} {
  return [expr {($value / 48) * 48}]
}

# A bank's rd_out[0] lies 48 nm above its lower edge, too close to the M4
# obstruction of a bank abutted below it, so stacked banks stand apart.
set stack_gap [snap [expr {round($::env(MACRO_STACK_GAP) * $dbu)}]]

# Banks 0 to 3 stand west of the notch, their pins facing east. Banks 0 and 1
# (registers 0 to 15) are the top row, the near column holds banks 0 and 2.
set near_x [snap [expr {$notch_x - $edge_space - $strip - $short}]]
set far_x [snap [expr {$near_x - $channel - $short}]]
set top_y [snap [expr {$core_top - $long}]]
set bottom_y [snap [expr {$top_y - $long - $stack_gap}]]
set west_group [list 0 $near_x $top_y 1 $far_x $top_y 2 $near_x $bottom_y 3 $far_x $bottom_y]

# Banks 4 to 7 stand south of the notch, upright with their pins facing west.
# Turned banks leave the pins reachable only by vias to M5, which break the
# M4 spacing to the bank's own wide supply stripes. The far column is flush
# with the east core edge, banks 4 and 6 (registers 32 to 39 and 48 to 55) are
# the top row below the strip along the notch.
set east_x [snap [expr {$core_right - $short}]]
set west_x [snap [expr {$east_x - $channel - $short}]]
set upper_y [snap [expr {$notch_y - $edge_space - $strip - $long}]]
set lower_y [snap [expr {$upper_y - $long - $stack_gap}]]
set south_group [list 4 $west_x $upper_y 5 $west_x $lower_y 6 $east_x $upper_y 7 $east_x $lower_y]

foreach {number x y} $west_group {
  place_macro -macro_name [$bank($number) getName] -orientation MY -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach {number x y} $south_group {
  place_macro -macro_name [$bank($number) getName] -orientation R0 -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach inst $macros {
  $inst setPlacementStatus LOCKED
}


# strip above the south banks
# The rename wires of registers 32 to 63 turn west in this strip towards the
# banks' pins. The soft blockage keeps the global placer's logic out of it,
# while legalization and repair may still use it.
set strip_bottom [expr {$upper_y + $long + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
create_blockage -soft -region [list \
  [expr {double($notch_x) / $dbu}] [expr {double($strip_bottom) / $dbu}] \
  [expr {double($core_right) / $dbu}] [expr {double($notch_y - $edge_space) / $dbu}]]
puts [format "strip above the south banks: y %.3f to %.3f um, soft blockage" \
  [expr {double($strip_bottom) / $dbu}] [expr {double($notch_y - $edge_space) / $dbu}]]

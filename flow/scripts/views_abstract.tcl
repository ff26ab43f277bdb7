source [file join [file dirname [info script]] outline.tcl]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
lassign [l_outline] width height notch_x notch_y

# The rectilinear floorplan blocks the notch on every layer, the parent's M8
# and M9 included. Those obstructions are dropped in this session only, so that
# the abstract closes just the layers that the block uses.
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "views: $dropped notch obstructions left out of the abstract"

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: [file tail $::env(VIEWS_LEF)] written"

# notch obstructions
# The L's outline blocks the notch on every layer with obstructions that the
# database marks as its own, and the final report's clean-up of routing
# obstructions for the DEF stops on them (ODB-1111). They are unmarked here,
# so the DEF leaves them out as it does the others.
set unmarked 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr unmarked
  }
}
puts "final: $unmarked notch obstructions unmarked"

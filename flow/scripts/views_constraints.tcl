set output [file join $::env(VIEWS_DIR) pheasant_bru_func.sdc]

# the SS and FF views differ in a few arcs, and the SRAM's one view serves both
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# both corners, as in the flow, so that each port budget counts from the
# register nearest the mean clock arrival at both
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(VIEWS_DIR) pheasant_bru_$corner.spef]
}

set ::MODE func
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $output
puts "views: [file tail $output] written"

set corner $::env(VIEWS_CORNER)
set output [file join $::env(VIEWS_DIR) pheasant_bru_$corner.lib]

suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef [file join $::env(VIEWS_DIR) pheasant_bru_$corner.spef]
report_parasitic_annotation

# func constraints without a driving cell
# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints are read with PORT_DRIVER none, and a driving cell that is
# still set stops the view.
rename ::set_driving_cell ::views_set_driving_cell
set ::driving_cells 0
proc ::set_driving_cell {args} {
  incr ::driving_cells
  ::views_set_driving_cell {*}$args
}
set ::MODE func
set ::PORT_DRIVER none
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
if {$::driving_cells} {
  puts "views: FAIL, [file tail $::env(VIEWS_SDC)] still sets a driving cell with PORT_DRIVER none"
  exit 1
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name pheasant_bru_$corner -cell_name pheasant_bru $output
puts "views: [file tail $output] written"

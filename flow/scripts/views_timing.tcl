set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set output [file join $::env(VIEWS_DIR) pheasant_bru_$corner.lib]
if {$mode ni {func shift}} {
  puts "views: FAIL, VIEWS_MODE must be func or shift, not $mode"
  exit 1
}

suppress_message STA 1212
source [file join [file dirname [info script]] views_libraries.tcl]
read_corner_libraries $corner [file join $::env(VIEWS_DIR) work liberty_$corner]
read_db $::env(VIEWS_ODB)
read_spef [file join $::env(VIEWS_DIR) pheasant_bru_$corner.spef]
report_parasitic_annotation

# constraints without a driving cell
# write_timing_model counts the clock port's driving cell into every arc, so
# the constraints are read with PORT_DRIVER none, and a driving cell that is
# still set stops the view.
rename ::set_driving_cell ::views_set_driving_cell
set ::driving_cells 0
proc ::set_driving_cell {args} {
  incr ::driving_cells
  ::views_set_driving_cell {*}$args
}
set ::MODE $mode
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

# mode in the library comment
# The model holds one mode only, so the library says which.
set handle [open $output]
set text [read $handle]
close $handle
set statement "pheasant_bru in mode $mode at [dict get {slow SS fast FF} $corner]: [file tail $::env(VIEWS_SDC)] read with MODE $mode\
  and no driving cell, clocks propagated, [file tail $::env(VIEWS_ODB)] with the SPEF of the corner"
if {![regsub {\n  comment\s*: "";} $text "\n  comment : \"$statement\";" text]} {
  puts "views: FAIL, [file tail $output] has no library comment to state the mode in"
  exit 1
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "views: [file tail $output] written in mode $mode"

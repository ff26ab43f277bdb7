set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set output [file join $::env(VIEWS_DIR) pheasant_bru_${mode}_$corner.sdc]
if {$mode ni {func shift}} {
  puts "views: FAIL, VIEWS_MODE must be func or shift, not $mode"
  exit 1
}

# the SS and FF views differ in a few arcs, and the SRAM's one view serves both
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

source [file join [file dirname [info script]] views_libraries.tcl]
read_corner_libraries $corner [file join $::env(VIEWS_DIR) work liberty_$corner]
read_db $::env(VIEWS_ODB)
read_spef [file join $::env(VIEWS_DIR) pheasant_bru_$corner.spef]

# the mode as signoff times it
# The port driver stays in, and the port delays count from the register
# nearest this corner's mean clock arrival.
set ::MODE $mode
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

write_sdc -no_timestamp -digits 6 $output

# both test controls held by case analysis
set handle [open $output]
set text [read $handle]
close $handle
set level [dict get {func 0 shift 1} $mode]
foreach port {scan_en test_mode} {
  if {![regexp "\nset_case_analysis $level \\\[get_ports \\{$port\\}\\\]\n" $text]} {
    puts "views: FAIL, [file tail $output] does not hold $port at $level"
    exit 1
  }
}
puts "views: [file tail $output] written, scan_en and test_mode at $level"

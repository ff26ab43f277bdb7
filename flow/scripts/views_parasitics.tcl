set corner $::env(VIEWS_CORNER)
set output [file join $::env(VIEWS_DIR) pheasant_bru_$corner.spef]

suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# the platform's layer and via resistances, as the flow's final report uses them
source $::env(SET_RC_TCL)

if {$::env(VIEWS_PARASITICS) eq "extract"} {
  if {![$block designIsRouted 0]} {
    puts "views: FAIL, [file tail $::env(VIEWS_ODB)] is not fully routed, so nothing can be extracted"
    exit 1
  }
  # The platform has one set of extraction rules, so both corners get the same wires.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $output
  puts "views: [file tail $output] written, extracted with [file tail $::env(RCX_RULES)]"
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $output
  puts "views: [file tail $output] written, estimated from placement and not extracted"
} else {
  puts "views: FAIL, VIEWS_PARASITICS must be extract or estimate, not $::env(VIEWS_PARASITICS)"
  exit 1
}

read_db $::env(VIEWS_ODB)

# physical-only cells: taps, fill and decaps, which have no signal pin
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set dropped 0
foreach name $physical_only {
  if {[dict exists $used $name]} {
    puts "views: $name, [dict get $used $name] instances, physical only"
    incr dropped [dict get $used $name]
  }
}

set logical [file join $::env(VIEWS_DIR) pheasant_bru.v]
write_verilog -remove_cells $physical_only $logical
puts "views: [file tail $logical] written without $dropped physical-only instances"

set physical [file join $::env(VIEWS_DIR) pheasant_bru_physical.v]
write_verilog -include_pwr_gnd $physical
puts "views: [file tail $physical] written with every instance and the supply connections"

# usage: openroad -no_init -exit with env ODB and OUT set
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [$point getX] [$point getY]
}
puts $out "outline $outline"
foreach box [$block getBlockages] {
  set shape [$box getBBox]
  puts $out "blockage [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}
foreach row [$block getRows] {
  set shape [$row getBBox]
  puts $out "row [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set shape [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# signal ports; the supply pins are the M7 straps
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out

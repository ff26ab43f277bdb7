source [file join [file dirname [info script]] stage_summary.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_clock_buffer {inst} {
  regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# root buffers at the clock pins
# The tree's own root stands at the middle of its registers. A buffer at the
# pin takes the long trunk off the port's weak outside driver.
set root_master BUFx16f_ASAP7_75t_SL
set inset [expr {round(2.0 * $dbu)}]
foreach clock {core_clk reg_clk} {
  set bterm [$block findBTerm $clock]
  lassign [center [$bterm getBBox]] x y
  set die [$block getDieArea]
  if {$y <= [$die yMin] + $inset} {
    set y [expr {$y + $inset}]
  } elseif {$x >= [$die xMax] - $inset} {
    set x [expr {$x - $inset}]
  } elseif {$x <= [$die xMin] + $inset} {
    set x [expr {$x + $inset}]
  } else {
    set y [expr {$y - $inset}]
  }
  insert_buffer -net $clock -buffer_cell $root_master -buffer_name ${clock}_root \
    -net_name ${clock}_trunk -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# checkpoint banks on the register tree
# Each bank gets a clock buffer at its clock pin, fed from the branch above
# the nearest sink that no gate stops (a register or a clock gate's input).
# The bank is then clocked ahead of the registers that write it, which gives
# its inputs hold margin and the read path to the restore register more
# time. Hung straight on a leaf net, the 25 fF pin at the end of a long wire
# saw a slew above 200 ps.

# the clock port that buffers alone lead to from a net, or nothing
proc ungated_port {net} {
  if {[info exists ::ungated_port($net)]} {
    return $::ungated_port($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    set driver [net_driver $net]
    if {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
      set port [ungated_port [[[$driver getInst] findITerm A] getNet]]
    }
  }
  set ::ungated_port($net) $port
  return $port
}

set sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [ungated_port $net] ne "core_clk"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
  lappend sinks [list {*}[$inst getLocation] [[[$driver getInst] findITerm A] getNet] [$inst getName]]
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
# past the rows' 2.16 um halo around each bank
set outside [expr {round(3.0 * $dbu)}]
set index 0
foreach name [lsort $::banks] {
  set bank [$block findInst $name]
  set pin [$bank findITerm clk]
  lassign [center [$pin getBBox]] x y
  set best ""
  foreach sink $sinks {
    lassign $sink sink_x sink_y sink_branch sink_name
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set branch $sink_branch
      set nearest $sink_name
    }
  }
  if {$best eq ""} {
    error "no ungated sink of core_clk was found for bank $name"
  }

  # just outside the bank's halo, on the pin's side
  set box [$bank getBBox]
  set side [lindex [lsort -integer -index 1 [list \
    [list east [expr {[$box xMax] - $x}]] [list west [expr {$x - [$box xMin]}]] \
    [list north [expr {[$box yMax] - $y}]] [list south [expr {$y - [$box yMin]}]]]] 0 0]
  switch $side {
    east { set x [expr {[$box xMax] + $outside}] }
    west { set x [expr {[$box xMin] - $outside - [$buffer_master getWidth]}] }
    north { set y [expr {[$box yMax] + $outside}] }
    south { set y [expr {[$box yMin] - $outside - [$buffer_master getHeight]}] }
  }

  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s clocked by bank_clock_buffer_%d on %s, the branch of %s %.1f um away" \
    $name $index [$branch getName] $nearest [expr {double($best) / $dbu}]]
  incr index
}
global_connect

# constraints again, port budgets now counting from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# delay buffers the balancer overshot
# The tree builder pads each branch up to its latest one, the checkpoint's
# snapshot and restore subtrees, with BUFx12 delay buffers, and at SS the
# buffers add more than it asked for: the branches with the most of them
# arrived up to 65 ps after that target. Its -delay_buffer_derate is read but
# not used in this build. From the top down, a delay buffer comes out where
# the registers below it would still arrive after the registers without one,
# on average, and none of them before the earliest register.
proc delay_buffers_above {net} {
  if {[info exists ::delay_buffers_above($net)]} {
    return $::delay_buffers_above($net)
  }
  set above {}
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set above [delay_buffers_above [[$inst findITerm CLK] getNet]]
    } elseif {[is_clock_buffer $inst]} {
      set above [delay_buffers_above [[$inst findITerm A] getNet]]
      if {[string match delaybuf_* [$inst getName]]} {
        lappend above $inst
      }
    }
  }
  set ::delay_buffers_above($net) $above
  return $above
}

set ps [expr {[sta::unit_scale time] / 1e-12}]

# A removal moves its loads onto the net above and slows the buffer that
# drives it, so the branches it shares with get later. The arrivals are
# timed again and the rule run again until no delay buffer qualifies.
for {set pass 1} {$pass <= 4} {incr pass} {
  array unset ::delay_buffers_above
  array unset below
  array unset step
  set arrivals {}
  set untouched {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set arrival [expr {[get_property $pin arrival_max_rise] * $ps}]
    set index [llength $arrivals]
    lappend arrivals $arrival
    set above [delay_buffers_above [[sta::sta_to_db_pin $pin] getNet]]
    if {[llength $above] == 0} {
      lappend untouched $arrival
    }
    foreach inst $above {
      lappend below($inst) $index
    }
  }
  set target [expr {[tcl::mathop::+ {*}$untouched] / [llength $untouched]}]
  set floor [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]

  set candidates {}
  foreach inst [array names below] {
    set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set loads [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"]
    set load_sum 0.0
    foreach load $loads {
      set load_sum [expr {$load_sum + [get_property $load arrival_max_rise]}]
    }
    set step($inst) [expr {($load_sum / [llength $loads] - $input) * $ps}]
    lappend candidates [list $inst [llength [delay_buffers_above [[$inst findITerm A] getNet]]]]
  }

  set removed 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set sum 0.0
    set low {}
    foreach index $below($inst) {
      set arrival [lindex $arrivals $index]
      set sum [expr {$sum + $arrival}]
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
    }
    set mean [expr {$sum / [llength $below($inst)]}]
    if {$mean - $step($inst) / 2 <= $target || $low - $step($inst) < $floor} {
      continue
    }
    foreach index $below($inst) {
      lset arrivals $index [expr {[lindex $arrivals $index] - $step($inst)}]
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts [format "clock tree: pass %d, %d of %d delay buffers taken out, target %.1f ps, registers %.1f to %.1f ps" \
    $pass $removed [llength $candidates] $target $floor $latest]
  if {$removed == 0} break
  estimate_parasitics -placement
}

# banks ahead of the registers that write them
# A bank's write data come from the snapshot write register, so its write
# hold margin is its lead over that register's arrival, not over the
# registers' mean. The banks beside the ungated registers hang on leaves of
# their tree, eleven stages down, and were due after the write register
# rather than ahead of it. The bank's hold time is 50 ps at every corner,
# while a 50 ps lead at SS is only about 29 ps at FF, so the banks short of
# 65 ps ahead at SS get a feed buffer, one for each branch that their
# buffers hang on, moved up a stage at a time until the least of them is
# 65 ps ahead. It stands beside the branch's driver: four bank clock buffers
# hung on a branch with their long wires made the registers below it 14 ps
# later. A feed's output net is named apart from its buffer: with the two
# alike, the extractor's SPEF gave other nets' coupling nodes on the net the
# buffer's index, and the timer dropped them.
proc bank_clock_pin {index} {
  get_pins -of_objects [get_nets bank_clock_$index] -filter "direction==input"
}

proc write_register_clocks {index} {
  set bank [get_full_name [get_cells -of_objects [bank_clock_pin $index]]]
  set clocks {}
  foreach start [get_fanin -to [get_pins $bank/wd_in*] -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq "" || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} {
      error "clock tree: write data of [get_full_name $bank] from [get_full_name $start] come from no register"
    }
    lappend clocks [get_pins [get_full_name $cell]/CLK]
  }
  return [lsort -unique $clocks]
}

proc bank_lead {index} {
  set sum 0.0
  foreach pin $::write_clocks($index) {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set write_mean [expr {$sum / [llength $::write_clocks($index)]}]
  expr {($write_mean - [get_property [bank_clock_pin $index] arrival_max_rise]) * [sta::unit_scale time] / 1e-12}
}

proc place_beside {inst net} {
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] x y
  $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

# banks short of the lead, grouped by the branch that their buffers hang on
set lead_target 65.0
set lead_ceiling 73.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set groups [dict create]
for {set index 0} {$index < [llength $::banks]} {incr index} {
  set ::write_clocks($index) [write_register_clocks $index]
  if {[bank_lead $index] >= $lead_target} continue
  dict lappend groups [[[[$block findInst bank_clock_buffer_$index] findITerm A] getNet] getName] $index
}

set feeds 0
dict for {branch_name short} $groups {
  set feed [odb::dbInst_create $block $buffer_master bank_clock_feed_$feeds]
  set feed_net [odb::dbNet_create $block bank_clock_feed_net_$feeds]
  $feed_net setSigType CLOCK
  set branch [$block findNet $branch_name]
  [$feed findITerm A] connect $branch
  [$feed findITerm Y] connect $feed_net
  foreach index $short {
    set iterm [[$block findInst bank_clock_buffer_$index] findITerm A]
    $iterm disconnect
    $iterm connect $feed_net
  }
  place_beside $feed $branch
  estimate_parasitics -placement
  while {[tcl::mathfunc::min {*}[lmap index $short {bank_lead $index}]] < $lead_target} {
    set driver [net_driver $branch]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
    set branch [[[$driver getInst] findITerm A] getNet]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $branch
    place_beside $feed $branch
    estimate_parasitics -placement
  }
  # The walk moves a whole stage, 25 to 35 ps, so a group can stop far over
  # the target, and the routed wires read 15 to 27 ps more lead than this
  # estimate (runs/release-2.1.rst). While the group leads by more than
  # lead_ceiling, one more delay buffer goes ahead of the feed, beside the
  # branch's driver, so that the feed still drives the long wire to the
  # banks. It is kept only while the least of them stays at lead_target.
  set delays 0
  while {[tcl::mathfunc::max {*}[lmap index $short {bank_lead $index}]] > $lead_ceiling} {
    set before [lmap index $short {format %.1f [bank_lead $index]}]
    set delay [odb::dbInst_create $block $delay_master bank_clock_feed_${feeds}_delay_$delays]
    set delay_net [odb::dbNet_create $block bank_clock_feed_net_${feeds}_delay_$delays]
    $delay_net setSigType CLOCK
    set head [[$feed findITerm A] getNet]
    [$feed findITerm A] disconnect
    [$delay findITerm A] connect $head
    [$delay findITerm Y] connect $delay_net
    [$feed findITerm A] connect $delay_net
    place_beside $delay $head
    estimate_parasitics -placement
    set after [lmap index $short {format %.1f [bank_lead $index]}]
    if {[tcl::mathfunc::min {*}$after] < $lead_target} {
      puts "clock tree: bank_clock_feed_$feeds, a delay buffer would take its banks from $before to $after ps, not kept"
      [$feed findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      [$feed findITerm A] connect $head
      estimate_parasitics -placement
      break
    }
    incr delays
  }
  puts "clock tree: bank_clock_feed_$feeds on [$branch getName] with $delays delay buffers"
  incr feeds
}
for {set index 0} {$index < [llength $::banks]} {incr index} {
  puts [format "clock tree: bank_clock_buffer_%d on %s, %.1f ps ahead of its %d write registers" \
    $index [[[[$block findInst bank_clock_buffer_$index] findITerm A] getNet] getName] [bank_lead $index] \
    [llength $::write_clocks($index)]]
}
stage_summary 4_1_cts_built

# input buffers in RVT
# A register at the reference needs about 30 ps of path at FF from an input,
# of which the port and an LVT BUFx2 give 17 ps, so most inputs took two
# hold buffers. Where the input keeps more than 100 ps of setup slack, its
# port buffer becomes RVT, a few ps slower, before hold is repaired. At
# global route this took 331 hold buffers off the inputs.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
  set slack [get_property [get_pins "[$inst getName]/Y"] slack_max]
  if {[string is double -strict $slack] && $slack > 100.0} {
    replace_cell [$inst getName] BUFx2_ASAP7_75t_R
    incr swapped
  }
}
puts "clock tree: $swapped input buffers to RVT"
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
set result [catch {detailed_placement} message]
if {$result != 0} {
  error "detailed placement after the tree's timing repair failed: $message"
}
global_connect
check_placement -verbose
estimate_parasitics -placement
stage_summary 4_2_cts_repaired

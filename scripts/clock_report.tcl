proc fail {message} {
  puts "clock report: FAIL, $message"
  exit 1
}

foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_SDC CLOCK_REPORT_LIBS CLOCK_REPORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CLOCK_REPORT_ODB) $::env(CLOCK_REPORT_SDC) {*}$::env(CLOCK_REPORT_LIBS)] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)

suppress_message STA 1212
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
read_sdc $::env(CLOCK_REPORT_SDC)

foreach clock_name {core_clk reg_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "clock $clock_name is not defined"
  }
  if {![get_property $clock is_propagated]} {
    fail "clock $clock_name is not propagated in [file tail $::env(CLOCK_REPORT_SDC)]"
  }
}

# insertion delay is given without the constraints' on-chip variation
unset_timing_derate

# parasitics
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  set parasitics "from [file tail $::env(CLOCK_REPORT_SPEF)]"
} elseif {[info exists ::env(SET_RC_TCL)] && [file readable $::env(SET_RC_TCL)]} {
  source $::env(SET_RC_TCL)
  set parasitics "estimated from placement"
  if {[info exists ::env(CLOCK_REPORT_CLOCK_LAYER)] && $::env(CLOCK_REPORT_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_REPORT_CLOCK_LAYER)
    append parasitics ", clock wires on $::env(CLOCK_REPORT_CLOCK_LAYER)"
  }
  estimate_parasitics -placement
} else {
  fail "neither CLOCK_REPORT_SPEF nor SET_RC_TCL names a readable file"
}
puts "clock report: [file tail $::env(CLOCK_REPORT_ODB)] at $corner, parasitics $parasitics"

# insertion delay at each register clock pin, in ps
set ps [expr {[sta::unit_scale time] / 1e-12}]
set reported [dict create]
foreach clock_name {core_clk reg_clk} {
  set clock [get_clocks $clock_name]

  set arrivals [dict create flops {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set reported [get_full_name $pin] 1
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "[get_full_name $pin] has no arrival of $clock_name"
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macros" : "flops"}]
    dict lappend arrivals $kind [expr {$arrival * $ps}]
  }
  if {[llength [dict get $arrivals flops]] == 0} {
    fail "no registers on $clock_name"
  }

  dict for {kind values} $arrivals {
    if {[llength $values] == 0} {
      continue
    }
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock report: %-8s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
      $clock_name $kind $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}

# A register that neither clock reaches would drop out of the figures above.
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![dict exists $reported [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins on neither core_clk nor reg_clk, the first [lindex $unclocked 0]"
}

# banks against the registers that write them
# The write hold margin of a bank is its clock's lead over the registers
# that drive its write data, so the lead is given against them as well as
# against the registers' mean.
set flops {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend flops [expr {[get_property $pin arrival_max_rise] * $ps}]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set bank_lines 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  set bank [get_cells -of_objects $pin]
  if {![get_property $bank is_memory]} {
    continue
  }
  set data_pins [get_pins -quiet [get_full_name $bank]/wd_in*]
  if {[llength $data_pins] == 0} {
    fail "[get_full_name $bank] has no wd_in pins"
  }
  set writer_arrivals [dict create]
  foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $start]
    set clock_pin [expr {$cell eq "" ? "" : [get_pins -quiet [get_full_name $cell]/CLK]}]
    if {$clock_pin eq ""} {
      fail "write data of [get_full_name $bank] come from [get_full_name $start], which is no register"
    }
    dict set writer_arrivals [get_full_name $cell] [expr {[get_property $clock_pin arrival_max_rise] * $ps}]
  }
  set writers [lsort -real [dict values $writer_arrivals]]
  set arrival [expr {[get_property $pin arrival_max_rise] * $ps}]
  set writer_mean [expr {[tcl::mathop::+ {*}$writers] / [llength $writers]}]
  puts [format "clock report: bank %-6s %-38s arrival %6.1f, ahead of the registers' mean by %6.1f, of its writers' mean by %6.1f, of its earliest writer by %6.1f" \
    $corner [get_full_name $bank] $arrival [expr {$flop_mean - $arrival}] [expr {$writer_mean - $arrival}] \
    [expr {[lindex $writers 0] - $arrival}]]
  incr bank_lines
}
set banks [llength [get_cells -quiet -filter "is_memory == 1" *]]
if {$banks == 0 || $bank_lines != $banks} {
  fail "$bank_lines banks reported on core_clk, the design has $banks"
}
puts "clock report: done"

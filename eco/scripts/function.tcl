# recovery cycle counter, added to the routed database
# ECO_IN is the released routed database and ECO_SPEF its extracted wires,
# ECO_CONE the cones that eco/scripts/cone.py found in the changed RTL's
# synthesis, ECO_CHAINS_IN and ECO_CHAINS the scan chain files before and
# after, ECO_CELLS the list of new cells that it writes, and ECO_OUT the
# edited database, whose new and changed nets have no wires yet.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
puts "eco: timing before the change"
report_worst_slack -max
report_worst_slack -min

source [file join $::env(ECO_FLOW_SCRIPTS) eco_edits.tcl]
source $::env(ECO_CONE)
set pins_before [net_pins]
set cells_before [cell_states]

# Nets made before the incremental global route starts get no guides, and
# the router leaves them open.
global_route -start_incremental

# The layout escapes the brackets of register names.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}

# a register of the released layout whose name starts with base$
proc find_register {base} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "[layout_name $base]\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $base"
  }
  return [lindex $found 0]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# nets of the cones: boundary nets are the released layout's, the others new
set boundary [dict create]
foreach {net where} $eco_boundary {
  dict set boundary $net $where
}
set nets [dict create]
proc cone_net {name} {
  global boundary nets block
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {[dict exists $boundary $name]} {
    set where [dict get $boundary $name]
    switch [lindex $where 0] {
      register {
        set net [pin_net [find_cell [lindex $where 1]] [lindex $where 2]]
      }
      port {
        set port [$block findBTerm [lindex $where 1]]
        if {$port eq "NULL"} {
          error "eco: port [lindex $where 1] not found"
        }
        set net [$port getNet]
      }
      default {
        error "eco: boundary net $name: $where"
      }
    }
  } else {
    set net [odb::dbNet_create $block [layout_name "eco1.$name"]]
  }
  dict set nets $name $net
  return $net
}

# the counters that the new one joins
set counter_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_csr.g_counter\\\[*\\\].count\\\[*} [$inst getName]]} {
    lappend counter_flops $inst
  }
}
if {[llength $counter_flops] != 192} {
  error "eco: [llength $counter_flops] counter flops, not 192"
}
lassign [centre $counter_flops] counter_x counter_y
set sibling_gate [find_cell {u_csr.g_counter[0].u_gate.u_icg}]
set leaf_net [pin_net $sibling_gate CLK]
lassign [$sibling_gate getLocation] gate_x gate_y

# new registers and clock gate
# Flops become their scan twins, as the flow's scan swap does. The clock
# gate hangs on the leaf buffer that clocks the other counters' gates.
set new_flops {}
set new_gate ""
foreach register $eco_registers {
  lassign $register name cell pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $cell -> drive vt]} {
    set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$vt] [layout_name $name]]
    lappend new_flops $inst
    place_at $inst $counter_x $counter_y
  } elseif {[string match {ICG*} $cell]} {
    if {$new_gate ne ""} {
      error "eco: more than one new clock gate"
    }
    set inst [odb::dbInst_create $block [master $cell] [layout_name $name]]
    set new_gate $inst
    place_at $inst $gate_x $gate_y
  } else {
    error "eco: new register $name is a $cell"
  }
  foreach {pin net} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    [$inst findITerm $pin] connect [cone_net $net]
  }
}
if {$new_gate eq "" || [llength $new_flops] != 32} {
  error "eco: expected one clock gate and 32 flops"
}
[$new_gate findITerm CLK] connect $leaf_net

foreach cell $eco_cells {
  lassign $cell name cell_master pins
  set inst [odb::dbInst_create $block [master $cell_master] $name]
  place_at $inst $counter_x $counter_y
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
}

# read value at address 9
# Address 9 read zero, so the hold register's next value changes only in
# an access to it, where the counter's bits are ORed in. The access term is
# access & address == 9, from the registers that the access decode reads
# (flops hold D, and their QN is the inverse).
proc qn {base} {
  return [pin_net [find_register $base] QN]
}
proc gate {name cell inputs x y} {
  global block
  set inst [odb::dbInst_create $block [master $cell] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $out
  place_at $inst $x $y
  return $out
}
set hold_flops [lmap bit [lsort -integer [lmap flop [$block getInsts] {
  if {![regexp {^u_csr.hold_data\\\[([0-9]+)\\\]} [$flop getName] -> bit]} continue
  set bit
}]] {find_register "u_csr.hold_data\[$bit\]"}]
if {[llength $hold_flops] != 32} {
  error "eco: [llength $hold_flops] hold register flops, not 32"
}
lassign [centre $hold_flops] hold_x hold_y
set positive [gate eco1_select_positive_0 NOR3x1_ASAP7_75t_R [list \
  A [qn u_csr.u_request_sync.q] B [qn u_csr.request_seen_low] C [qn u_core_rst_sync.q]] $hold_x $hold_y]
set address [gate eco1_select_positive_1 NOR3x1_ASAP7_75t_R [list \
  A [qn u_handshake_rst_sync.q] B [qn {u_csr_port.address[3]}] C [qn {u_csr_port.address[0]}]] $hold_x $hold_y]
set negative [gate eco1_select_negative AND3x1_ASAP7_75t_R [list \
  A [qn u_csr.acknowledge] B [qn {u_csr_port.address[2]}] C [qn {u_csr_port.address[1]}]] $hold_x $hold_y]
set select_n [gate eco1_select_n NAND3x1_ASAP7_75t_R [list A $positive B $address C $negative] $hold_x $hold_y]
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $hold_flops $bit]
  lassign [$flop getLocation] x y
  set counter_qn [pin_net [find_cell [lindex [lsearch -inline -glob -index 0 $eco_registers "u_csr.recovery_cycles\\\[$bit\\\]*"] 0]] QN]
  set term [gate eco1_read_term_$bit NOR2x1_ASAP7_75t_R [list A $counter_qn B $select_n] $x $y]
  set old_d [pin_net $flop D]
  [$flop findITerm D] disconnect
  set next [gate eco1_read_or_$bit OR2x2_ASAP7_75t_R [list A $old_d B $term] $x $y]
  [$flop findITerm D] connect $next
}

# first legalisation, to find where the new flops sit
legalise_edits $cells_before

# clock: the gate drives a root buffer and four leaf buffers of eight flops,
# as the tree builder gave the other counters' gates
set root_net [odb::dbNet_create $block eco1.recovery_clk]
[$new_gate findITerm GCLK] connect $root_net
set root [odb::dbInst_create $block [master BUFx12_ASAP7_75t_SL] eco1_clkbuf_root]
[$root findITerm A] connect $root_net
set trunk [odb::dbNet_create $block eco1.recovery_clk_root]
[$root findITerm Y] connect $trunk
lassign [$new_gate getLocation] x y
place_at $root $x $y
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops]
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $by_x [expr {8 * $group}] [expr {8 * $group + 7}]]
  set leaf [odb::dbInst_create $block [master BUFx12_ASAP7_75t_SL] eco1_clkbuf_leaf_$group]
  [$leaf findITerm A] connect $trunk
  set net [odb::dbNet_create $block eco1.recovery_clk_leaf_$group]
  [$leaf findITerm Y] connect $net
  foreach flop $members {
    [$flop findITerm CLK] connect $net
  }
  lassign [centre $members] x y
  place_at $leaf $x $y
}
foreach net [list $root_net $trunk] {
  $net setSigType CLOCK
}
for {set group 0} {$group < 4} {incr group} {
  [$block findNet eco1.recovery_clk_leaf_$group] setSigType CLOCK
}

# scan: the new flops go into the chain link nearest to them, in order of
# distance, with their own buffer on the link's scan enable
set chains {}
set handle [open $::env(ECO_CHAINS_IN)]
set lines [split [read $handle] \n]
close $handle
set links {}
# names keep their backslashes, so lines are split, not read as lists
foreach line $lines {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "flop"} {
    lassign $fields - chain position name
    dict lappend chains $chain $name
  }
}
lassign [centre $new_flops] new_x new_y
set best ""
foreach chain [dict keys $chains] {
  set names [dict get $chains $chain]
  for {set index 0} {$index + 1 < [llength $names]} {incr index} {
    set inst [$block findInst [lindex $names $index]]
    if {$inst eq "NULL"} {
      error "eco: chain flop [lindex $names $index] not found"
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain $index]
    }
  }
}
lassign $best - chain index
set names [dict get $chains $chain]
set before [$block findInst [lindex $names $index]]
set after [$block findInst [lindex $names [expr {$index + 1}]]]
if {[string match *reg_clk* [[[$before findITerm CLK] getNet] getName]]} {
  error "eco: the nearest link is on chain $chain of reg_clk"
}
set order {}
set left $new_flops
lassign [$before getLocation] x y
while {[llength $left] > 0} {
  set nearest [lindex [lsort -real -index 0 [lmap flop $left {
    lassign [$flop getLocation] fx fy
    list [expr {abs($fx - $x) + abs($fy - $y)}] $flop
  }]] 0 1]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  lassign [$nearest getLocation] x y
}
set scan_in [pin_net $after SI]
[$after findITerm SI] disconnect
foreach flop $order {
  [$flop findITerm SI] connect $scan_in
  set scan_in [pin_net $flop QN]
}
[$after findITerm SI] connect $scan_in
set enable_buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_R] eco1_scan_enable_buffer]
[$enable_buffer findITerm A] connect [pin_net $after SE]
set enable [odb::dbNet_create $block eco1.scan_enable]
[$enable_buffer findITerm Y] connect $enable
foreach flop $new_flops {
  [$flop findITerm SE] connect $enable
}
place_at $enable_buffer $new_x $new_y
set position [expr {$index + 1}]
set names [linsert $names $position {*}[lmap flop $order {$flop getName}]]
dict set chains $chain $names
set handle [open $::env(ECO_CHAINS) w]
puts $handle "# generated by eco/scripts/function.tcl from the chains of the released layout"
foreach line [lrange $lines 1 end] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "chain" && [lindex $fields 1] == $chain} {
    lassign $fields - - clock length inverting
    set line "chain $chain $clock [expr {$length + 32}] $inverting"
  }
  if {[lindex $fields 0] eq "flop" || $line eq ""} {
    continue
  }
  puts $handle $line
}
foreach written [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $written] {
    puts $handle "flop $written $position $name"
    incr position
  }
}
close $handle
puts "eco: 32 flops on chain $chain after [$before getName], before [$after getName]"
global_connect

# repair on the nets between new cells only
# Every released cell and every net with a released pin or a port is left as
# it is, so that repair cannot reach into the released design. Holding only
# the unchanged nets let repair_design buffer a released reset net whose
# loads it may not touch (RSZ-3006).
set held {}
set free 0
foreach net [$block getNets] {
  set released [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[dict exists $cells_before [[$iterm getInst] getName]]} {
      set released 1
      break
    }
  }
  if {$released} {
    lappend held $net
  } else {
    incr free
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    lappend held $inst
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "eco: $free nets between new cells only"
puts "eco: timing after the change, before repair"
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
puts "eco: timing after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1*]] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1*]] -format end -group_path_count 5

foreach object $held {
  $object setDoNotTouch 0
}
legalise_edits $cells_before
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
set counts [clear_edited_nets $pins_before $cells_before $::env(ECO_NEIGHBOUR_UM)]
puts "eco: $added cells added, [dict get $counts changed_cells] cells new, resized or moved,\
  [dict get $counts neighbours] cells with them and around them, [dict get $counts changed_nets] nets changed,\
  [dict get $counts ripped] nets to route again of [dict get $counts nets]"
global_route -end_incremental
set handle [open $::env(ECO_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
puts "eco function done"

# The platform's clock wire estimate of 51 ohm/um is far above M5's 19, on
# which the trunks run, and it makes the tree builder over-buffer.
set_wire_rc -clock -layer M5

# clock gate copies
# A gate whose registers lie far apart gets a deep subtree of its own, and the
# matrix columns' gates, whose registers spread over the whole matrix, set the
# tree's skew. Each of them gets a copy for every cluster of about 20 of its
# registers, placed at the cluster's centre, so that the tree reaches each
# cluster at the depth of the free registers. With every large gate copied,
# legalisation after the global route's repair failed on two hold buffers
# (DPL-0036), so only the matrix gates are copied.
set block [ord::get_db_block]
set sinks_per_gate 20
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![string match u_dep_matrix.* [$gate getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  set clusters [expr {int(ceil(double($count) / $sinks_per_gate))}]
  if {$clusters < 2} {
    continue
  }

  # k-means on the register locations, seeded along x
  set loads [lsort -integer -index 0 $loads]
  set centres {}
  for {set index 0} {$index < $clusters} {incr index} {
    lappend centres [lrange [lindex $loads [expr {int(($index + 0.5) * $count / $clusters)}]] 0 1]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $clusters {}]
    foreach load $loads {
      lassign $load x y
      set best 0
      set best_distance {}
      for {set index 0} {$index < $clusters} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $load]]
    }
    for {set index 0} {$index < $clusters} {incr index} {
      set group [lindex $members $index]
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      lset centres $index [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }

  # the gate keeps the first cluster, and copies with its inputs take the rest
  for {set index 0} {$index < $clusters} {incr index} {
    set group [lindex $members $index]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $centres $index] centre_x centre_y
    if {$index == 0} {
      $gate setLocation $centre_x $centre_y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
    set net [odb::dbNet_create $block "[$gate getName]_copy_${index}_clk"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
puts "clock tree: $copies clock gate copies"

# checkpoint banks off the tree
# The tree builder would give the eight banks a macro tree of their own,
# clocked well before the registers around them. Their clock pins are left
# open here and joined to the register tree once it stands (cts_post.tcl).
set ::banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  lappend ::banks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "clock tree: [llength $::banks] bank clock pins held off the tree"

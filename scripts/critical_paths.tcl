proc fail {message} {
  puts "critical paths: FAIL, $message"
  exit 1
}

foreach name {CRITICAL_PATHS_ODB CRITICAL_PATHS_SDC CRITICAL_PATHS_SPEF CRITICAL_PATHS_LIBS CRITICAL_PATHS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CRITICAL_PATHS_ODB) $::env(CRITICAL_PATHS_SDC) $::env(CRITICAL_PATHS_SPEF) \
    {*}$::env(CRITICAL_PATHS_LIBS)] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
set corner $::env(CRITICAL_PATHS_CORNER)

suppress_message STA 1212
foreach lib $::env(CRITICAL_PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(CRITICAL_PATHS_ODB)
read_spef $::env(CRITICAL_PATHS_SPEF)

# func constraints as signoff reads them
set ::MODE func
set ::clock_tree_built 1
source $::env(CRITICAL_PATHS_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated in [file tail $::env(CRITICAL_PATHS_SDC)]"
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "critical paths: [file tail $::env(CRITICAL_PATHS_ODB)] at $corner in func,\
  [file tail $::env(CRITICAL_PATHS_SDC)] and [file tail $::env(CRITICAL_PATHS_SPEF)]"

proc cells {pattern} {
  set found [get_cells -quiet -regexp $pattern]
  if {[llength $found] == 0} {
    fail "no instance matches $pattern"
  }
  return $found
}

proc ports {pattern} {
  set found [get_ports -quiet $pattern]
  if {[llength $found] == 0} {
    fail "no port matches $pattern"
  }
  return $found
}

# path groups
set banks [cells {u_checkpoint\.g_bank\[[0-7]\]\.u_bank\.u_ram}]
set restore [cells {u_checkpoint\.rn_restore_map\[[0-9]+\].*}]
set robs [cells {(u_age_select\.candidate_rob|u_recovery\.recovery_rob)\[[0-9]+\].*}]
set recovery [cells {u_recovery\..*}]
set selects [cells {u_recovery\.recovery_select\[[0-9]+\].*}]
set rows [cells {u_dep_matrix\.g_column\[[0-9]+\]\.column\[[0-9]+\].*}]
set queues [cells {u_queue_ports\..*}]
set kill_vector [cells {u_dep_matrix\.kill_vector\[[0-9]+\].*}]

set groups [list \
  snapshot_read [list -from $banks -to $restore] \
  snapshot_pins [list -from $restore -to [ports rn_restore_map*]] \
  compare_select [list -from $robs -to $recovery] \
  kill_queues [list -from [concat $selects $rows] -to $queues] \
  kill_matrix [list -from [concat $selects $rows] -to $kill_vector] \
]

# worst paths to the endpoints of each group, and the cells they pass
set ps [expr {[sta::unit_scale time] / 1e-12}]
set endpoints 100
set all_cells {}
set all_slvt 0
foreach {group arguments} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count $endpoints -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path for $group"
  }
  set on_path {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set on_path [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set slvt 0
  foreach name [dict keys $on_path] {
    set master [get_property [get_cells $name] ref_name]
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
    if {![dict exists $all_cells $name]} {
      dict set all_cells $name 1
      if {[string match *_ASAP7_75t_SL $master]} {
        incr all_slvt
      }
    }
  }

  set worst [lindex $paths 0]
  set slack [expr {[get_property $worst slack] * $ps}]
  puts [format "critical paths: %-15s %-3s %8.1f ps %4d endpoints %5d cells %5.1f%% slvt  %s -> %s" \
    $group $corner $slack [llength $paths] [dict size $on_path] [expr {100.0 * $slvt / [dict size $on_path]}] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
puts [format "critical paths: all             %-3s %5d cells %5.1f%% slvt" $corner [dict size $all_cells] \
  [expr {100.0 * $all_slvt / [dict size $all_cells]}]]

# the ten queue ports
for {set queue 0} {$queue < 10} {incr queue} {
  set paths [find_timing_paths -from [concat $selects $rows] -to [cells "u_queue_ports\\.g_queue\\\[$queue\\\]\\..*"] \
    -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no kill path to queue $queue"
  }
  set worst [lindex $paths 0]
  puts [format "critical paths: kill_queue_%-3d %-3s %8.1f ps  -> %s" $queue $corner \
    [expr {[get_property $worst slack] * $ps}] [get_full_name [get_property $worst endpoint]]]
}
puts "critical paths: done"

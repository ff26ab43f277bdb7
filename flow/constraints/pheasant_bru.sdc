if {![info exists MODE]} {
  if {[info exists ::env(MODE)]} {
    set MODE $::env(MODE)
  } else {
    set MODE func
  }
}
if {$MODE ni {func shift merged}} {
  error "MODE must be func, shift or merged, not $MODE"
}

# clocks
if {$MODE eq "shift"} {
  set core_period 10000
} else {
  set core_period 1250
}
set reg_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The checkpoint macro has a typical view only, so its delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# test controls
# The merged view of the implementation flow leaves both free, so that shift paths get hold repair and gated registers stay timed.
if {$MODE eq "func"} {
  # Functional mode runs with the scan path deselected.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode lets every clock gate follow its enable.
  set_case_analysis 0 [get_ports test_mode]
}
if {$MODE eq "shift"} {
  # Shift mode selects the scan path of every flip-flop.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode forces every clock gate open.
  set_case_analysis 1 [get_ports test_mode]
}

# port drive and load
# The hand-off timing views are written with PORT_DRIVER none, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists PORT_DRIVER]} {
  set PORT_DRIVER BUFx2_ASAP7_75t_R
}
if {$PORT_DRIVER ne "none"} {
  set_driving_cell -lib_cell $PORT_DRIVER -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# reports
set report_inputs [get_ports {rpt_valid* rpt_tag* rpt_rob* rpt_mispredict* rpt_target*}]
set_input_delay {*}$core_outside -max 680 $report_inputs
set_input_delay {*}$core_outside -min 0 $report_inputs

# kill and clear
set queue_outputs [get_ports {kc_kill_valid* kc_kill_mask* kc_clear_valid* kc_clear_mask*}]
set_output_delay {*}$core_outside -max 625 $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# rename
set rename_inputs [get_ports {rn_tag_req rn_snap_map* rn_snap_flptr*}]
set_input_delay {*}$core_outside -max 440 $rename_inputs
set_input_delay {*}$core_outside -min 0 $rename_inputs

set rename_outputs [get_ports {rn_grant_valid rn_grant_tag* rn_clear_valid rn_clear_mask* rn_restore_valid rn_restore_tag* rn_restore_map* rn_restore_flptr* rn_restore_target*}]
set_output_delay {*}$core_outside -max 440 $rename_outputs
set_output_delay {*}$core_outside -min 0 $rename_outputs

# register port
set csr_budget [expr {0.45 * $reg_period}]
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$reg_outside -max $csr_budget $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs

set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$reg_outside -max $csr_budget $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# scan chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# scan_en and test_mode
# Both are timed against core_clk, so that their paths to reg_clk registers
# come under the crossing bound below.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_scan_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

if {$MODE eq "merged"} {
  # Both switch only between shift and capture, with the 10 ns shift clock, so their paths get eight core cycles.
  set_multicycle_path -setup 8 -from $test_inputs
  # Hold stays at the launch edge of those eight cycles.
  set_multicycle_path -hold 7 -from $test_inputs
}

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Both reset pins are asynchronous and enter through a two-flop synchronizer, so only the wire to the first stage is bounded.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n reg_rst_n}]
# The first synchronizer stage absorbs any hold miss on the reset pins.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# clock crossings
# The clocks are asynchronous and every crossing passes a synchronizer or held data, so its delay is bounded to one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same bound in the other direction, for the request and write data.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, because the synchronizers take the metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

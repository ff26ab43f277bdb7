# passes of the detailed router
# The stock schedule rips up every net again in its second and third passes.
# Here the second pass rips up only the nets at a violation, in windows of
# 5 x 5 gcells, and the later passes follow the stock schedule's passes at
# the violations, with nets free to leave their guides.
set shape 8
set marker 32
# size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide
# ripup: 0 nets at a violation, 1 every net, 2 nets near a violation
set steps [list \
  [list 7 0 3 $shape 0 $shape 0.95 1 1] \
  [list 5 -5 3 $shape $shape $shape 0.95 0 1] \
  [list 7 -3 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -1 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
  [list 7 -5 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
  [list 7 0 8 $shape $marker [expr {10 * $shape}] 0.95 2 0] \
  [list 7 -2 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
  [list 7 -4 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -3 8 $shape $marker [expr {10 * $shape}] 0.95 2 0] \
  [list 7 -1 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0] \
  [list 7 -5 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {10 * $shape}] 0.95 0 0] \
]

# A caller that has run its own first pass starts later in the list.
set index 0
if {[info exists ::route_steps_from]} {
  set steps [lrange $steps $::route_steps_from end]
  set index $::route_steps_from
}
foreach step $steps {
  set start [clock seconds]
  drt::step_dr {*}$step
  set violations [drt::detailed_route_num_drvs]
  puts "route step $index: $violations violations after [expr {[clock seconds] - $start}] s ($step)"
  incr index
  if {$violations == 0} {
    break
  }
}
drt::step_end
puts "route steps: $index run, [drt::detailed_route_num_drvs] violations"

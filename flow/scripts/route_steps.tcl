# passes of the detailed router
# The stock schedule rips up every net again in its second and third passes,
# over an hour each on the dependency matrix. After the first pass, the
# second rips up only the nets at a violation, in windows of 5 x 5 gcells.
set shape 8
# size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide
# ripup: 0 nets at a violation, 1 every net
set steps [list \
  [list 7 0 3 $shape 0 $shape 0.95 1 1] \
  [list 5 -5 3 $shape $shape $shape 0.95 0 1] \
]

set index 0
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

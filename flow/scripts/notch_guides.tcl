# Global-route guides clear of the notch's edge
# The rows end 1.08 um short of the notch, and the column of global-route
# cells along its west edge is cut by it. A net guided along that column on
# a vertical layer gets the few tracks next to the notch's obstruction, and
# on the empty-folder build of commit 5b6dac6 one net kept two M2 spacing
# violations to it through every pass of the route stage and of four ECO
# attempts. The guides of such a net, unless it has a port, move one column
# west; the nets of the rename ports on the edge keep theirs, since their
# pins lie on it. The notch's south edge is not treated: no violation was
# seen there.
proc notch_box {block} {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved] && [[$box getTechLayer] getName] eq "M2"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "notch guides: no notch obstruction on M2"
}

proc notch_guides {block} {
  lassign [notch_box $block] nx0 ny0 nx1 ny1
  set moved 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    # the column of global-route cells that the notch's west edge cuts, as
    # a vertical guide of this net beside the notch gives it
    set column {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] eq "VERTICAL" && [$box xMin] < $nx0 && [$box xMax] > $nx0 &&
          [$box yMax] > $ny0} {
        set column [list [$box xMin] [$box xMax]]
        break
      }
    }
    if {$column eq ""} {
      continue
    }
    lassign $column cx0 cx1
    set width [expr {$cx1 - $cx0}]
    # Every guide of the net inside the column moves one column west, a
    # guide that reaches into it from the west ends short of it, and one
    # that leaves it eastward starts a column further west, so that the
    # guides still meet.
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 >= $cx0 && $x1 <= $cx1} {
        set x0 [expr {$x0 - $width}]
        set x1 [expr {$x1 - $width}]
      } elseif {$x0 < $cx0 && $x1 == $cx1} {
        set x1 $cx0
      } elseif {$x0 == $cx0 && $x1 > $cx1} {
        set x0 [expr {$x0 - $width}]
      } else {
        continue
      }
      set new_box [odb::Rect]
      $new_box init $x0 $y0 $x1 $y1
      set new [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $new_box [$guide isCongested]]
      $new setIsConnectedToTerm [$guide isConnectedToTerm]
      $new setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr moved
    }
    incr nets
  }
  puts "notch guides: $moved guides of $nets nets moved one cell off the notch's west edge"
}

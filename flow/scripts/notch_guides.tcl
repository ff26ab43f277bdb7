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
#
# The route stage of commit 27b1a48, with the guides moved, still ended with
# one M2 spacing violation 13 nm from the notch, on the rename port net
# rn_restore_target[8]: an M2 wire that ended in a via up to the last M3
# track before the notch (27 nm from its edge), whose M2 end reached to
# 100.103 um against the obstruction at 100.116 um. A track that close
# leaves no room for the M2 end of a via on it, so notch_keep_out blocks
# that M3 track along the notch's west edge, for every net. The next track,
# 63 nm from the edge, keeps 18 nm of M3 spacing to the new obstruction and
# 49 nm of M2 to the notch's.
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

# An M3 obstruction over the last M3 track west of the notch, along the
# notch's west edge. Called once, before the route stage's router; the ECO
# rounds read it with the routed database.
proc notch_keep_out {block} {
  lassign [notch_box $block] nx0 ny0 nx1 ny1
  set layer [[ord::get_db_tech] findLayer M3]
  set grid [$block findTrackGrid $layer]
  if {[$grid getNumGridPatternsX] != 1} {
    error "notch keep-out: M3 has [$grid getNumGridPatternsX] track patterns, one expected"
  }
  lassign [$grid getGridPatternX 0] origin count pitch
  set track [expr {$origin + (($nx0 - 1 - $origin) / $pitch) * $pitch}]
  set x0 [expr {$track - [$layer getWidth] / 2}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {![$obstruction isSystemReserved] && [$box getTechLayer] eq $layer &&
        [$box xMin] == $x0 && [$box xMax] == $nx0} {
      puts "notch keep-out: already in place"
      return
    }
  }
  odb::dbObstruction_create $block $layer $x0 $ny0 $nx0 $ny1
  set dbu [$block getDbUnitsPerMicron]
  puts [format "notch keep-out: M3 track at %.3f um blocked from %.3f to %.3f um, %.3f to %.3f um high" \
    [expr {double($track) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($nx0) / $dbu}] \
    [expr {double($ny0) / $dbu}] [expr {double($ny1) / $dbu}]]
}

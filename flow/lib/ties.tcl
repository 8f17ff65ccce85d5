# SHARED TIE CELLS
# repair_tie_fanout gives every constant input a tie cell of its own. The kit's scan flops all have RESET_B, so
# each flop without a reset takes one: in release 1.0, 3,967 ties a partition, 16,162 in the design, about 6%
# of a partition's cell area at 7.26 um2 each. Once global placement has put the loads in place, share_ties
# gives each tie up to the kit's fanout limit of loads that lie near each other, keeps one tie per group at
# the loads' centroid and removes the others. A group never spans a macro: where its loads' bounding box
# enters a macro's, it is split again, down to a single load.

# Bounding box {x1 y1 x2 y2} of a list of {iterm x y} points
proc tie_points_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc tie_box_meets_macro {box macro_boxes} {
  lassign $box x1 y1 x2 y2
  foreach macro $macro_boxes {
    lassign $macro mx1 my1 mx2 my2
    if {$x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1} {
      return 1
    }
  }
  return 0
}

# Splits points into groups of at most max_loads whose boxes meet no macro. A cut along the box's longer side
# leaves a multiple of max_loads on one side, so that all groups but one of each branch are full.
proc tie_groups {points max_loads macro_boxes max_span} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set box [tie_points_box $points]
  lassign $box x1 y1 x2 y2
  if {$count == 1 || ($count <= $max_loads && ![tie_box_meets_macro $box $macro_boxes] &&
                      $x2 - $x1 + $y2 - $y1 <= $max_span)} {
    return [list $points]
  }
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set full_groups [expr {($count + $max_loads - 1) / $max_loads}]
  if {$full_groups > 1} {
    set cut [expr {($full_groups / 2) * $max_loads}]
  } else {
    # At most max_loads but across a macro or too wide: cut at the widest gap along the longer side, which
    # parts two clusters where halving would split one
    set cut 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_loads $macro_boxes $max_span] \
                 [tie_groups [lrange $sorted $cut end] $max_loads $macro_boxes $max_span]]
}

# The single output net of a tie, if it drives instance pins alone (a tie on a port is left as it is)
proc tie_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
      }
      return $net
    }
  }
  return ""
}

# A load's place: its pin's centre, which for a macro's pin lies on the macro's edge
proc tie_load_point {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  return [[$iterm getInst] getLocation]
}

# Shares the ties of each master among up to max_loads loads. A group's box may not enter a macro's box shrunk
# by inset_um on each side: a macro's own pins lie within that inset of its edge, so a group along one edge
# passes, and a group with loads on two sides of a macro does not. A group whose box is wider and taller than
# max_span_um together (half its perimeter) is split too, so that no tie net runs far.
# Ties in a placement region only share with ties of the same region.
proc share_ties {tie_masters max_loads inset_um max_span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {round($inset_um * $dbu)}]
  set max_span [expr {round($max_span_um * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                             [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
  }

  # Loads by master and region
  set loads [dict create]
  set ties_before 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_masters} continue
    incr ties_before
    set net [tie_output_net $inst]
    if {$net eq ""} continue
    set region [$inst getRegion]
    set key [list $master [expr {$region eq "NULL" ? "" : [$region getName]}]]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [tie_load_point $iterm] x y
      dict lappend loads $key [list $iterm $x $y $inst]
    }
  }

  set removed 0
  set created 0
  set keepers [dict create]
  dict for {key points} $loads {
    lassign $key master region_name
    foreach group [tie_groups $points $max_loads $macro_boxes $max_span] {
      # One of the group's own ties drives it, the first that drives no other group yet; where a tie had
      # several loads and all its group's ties are taken, a new tie of the same master and region
      set keeper ""
      foreach point $group {
        set tie [lindex $point 3]
        if {![dict exists $keepers $tie]} {
          set keeper $tie
          break
        }
      }
      if {$keeper eq ""} {
        incr created
        set keeper [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_shared_$created]
        set net [odb::dbNet_create $block tie_shared_net_$created]
        $net setSigType SIGNAL
        foreach iterm [$keeper getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        if {$region_name ne ""} {
          [$block findRegion $region_name] addInst $keeper
        }
      }
      dict set keepers $keeper 1
      set keeper_net [tie_output_net $keeper]
      set x_sum 0
      set y_sum 0
      foreach point $group {
        lassign $point iterm x y tie
        incr x_sum $x
        incr y_sum $y
        if {[$iterm getNet] ne $keeper_net} {
          $iterm disconnect
          $iterm connect $keeper_net
        }
      }
      set count [llength $group]
      $keeper setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
      $keeper setPlacementStatus PLACED
    }
  }

  # A tie left with no load goes, and its net with it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} continue
    set net [tie_output_net $inst]
    if {$net eq ""} continue
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  # The fanout of every tie as the nets now stand
  set ties_after 0
  set largest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} continue
    incr ties_after
    set net [tie_output_net $inst]
    if {$net ne ""} {
      set largest [expr {max($largest, [llength [$net getITerms]] - 1)}]
    }
  }
  if {$largest > $max_loads} {
    error "CHECK ties FAIL: a shared tie drives $largest loads, over the limit of $max_loads"
  }
  stage_metric tie_cells_before_sharing $ties_before
  stage_metric tie_cells $ties_after
  stage_metric tie_cells_created $created
  stage_metric tie_largest_fanout $largest
  puts "CHECK ties pass: $ties_before tie cells shared down to $ties_after, none driving more than $max_loads loads"
}

# The kit's ties, with its Liberty fanout limit of 8. The inset of 2 um keeps a group along a macro's pin edge
# whole, as its pins lie on that edge. A span of 150 um gave 554 ties on release 1.0's placed partition
# (3,967 before) and 49 on its placed top (294 before); 100 um gave 613, 200 um 546.
proc share_kit_ties {} {
  share_ties {sg13g2_tielo sg13g2_tiehi} 8 2.0 150
}

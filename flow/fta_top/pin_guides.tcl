# PIN GUIDES FOR THE RESIZER
# On a routed database the ECO's repair_timing walks each net's global route, read back from its guides, from the
# driver's grid cell, and counts the loads it reaches by the grid cell of each pin's centre. The global router
# gives a pin the grid cell of its access point, which can be the next cell. In run top-skew-1 the top ECO's
# third round stopped there (RSZ-0074, "found route to 3 pins, expected 4" on net1407): the centre of
# fanout1407/A lies at y 2081.10 um, 0.30 um above the cell of its Metal1 guide, and a retry that left the net
# dont-touch stopped the same way. So before the routes are read, each such pin gets guides in its own cell: a
# Metal1 guide to the pin, and a Metal2 guide across its cell and the next cell's Metal1 pin guide, in the form of
# the router's own guides. The router's guides only mark where its detailed routing may go: the wires stay.

# The grid cell [x1 y1 x2 y2] that holds a point
proc pin_guide_cell {xs ys x y} {
  set i [expr {max(0, [lsearch -sorted -integer -bisect $xs $x])}]
  set j [expr {max(0, [lsearch -sorted -integer -bisect $ys $y])}]
  return [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
}

proc pin_guide_overlaps {box cell} {
  lassign $cell x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Returns the number of pins given guides; pins with no pin guide in a next cell are counted in ::pin_guides_left
proc patch_pin_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lappend xs [[$block getDieArea] xMax]
  lappend ys [[$block getDieArea] yMax]
  set patched 0
  set ::pin_guides_left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getTermCount] < 2} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      set cell [pin_guide_cell $xs $ys $x $y]
      set covered 0
      foreach guide $guides {
        if {[pin_guide_overlaps [$guide getBox] $cell]} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      # A Metal1 pin guide of the net in a cell that shares an edge with the pin's cell
      lassign $cell x1 y1 x2 y2
      set next ""
      foreach guide $guides {
        if {[$guide getLayer] ne $metal1} continue
        set box [$guide getBox]
        set beside [expr {([$box xMin] == $x1 && [$box xMax] == $x2 && ([$box yMax] == $y1 || [$box yMin] == $y2))
                          || ([$box yMin] == $y1 && [$box yMax] == $y2 && ([$box xMax] == $x1 || [$box xMin] == $x2))}]
        if {$beside} {
          set next $box
          break
        }
      }
      if {$next eq ""} {
        incr ::pin_guides_left
        puts "PIN GUIDE left: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]: no pin guide in a next cell"
        continue
      }
      set pin_cell [odb::new_Rect $x1 $y1 $x2 $y2]
      set span [odb::new_Rect [expr {min($x1, [$next xMin])}] [expr {min($y1, [$next yMin])}] \
                  [expr {max($x2, [$next xMax])}] [expr {max($y2, [$next yMax])}]]
      set pin_guide [odb::dbGuide_create $net $metal1 $metal2 $pin_cell 0]
      $pin_guide setIsConnectedToTerm 1
      odb::dbGuide_create $net $metal2 $metal2 $span 0
      incr patched
      puts "PIN GUIDE [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]: guides in its cell\
            ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}]) um"
    }
  }
  return $patched
}

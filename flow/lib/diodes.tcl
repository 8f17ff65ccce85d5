# ANTENNA DIODES AT HARDENED BLOCKS
# A hardened block's view carries no antenna figure for the wire and gates inside it, and an SRAM's own wire
# takes up to 41% of the limit. The strict antenna check counts a driver or diode only from the metal that joins
# it, so a gate near a block is protected only by a diode beside it. Every input of a hardened block (an SRAM or
# a partition) driven by logic gets a diode beside its pin, and every gate that a block drives gets one beside
# the gate. Pins held by tie cells, whose nets are a few microns long, get none.
#
# A repair after this splits nets with new buffers, and a new route moves the faults to those nets. So the proc
# adds only the diodes that are missing, and a stage runs it again after each repair that changes the netlist,
# before its legalisation and the routes of the touched nets.

# A diode within this reach of a gate that a block drives counts as beside it, at both levels
set ::gate_diode_reach_um 10.0

# The rows' free stretches: each row less the hard placement blockages that cover it
proc free_rows {block} {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach area $blockages {
      lassign $area x1 y1 x2 y2
      if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
      set cut {}
      foreach stretch $stretches {
        lassign $stretch from to
        if {$x1 > $from} {
          lappend cut [list $from [expr {min($to, $x1)}]]
        }
        if {$x2 < $to} {
          lappend cut [list [expr {max($from, $x2)}] $to]
        }
      }
      set stretches [lmap stretch $cut {expr {[lindex $stretch 1] > [lindex $stretch 0] ? $stretch : [continue]}}]
    }
    foreach stretch $stretches {
      lappend rows [list [lindex $stretch 0] [$box yMin] [lindex $stretch 1] [$box yMax]]
    }
  }
  return $rows
}

# The nearest point of a free row within reach of x y, or nothing
proc free_point_near {rows x y reach margin} {
  set best ""
  set best_distance $reach
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x2 - $x1 < $margin} continue
    set px [expr {min(max($x, $x1), $x2 - $margin)}]
    set distance [expr {hypot($px - $x, ($y1 + $y2) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $y1]
      set best_distance $distance
    }
  }
  return $best
}

# A new diode on net at x y, under a name that no instance has yet
proc add_diode {block master net x y prefix} {
  set number [incr ::diode_serial($prefix)]
  while {[$block findInst ${prefix}_$number] ne "NULL"} {
    set number [incr ::diode_serial($prefix)]
  }
  set diode [odb::dbInst_create $block $master ${prefix}_$number]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc net_is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# True when a diode on net stands within reach (database units) of x y
proc diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    lassign [$inst getLocation] dx dy
    if {hypot($dx - $x, $dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Adds the diodes that are missing beside the blocks' inputs and beside the gates that the blocks drive.
#   master_name  the kit's diode cell
#   pin_reach    um from a block's input pin to the free row where its diode goes, and within which a diode
#                already there counts
#   gate_reach   um from a driven gate within which a diode already there counts
#   prefix       names of the new diodes, prefix_in_N and prefix_gate_N
#   rowless      masters whose input pins may lack a free row within reach (counted, left without a diode);
#                for any other block such a pin stops the stage
# Returns a dict: inputs, gates (diodes added), rowless (pins without a row), blocks (blocks seen).
proc place_block_diodes {master_name pin_reach gate_reach prefix {rowless {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no $master_name in the libraries"
  }
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach_dbu [expr {$pin_reach * $dbu}]
  set gate_reach_dbu [expr {$gate_reach * $dbu}]
  set rows [free_rows $block]
  set result [dict create inputs 0 gates 0 rowless {} blocks 0]
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {![$inst_master isBlock]} continue
    dict incr result blocks
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        if {[net_is_tied $net]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "[$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        if {[diode_near $net $x $y $pin_reach_dbu]} continue
        set point [free_point_near $rows $x $y $pin_reach_dbu [$master getWidth]]
        if {$point eq ""} {
          set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
          if {[$inst_master getName] ni $rowless} {
            error "no free row within $pin_reach um of $pin_name"
          }
          dict lappend result rowless $pin_name
          continue
        }
        add_diode $block $master $net {*}$point ${prefix}_in
        dict incr result inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set gate [$sink getInst]
          if {[[$gate getMaster] isBlock] || [is_diode $gate]} continue
          lassign [$gate getLocation] x y
          if {[diode_near $net $x $y $gate_reach_dbu]} continue
          add_diode $block $master $net $x $y ${prefix}_gate
          dict incr result gates
        }
      }
    }
  }
  if {[dict get $result blocks] == 0} {
    error "no hardened block found for diodes"
  }
  return $result
}

# The same, with each count kept as a stage metric named for when it ran
proc place_block_diodes_counted {when master_name pin_reach gate_reach prefix {rowless {}}} {
  set result [place_block_diodes $master_name $pin_reach $gate_reach $prefix $rowless]
  stage_metric antenna_cells_block_inputs_$when [dict get $result inputs]
  stage_metric antenna_cells_block_driven_gates_$when [dict get $result gates]
  stage_metric antenna_block_pins_without_row_$when [llength [dict get $result rowless]]
  return $result
}

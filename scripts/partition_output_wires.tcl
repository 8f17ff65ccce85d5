# ODB: a routed top; SPEF_PREFIX: its parasitics, PREFIX.CORNER.spef for each corner. For each output pin of
# each partition: its slew at the slow corner, its nearest load and how far that is, and how far the nearest
# row that takes cells is (rows less placement blockages). The figures behind the partition output limit of
# flow/fta_top/repair_limits.tcl.
foreach library {kit stage checks report} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
foreach name {ODB SPEF_PREFIX} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
top_read_timing
read_db $::env(ODB)
kit_set_rc
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner $::env(SPEF_PREFIX).$corner.spef
}
top_read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE ROW SPANS
# Each row less the blockages that cover its whole height, as x intervals
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] > [$box yMin] || [$cut yMax] < [$box yMax]} continue
    set kept {}
    foreach interval $intervals {
      lassign $interval low high
      if {[$cut xMax] <= $low || [$cut xMin] >= $high} {
        lappend kept $interval
        continue
      }
      if {[$cut xMin] > $low} {
        lappend kept [list $low [$cut xMin]]
      }
      if {[$cut xMax] < $high} {
        lappend kept [list [$cut xMax] $high]
      }
    }
    set intervals $kept
  }
  foreach interval $intervals {
    lappend spans [list {*}$interval [$box yMin] [$box yMax]]
  }
}
if {[llength $spans] == 0} {
  error "no free row spans in $::env(ODB)"
}

proc distance_to_span {x y span} {
  lassign $span low high bottom top
  set dx [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
  set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
  return [expr {$dx + $dy}]
}

# PARTITION OUTPUTS
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set nearest_load ""
    set load_distance ""
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$load_distance eq "" || $distance < $load_distance} {
        set load_distance $distance
        set nearest_load "[[$load getInst] getName] ([[[$load getInst] getMaster] getName])"
      }
    }
    if {$load_distance eq ""} continue
    set site_distance [tcl::mathfunc::min {*}[lmap span $spans {distance_to_span $x $y $span}]]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin_name] slew_max]
    puts [format "OUTPUT_WIRE %s at %.1f %.1f: slew %.3f ns, nearest load %s at %.0f um, nearest free row at %.0f um" \
            $pin_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $slew $nearest_load \
            [expr {double($load_distance) / $dbu}] [expr {double($site_distance) / $dbu}]]
    incr count
  }
}
if {$count == 0} {
  error "no partition output pin with a load in $::env(ODB)"
}
puts "OUTPUT_WIRE $count partition output pins"

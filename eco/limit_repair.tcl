# SLEW AND CAPACITANCE LIMITS IN THE ECO
# The frozen partition's last stage (7_3_limits) left its worst net at 297.8 fF against a 300 fF limit at slow.
# The updated kit's slow corner reads wires at 1.12 times the capacitance, and sign-off of make-signoff-8's
# partition ECO found three pins over: place7237/X 329.9 fF, place7246/X 322.0 fF and
# g_bank[3].u_bank.sram_wdata[3]$_SDFF_PP0_/Q 311.3 fF. repair_design counted the three in both rounds
# (RSZ-0036) and left them. Here each driver of a pin over its Liberty limit takes the next stronger cell of its
# family, as the frozen build's limits stage does; the ECO then legalises, routes and extracts it as any change.

# Pins over their slew or capacitance limit at any corner, and the cells that drive their nets
proc eco_limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set printed [sta::redirect_string_end]
  set drivers [dict create]
  set pins {}
  foreach line [split $printed \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO LIMITS FAIL: report_check_types names $name, which is no pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      error "ECO LIMITS FAIL: the pin $name over its limit is on no net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "ECO LIMITS FAIL: the net [$net getName] over its limit has no driving cell"
    }
    lappend pins $name
    dict set drivers [$driver getName] $driver
  }
  if {[llength $pins] == 0 && [regexp {VIOLATED} $printed]} {
    error "ECO LIMITS FAIL: report_check_types printed a violation that was not parsed"
  }
  return [list [lsort -unique $pins] [dict values $drivers]]
}

# The next stronger allowed cell of a master's family (sg13g2_buf_1 to sg13g2_buf_2), or "" where there is none
proc eco_stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
    error "ECO LIMITS FAIL: $name has no drive strength in its name"
  }
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive} continue
    set candidate [[ord::get_db] findMaster ${family}_$stronger]
    if {$candidate ne "NULL" && [lsearch -exact $::eco_dont_use ${family}_$stronger] < 0} {
      return $candidate
    }
  }
  return ""
}

# SPLITTING A NET THAT THE STRONGEST CELL CANNOT DRIVE
# Run gated-build-1's third pass stopped here on two long-wire buffers of the top (wire2649 and wire2603),
# already sg13g2_buf_16 after one sizing and still over their limit under the updated kit's wire. Such a net
# is split: the loads farther from the driver than the median move to a new buffer of the driver's master,
# placed on the way from the driver to their centroid, so that each of the two drives about half the wire.

# True if a point (database units) lies inside a macro or hardened block, with a halo around it
proc eco_point_in_macro {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# The new buffer's place: the first point outside every macro on the segment from the driver (dx dy) to the
# centroid (cx cy), trying the middle first, then points nearer either end
proc eco_split_location {dx dy cx cy} {
  set halo [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set x [expr {round($dx + $fraction * ($cx - $dx))}]
    set y [expr {round($dy + $fraction * ($cy - $dy))}]
    if {![eco_point_in_macro $x $y $halo]} {
      return [list $x $y]
    }
  }
  error "ECO LIMITS FAIL: no place outside the macros between ($dx, $dy) and ($cx, $cy) for a split buffer"
}

proc eco_split_net {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  lassign [$output getAvgXY] ok dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  if {[llength $loads] == 0} {
    error "ECO LIMITS FAIL: [$net getName] over its limit has no load pin to move"
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far])}]
  lassign [eco_split_location $dx $dy $cx $cy] x y
  set name eco_split_[incr ::eco_split_count]
  insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] \
    -load_pins [lmap load $far {lindex $load 1}] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  puts "ECO LIMITS split: [$net getName] of [$inst getName], [llength $far] of [llength $loads] loads to $name at\
        ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um"
}
set ::eco_split_count 0

# Resizes the drivers of the pins over a limit, or splits the nets of those already at their strongest, twice
# at most, on the parasitics that the session holds. The caller legalises. Returns the pins still over.
proc eco_repair_limits {} {
  set round 0
  lassign [eco_limit_drivers] pins drivers
  stage_metric limit_pins_found [llength $pins]
  while {[llength $drivers] > 0 && $round < 2} {
    incr round
    foreach inst $drivers {
      set master [eco_stronger_master [$inst getMaster]]
      if {$master eq ""} {
        eco_split_net $inst
        continue
      }
      puts "ECO LIMITS round $round: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
    lassign [eco_limit_drivers] pins drivers
  }
  stage_metric limit_resize_rounds $round
  stage_metric limit_pins_left [llength $pins]
  return $pins
}

# A measured database with a pin over its limit stops the ECO before its views and sign-off
proc eco_require_limits {when} {
  lassign [eco_limit_drivers] pins drivers
  stage_metric limit_pins_$when [llength $pins]
  if {[llength $pins] > 0} {
    error "ECO LIMITS FAIL: [llength $pins] pins over their slew or capacitance limit ($when): [lrange $pins 0 9]"
  }
  puts "ECO LIMITS pass ($when): no pin over its slew or capacitance limit"
}

# SLEW AND CAPACITANCE LIMITS IN THE ECO
# The frozen partition's last stage (7_3_limits) left its worst net at 297.8 fF against a 300 fF limit at slow.
# The updated kit's slow corner reads wires at 1.12 times the capacitance, and sign-off of make-signoff-8's
# partition ECO found three pins over: place7237/X 329.9 fF, place7246/X 322.0 fF and
# g_bank[3].u_bank.sram_wdata[3]$_SDFF_PP0_/Q 311.3 fF. repair_design counted the three in both rounds
# (RSZ-0036) and left them. Here each driver of a pin over its Liberty limit takes the next stronger cell of its
# family, as the frozen build's limits stage does; the ECO then legalises, routes and extracts it as any change.

# Pins over their slew or capacitance limit at any corner, and the cells that drive their nets; the nets over
# their limit by driver are left in ::eco_limit_nets
proc eco_limit_drivers {} {
  set ::eco_limit_nets [dict create]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set printed [sta::redirect_string_end]
  set drivers [dict create]
  set pins {}
  foreach line [split $printed \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [sta::find_pin $name]
    if {$bterm ne "NULL"} {
      # A port over its limit: its net's driver is repaired
      set net [$bterm getNet]
    } elseif {$pin ne "NULL" && $pin ne "" && [sta::sta_to_db_pin $pin] ne "NULL"} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      error "ECO LIMITS FAIL: report_check_types names $name, which is no pin or port"
    }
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
      if {[llength [$net getBTerms]] == 0} {
        error "ECO LIMITS FAIL: the net [$net getName] over its limit has no driving cell or port"
      }
      # An input port's net: no cell to size or split here; the pin stays counted
      puts "LIMITS left: $name on [$net getName], which an input port drives"
      lappend pins $name
      continue
    }
    lappend pins $name
    dict set drivers [$driver getName] $driver
    dict set ::eco_limit_nets [$driver getName] [$net getName] $net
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
# is split: the loads farther from the driver than half the farthest load move to a new buffer, placed on the
# way from the driver to their centroid, so that each of the two drives part of the wire. Where all loads lie
# far, the new buffer is a repeater for all of them. The top's own repair splits the nets that a partition's
# output pin drives over its limit the same way (flow/fta_top/repair.tcl): a partition pin cannot be resized.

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

# The new buffer's place: the point outside every macro on the driver's half of the segment from the driver
# (dx dy) to the centroid (cx cy) nearest its middle, so that a weak driver whose wire crosses a partition gets its
# buffer in the channel at its own end; "" where the driver's half lies wholly on macros. A buffer at the loads'
# end would leave the driver its whole wire: in run top-skew-1 the band's sg13g2_buf_16 wire2606, driving u_port3's
# tg_remain[6] across u_port2, was split so, its new buffer legalised 500 um along the channel, and the rerouted
# nets left 16 router markers and 6 TopMetal1 shorts over u_port2.
proc eco_split_location {dx dy cx cy} {
  set halo [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set step 0} {$step <= 24} {incr step} {
    set fraction [expr {0.5 - 0.02 * $step}]
    set x [expr {round($dx + $fraction * ($cx - $dx))}]
    set y [expr {round($dy + $fraction * ($cy - $dy))}]
    if {![eco_point_in_macro $x $y $halo]} {
      return [list $x $y]
    }
  }
  return ""
}

# The split buffer's cell: the driver's own where it is a buffer, else sg13g2_buf_8 (a partition's pin, or a
# logic cell at its strongest)
proc eco_split_master {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_buf_[0-9]+$} $name] ? $name : "sg13g2_buf_8"}]
}

# Splits one net with a new buffer of the given master; returns the buffer's name, or "" where it cannot
proc eco_split_net {net master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    error "ECO LIMITS FAIL: [$net getName] over its limit has no driving pin"
  }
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
  set farthest [lindex [lsort -real -index 0 $loads] end 0]
  set far [lmap load $loads {expr {[lindex $load 0] > $farthest / 2.0 ? $load : [continue]}}]
  set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 3}]] / double([llength $far])}]
  set place [eco_split_location $dx $dy $cx $cy]
  if {$place eq ""} {
    puts "LIMITS left: [$net getName] of [[$output getInst] getName]: its driver's half lies on macros, no place to split"
    return ""
  }
  lassign $place x y
  set name split_buffer_[incr ::eco_split_count]
  insert_buffer -buffer_cell $master_name -net [$net getName] -load_pins [lmap load $far {lindex $load 1}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  # insert_buffer appends a number to the names it is given: the buffer is the new driver of a moved load
  lassign [split [lindex $far 0 1] /] load_inst load_pin
  set moved [[[ord::get_db_block] findInst $load_inst] findITerm $load_pin]
  set name [[[[$moved getNet] getFirstOutput] getInst] getName]
  puts "LIMITS split: [$net getName] of [[$output getInst] getName], [llength $far] of [llength $loads] loads to\
        $name ($master_name) at ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um"
  return $name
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
      set master [expr {[[$inst getMaster] isBlock] ? "" : [eco_stronger_master [$inst getMaster]]}]
      if {$master eq ""} {
        foreach net [dict values [dict get $::eco_limit_nets [$inst getName]]] {
          eco_split_net $net [eco_split_master $inst]
        }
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

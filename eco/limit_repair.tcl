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

# The next stronger allowed cell of a master's family (sg13g2_buf_1 to sg13g2_buf_2), or an error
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
  error "ECO LIMITS FAIL: no allowed cell stronger than $name in its family"
}

# Resizes the drivers of the pins over a limit, twice at most, on the parasitics that the session holds. The
# caller legalises. Returns the pins still over.
proc eco_repair_limits {} {
  set round 0
  lassign [eco_limit_drivers] pins drivers
  stage_metric limit_pins_found [llength $pins]
  while {[llength $drivers] > 0 && $round < 2} {
    incr round
    foreach inst $drivers {
      set master [eco_stronger_master [$inst getMaster]]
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

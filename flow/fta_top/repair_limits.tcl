# STATIC INPUTS
# The SDC holds test_mode at 0, and repair_design leaves a constant net without a buffer tree. Its one net
# runs from the west edge to the partitions' pins on the east side, 0.65 pF of extracted wire, and reached
# 2.24 ns of slew at the slow corner in run make-signoff-5. The case analysis is lifted for the electrical
# repair alone, so that the net is buffered; the timing repairs see it constant again.
proc repair_design_static_inputs {} {
  set static [get_ports test_mode]
  unset_case_analysis $static
  top_repair_design
  set_case_analysis 0 $static
}

# PINS OVER THE FLOW'S LIMITS
# A partition drives each output through its own sg13g2_buf_1, sized for the 10 fF output load of the
# partition's SDC, and the top can neither size that buffer nor place a cell in a plain channel or over a
# partition. The outer partitions' north pins face the inner ones, so their nets reach their first cell in
# a side strip or in the band, about 600 um to 920 um away. In run make-signoff-5, 8 such nets carried 0.16 to
# 0.22 pF of extracted wire and 1.04 to 1.42 ns of slew at slow, with a wire buffer at the nearest legal
# site. The pins of a net driven by a partition's output are therefore held to the kit's own limit, which
# sign-off applies, and are listed; every other pin is held to the flow's limit of setup.tcl. Returns the
# number of pins over their limit at the slow corner, then the number of partition output pins over the
# flow's limit and within the kit's.
proc kit_max_transition {} {
  set handle [open [lindex [kit_liberty slow {}] 0]]
  set limit ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)\s*;} $line -> limit]} break
  }
  close $handle
  if {$limit eq ""} {
    error "the slow Liberty gives no default_max_transition"
  }
  return $limit
}

proc driven_by_partition {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    if {[get_ports -quiet $pin_name] eq ""} {
      error "limit report names $pin_name, which is neither a pin nor a port"
    }
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq $::partition} {
      return 1
    }
  }
  return 0
}

proc limit_misses {} {
  set kit_limit [kit_max_transition]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set report [sta::redirect_string_end]
  set check ""
  set misses 0
  set held 0
  set worst_held 0.0
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> check]} continue
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      error "limit report line not understood: $line"
    }
    if {$check eq ""} {
      error "limit report row before its section: $line"
    }
    if {$check eq "slew" && [driven_by_partition $pin] && $value <= $kit_limit} {
      puts "LIMITS partition output net: $pin slew $value ns, flow limit $limit, kit limit $kit_limit"
      incr held
      set worst_held [expr {max($worst_held, $value)}]
      continue
    }
    puts "LIMITS over: $pin $check $value, limit $limit"
    incr misses
  }
  puts "LIMITS $misses pins over the flow's limits; $held pins of partition output nets over the flow's\
        limit and within the kit's $kit_limit ns (worst $worst_held ns)"
  return [list $misses $held]
}

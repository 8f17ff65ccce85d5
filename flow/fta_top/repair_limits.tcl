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
# partition. The outer partitions' north pins face the inner ones, so the wire from such a pin to the nearest
# row that takes cells is up to 850 um long (u_port0/scan_out[0], to the east strip, run top-limits-3). The
# nets of those pins reach 1.91 ns of slew per mm of wire to their first load (u_port0/rma_tkeep[1], 1.13 ns
# over 593 um, extracted, same run), so the longest such wire gives about 1.6 ns. The pins of a net driven by
# a partition's output are held to that limit, and listed; every other pin is held to the flow's limit of
# setup.tcl. A partition pin that a repair round leaves over 1.6 ns (a detour, or a buffer legalised away
# from the pin) is a miss.
set partition_output_max_transition_ns 1.6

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

# Returns the number of pins over their limit at the slow corner, then the number of partition output pins
# over the flow's limit and within their own
proc limit_misses {} {
  set held_limit $::partition_output_max_transition_ns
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
    if {$check eq "slew" && [driven_by_partition $pin] && $value <= $held_limit} {
      puts "LIMITS partition output net: $pin slew $value ns, flow limit $limit, partition output limit $held_limit"
      incr held
      set worst_held [expr {max($worst_held, $value)}]
      continue
    }
    puts "LIMITS over: $pin $check $value, limit $limit"
    incr misses
  }
  puts "LIMITS $misses pins over the flow's limits; $held pins of partition output nets over the flow's\
        limit and within their own $held_limit ns (worst $worst_held ns)"
  return [list $misses $held]
}

# USEFUL SKEW ON THE ROUTED TOP
# The band is 2,229.60 um wide, and some paths cross it twice. In run gated-build-1's third pass the routed top
# missed setup by 0.119 ns at sign-off on u_evcnt.u_bank1.read_ack to u_cfg_agent.u_serve.data[27]: the counters
# stand at the band's east end beside their SRAMs, the request's data registers at its west end, and the path
# carried 2.1 mm of wire in ten repeaters. Its launch register was also clocked 0.69 ns after its capture
# register at slow (run top-skew-1, on the same build's routed database). This stage repairs setup by sizing
# alone (repair_round), which took that path from -0.511 ns to -0.119 ns.
#
# Here, on the extracted wires and ahead of the sizing, a register that captures a path short of the margin is
# clocked later: one sg13g2_buf_2 at a time
# goes in front of its clock pin, beside it, while the register's own outgoing setup slack at slow and its
# incoming hold slack at every corner keep the margins after the buffer's delay. A register that cannot take
# a buffer is left, and its path stays in the stage's figures.

# Worst slack of the paths from a register's clock pin at slow (setup), or into its data pins at a corner (hold)
proc skew_worst_slack {args} {
  set worst 1e30
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Worst hold slack into a register's inputs at each corner, as a dict
proc skew_hold_slacks {inst} {
  set pins [get_pins -of_objects $inst -filter "direction == input"]
  set slacks [dict create]
  foreach corner [dict keys $::kit_corners] {
    dict set slacks $corner [skew_worst_slack -path_delay min -corner $corner -to $pins]
  }
  return $slacks
}

# True if every corner's hold slack keeps the margin after a delay of the given steps
proc skew_hold_room {slacks steps margin} {
  dict for {corner slack} $slacks {
    if {$slack - [dict get $steps $corner] < $margin} {
      return 0
    }
  }
  return 1
}

# Arrival of the clock at a register's clock pin at a corner, latest or earliest
proc skew_clock_arrival {clock_pin corner kind} {
  set vertex [lindex [$clock_pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $kind]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "SKEW: no clock arrival at $corner on [get_full_name $clock_pin]"
  }
  return $arrival
}

# Returns the number of clock buffers added
proc skew_capture_registers {setup_margin hold_margin max_buffers} {
  set added 0
  set registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    set inst [[$path_end pin] instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    if {![string match sg13g2_*df* [[$inst cell] name]]} continue
    dict set registers [get_full_name $inst] $inst
  }
  dict for {name inst} $registers {
    set clock_pin [$inst find_pin CLK]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set db_pin [[sta::sta_to_db_inst $inst] findITerm CLK]
    for {set buffers 0} {$buffers < $max_buffers} {incr buffers} {
      set slack [skew_worst_slack -path_delay max -corner slow -to $inputs]
      if {$slack >= $setup_margin} break
      set out_before [skew_worst_slack -path_delay max -corner slow -from $clock_pin]
      set slow_before [skew_clock_arrival $clock_pin slow max]
      set hold_before [skew_hold_slacks $inst]
      # A buffer beside one register adds about 0.10 ns at slow: a register without that room is left as it is
      if {$out_before - [dict get $::skew_step_ns slow] < $setup_margin \
            || ![skew_hold_room $hold_before $::skew_step_ns $hold_margin]} {
        puts [format "SKEW %s left at %.3f ns: setup out %.3f ns, hold in %s leave no room" \
                $name $slack $out_before $hold_before]
        break
      }
      set tree_net [$db_pin getNet]
      lassign [$db_pin getAvgXY] found x y
      set buffer_name clkbuf_skew_$::skew_buffer_count
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name clknet_skew_$::skew_buffer_count
      # The slack queries bring the timing up to date before the arrival is read again
      set out_after [skew_worst_slack -path_delay max -corner slow -from $clock_pin]
      set hold_after [skew_hold_slacks $inst]
      set slow_step [expr {[skew_clock_arrival $clock_pin slow max] - $slow_before}]
      if {$out_after < $setup_margin || ![skew_hold_room $hold_after [dict map {corner step} $::skew_step_ns {expr 0.0}] $hold_margin]} {
        # The buffer cost more than the estimate: the register goes back onto its tree net
        set skew_net [$db_pin getNet]
        set buffer [[$skew_net getFirstOutput] getInst]
        $db_pin disconnect
        $db_pin connect $tree_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $skew_net
        puts [format "SKEW %s left at %.3f ns: a buffer (%.3f ns at slow) left setup out %.3f ns, hold in %s" \
                $name $slack $slow_step $out_after $hold_after]
        break
      }
      # insert_buffer appends a number to the name it is given
      set buffer_name [[[[$db_pin getNet] getFirstOutput] getInst] getName]
      incr ::skew_buffer_count
      incr added
      puts [format "SKEW %s: %s in front of its clock pin, %.3f ns later at slow; setup in %.3f ns before, out %.3f to %.3f ns, hold in %s" \
              $name $buffer_name $slow_step $slack $out_before $out_after $hold_after]
    }
  }
  return $added
}
set ::skew_buffer_count 0
# The estimate of one buffer's delay beside its register at each corner, that the register must have room for.
# On the routed top of run top-skew-1 each buffer took the capture 0.09 to 0.10 ns later at slow and cost 0.04 ns
# of hold at fast.
set ::skew_step_ns [dict create slow 0.10 typ 0.06 fast 0.045]

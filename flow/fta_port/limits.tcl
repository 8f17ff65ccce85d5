source flow/fta_port/setup.tcl
source flow/fta_port/route_procs.tcl

# LAST LIMIT MISSES ON THE ROUTED DATABASE (stage 7_3_limits)
# The hold stage repairs slew and capacitance on the detailed route's extraction, then routes the nets
# that it touched again; nothing judged the limits on the wires that came out of that. In run
# make-signoff-4 one register output, g_bank[2].u_bank.dout_valid, carried 309.5 fF against its 300 fF
# limit at slow, and sign-off's electrical check failed on it. Here each driver over a Liberty limit on
# the final extraction takes the next stronger cell of its family; only the resized cells move, only
# their nets and those of cells that the legaliser moved are routed again, and the wires are extracted
# and judged once more. The stage fails if a pin is still over after the rounds allowed.
#
# Setup is judged on the same final extraction. The hold stage repairs setup by sizing on the detailed route's
# wires and then routes the nets that it touched again, which can lose what the sizing won: in run
# make-signoff-12's first pass its repair ended at -0.017 ns, and this stage read -0.101 ns at slow on its extracted
# result, on rst_n's path into u_align.u_section_gate's enable; one round of sizing took it to +0.059 ns (2 cells
# resized, 6 nets routed again). When the slack at slow is under the margin, a round also repairs setup by
# sizing and pin swaps only (a new buffer's net would have no wire), and its cells move and route as the limits'
# drivers do, in the first round. The stage leaves a miss to sign-off and keeps its figure.
#
# Late registers are judged there too. Sign-off holds every register's clock within 0.5 ns of the mean arrival at
# slow (port skew), and the kit update's wires put the latest ones later still: in run make-signoff-12 (pass 2)
# the five registers that the hold stage's sink buffer clkbuf_sink_12 clocks, g_bank[3].u_bank.sram_wdata[44] and
# four beside it, came 0.446 ns after the mean in the frozen build and 0.509 ns in the ECO build, whose clock tree
# is frozen. A register more than late_register_ns after the mean (late arrival, derated, at slow) has the two
# buffers nearest it on its clock path sized to the next stronger cell in the same round. On that pass's final
# database, sizing clkbuf_sink_12 to sg13g2_buf_8 and its driver to sg13g2_buf_16 took those registers' arrival
# from 3.208 to 3.093 ns on sign-off's slow SPEF (a what-if, wires unchanged).
set rounds_allowed 2
set setup_margin_ns 0.03
set late_register_ns 0.40

# Drivers of the nets with a pin over its Liberty slew or capacitance limit at any corner
proc limit_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set printed [sta::redirect_string_end]
  set drivers {}
  set pins 0
  foreach line [split $printed \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    incr pins
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_check_types names $name, which is no pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      error "the pin $name over its limit is on no net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the net [$net getName] over its limit has no driving cell"
    }
    puts "LIMITS $name over its limit; driver [$driver getName] ([[$driver getMaster] getName])"
    dict set drivers [$driver getName] $driver
  }
  if {$pins == 0 && [regexp {VIOLATED} $printed]} {
    error "report_check_types printed a violation that was not parsed"
  }
  return [list $pins [dict values $drivers]]
}

# The next stronger cell of MASTER's family (sg13g2_sdfrbp_1 to sg13g2_sdfrbp_2), or an error
proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
    error "$name has no drive strength in its name"
  }
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive} continue
    set candidate [[ord::get_db] findMaster ${family}_$stronger]
    if {$candidate ne "NULL" && [lsearch -exact $::kit_dont_use ${family}_$stronger] < 0} {
      return $candidate
    }
  }
  error "no stronger cell than $name in its family"
}

# The buffers to size for late registers: up to two nearest each register whose clock arrives more than
# late_register_ns after the mean of all registers (SRAMs left out), those already the largest left out
proc late_clock_buffers {} {
  set arrivals {}
  foreach cell [all_registers -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock pin found for the late registers"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $arrivals {lindex $pair 0}]] / [llength $arrivals]}]
  # get_property gives user units, ns
  set limit [expr {$mean + $::late_register_ns}]
  set buffers [dict create]
  set late 0
  set latest 0.0
  foreach pair $arrivals {
    lassign $pair arrival pin
    set latest [expr {max($latest, $arrival - $mean)}]
    if {$arrival <= $limit} continue
    incr late
    set iterm [sta::sta_to_db_pin $pin]
    for {set level 0} {$level < 2} {incr level} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        dict set buffers [$driver getName] $driver
      }
      set iterm [$driver findITerm A]
    }
  }
  stage_metric late_registers $late
  stage_metric latest_register_after_mean_ns [format %.3f $latest]
  return [dict values $buffers]
}

# Worst setup slack at slow on the loaded wires
proc setup_slow {} {
  return [worst_slack -max -corner slow]
}

# One round: resize the drivers, repair setup by sizing where it is under the margin, legalise with every other
# cell locked, route their nets again
proc limits_round {round drivers} {
  set block [ord::get_db_block]
  remove_fillers
  set before [cell_signatures]
  global_route -start_incremental
  foreach inst $drivers {
    set master [stronger_master [$inst getMaster]]
    puts "LIMITS round $round: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
  if {$round == 1 && [setup_slow] < $::setup_margin_ns} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin $::setup_margin_ns \
      -repair_tns 100 -verbose
  }
  stage_metric setup_wns_slow_repaired_round${round}_ns [format %.3f [setup_slow]]
  # Only the resized cells move: the others are locked around the legaliser
  set resized [dict create]
  foreach inst [cells_changed_since $before] {
    dict set resized [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  set changed 0
  foreach inst [cells_changed_since $before] {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  stage_metric cells_resized_or_moved_round$round $changed
  stage_metric nets_rerouted_round$round [dict size $touched]
  global_route -end_incremental
  set violations [route_detail limits$round]
  set antennas [antenna_nets $::build_dir/reports/$::stage_name.antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $::diode -iterations 3 -ratio_margin 10
    check_placement -verbose
    set violations [route_detail limits${round}_antenna]
    set antennas [antenna_nets $::build_dir/reports/$::stage_name.antenna.rpt]
  }
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  return [list $violations $antennas]
}

stage_begin 7_3_limits
route_load 7_route
route_layers
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner $build_dir/7_route.$corner.spef
}
route_constraints
lassign [limit_drivers] pins drivers
stage_metric limit_pins_before $pins
set late_buffers [late_clock_buffers]
set setup [setup_slow]
stage_metric setup_wns_slow_before_ns [format %.3f $setup]

# The routing stage's own figures stand if no round runs
set previous [open $build_dir/reports/7_route.metrics]
foreach line [split [read $previous] \n] {
  if {[regexp {^(router_violations|antenna_nets) (\S+)$} $line -> key value]} {
    set $key $value
  }
}
close $previous

set round 0
# Setup and late registers take the first round only. In run make-signoff-12 (third pass) a second round for setup
# alone changed no cell and routed no net, and its extraction then read 50 pins over their limits and -0.227 ns;
# the cause was not traced.
while {[llength $drivers] > 0 || ($round == 0 && ([llength $late_buffers] > 0 || $setup < $setup_margin_ns))} {
  incr round
  if {$round > $rounds_allowed} {
    if {$pins > 0} {
      error "LIMITS FAIL: $pins pins still over their limits after $rounds_allowed rounds"
    }
    break
  }
  if {$round > 1} {
    set late_buffers {}
  }
  foreach buffer $late_buffers {
    puts "LIMITS round $round: clock buffer [$buffer getName] before a late register"
  }
  stage_metric late_clock_buffers_sized_round$round [llength $late_buffers]
  lassign [limits_round $round [lsort -unique [concat $drivers $late_buffers]]] router_violations antenna_nets
  # Saved before extraction, which drops the router's patches
  check_supplies $supply_nets
  stage_save 7_3_limits
  route_extract $build_dir/7_3_limits
  lassign [limit_drivers] pins drivers
  set late_buffers [late_clock_buffers]
  set setup [setup_slow]
  stage_metric limit_pins_after_round$round $pins
  stage_metric setup_wns_slow_after_round${round}_ns [format %.3f $setup]
}
set round [expr {min($round, $rounds_allowed)}]
if {$round == 0} {
  check_supplies $supply_nets
  stage_save 7_3_limits
  foreach corner [dict keys $kit_corners] {
    file copy -force $build_dir/7_route.$corner.spef $build_dir/7_3_limits.$corner.spef
  }
}
stage_metric limit_rounds $round
stage_metric limit_pins $pins
stage_metric router_violations $router_violations
stage_metric antenna_nets $antenna_nets
if {$router_violations > 0 || $antenna_nets > 0} {
  error "LIMITS FAIL: $router_violations router violations and $antenna_nets antenna nets after the rounds"
}
report_stage_area
report_stage_timing

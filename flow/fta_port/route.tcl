source flow/fta_port/setup.tcl
source flow/fta_port/route_procs.tcl

# ROUTE_STEP: global (global route, repair and antenna diodes, so that congestion and timing are
# judged before the long detailed route), detail (fill and detailed route), or hold (slow clock
# buffers, long nets, setup and hold repaired on the extracted wires, with only the touched nets
# routed again)
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "hold"}]

if {$step eq "global"} {
  stage_begin 7_1_global_route
  route_load 6_cts
  route_layers
  place_input_diodes $diode
  place_sram_diodes placed
  global_connect
  detailed_placement

  # GLOBAL ROUTE
  set congestion_file $build_dir/reports/7_1_global_route.congestion.rpt
  file delete $congestion_file
  sta::redirect_string_begin
  set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_file \
                       -allow_congestion -verbose} message]
  set printed [sta::redirect_string_end]
  puts $printed
  if {$failed} {
    error "global route failed: $message"
  }
  lassign [route_congestion $printed] usage overflow
  stage_metric global_route_usage_pct $usage
  stage_metric global_route_overflow $overflow

  # REPAIR ON GLOBAL ROUTES
  # Slew, capacitance, setup and hold again with the routes' own wires; moved cells are routed again
  estimate_parasitics -global_routing
  route_constraints
  stage_metric setup_wns_before_repair_ns [format %.3f [worst_slack -max -corner slow]]
  stage_metric hold_wns_fast_before_repair_ns [format %.3f [worst_slack -min -corner fast]]
  # As the stock flow does, the repairs run outside the router's incremental mode, which then takes only
  # the legalisation: repair_timing inside it stopped on GRT-0228 (an edge usage of 65535, an underflow
  # when the router restores the guides of an undone move) once the north pins were spread evenly
  repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
  repair_timing -setup -hold -hold_margin $hold_margin_ns -repair_tns 100 -verbose
  global_route -start_incremental
  # The repair's buffers split nets at the SRAMs: their new nets get diodes too
  place_sram_diodes global_repair
  detailed_placement
  check_placement -verbose
  sta::redirect_string_begin
  global_route -end_incremental -congestion_report_file $congestion_file -verbose
  set printed [sta::redirect_string_end]
  puts $printed
  lassign [route_congestion $printed] usage overflow
  stage_metric global_route_overflow_after_repair $overflow

  # ANTENNAS
  # Diodes go in while the placement is open; repair_antennas reroutes the nets that it touches
  repair_antennas $diode -iterations 5 -ratio_margin 10
  check_placement -verbose
  global_connect
  stage_metric antenna_nets_after_repair [antenna_nets]

  # TIMING ON GLOBAL ROUTES
  estimate_parasitics -global_routing
  report_stage_timing
  report_stage_area
  check_supplies $supply_nets

  set setup [worst_slack -max -corner slow]
  if {$overflow > 0 || $setup < $setup_gate_ns} {
    write_db $build_dir/7_1_global_route.failed.odb
    error "ROUTE GATE FAIL: overflow $overflow, setup [format %.3f $setup] ns against $setup_gate_ns ns;\
           the congestion map is $congestion_file, the database 7_1_global_route.failed.odb"
  }
  puts "ROUTE GATE pass: no overflow, setup [format %.3f $setup] ns"
  stage_save 7_1_global_route
  exit
}

if {$step eq "detail"} {
  stage_begin 7_2_detail_route
  route_load 7_1_global_route
  route_layers

  # FILL
  # Plain fill only: the kit's decap cells break M1.b. Placed before detailed routing, fill routes clean.
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  # DETAILED ROUTE
  set antenna_report $build_dir/reports/7_2_detail_route.antenna.rpt
  set violations [route_detail 1]
  set antennas [antenna_nets $antenna_report]

  # A net that the detailed route made longer than its guide can break the ratio again: open the fill
  # for its diode, then route again
  set pass 1
  while {$antennas > 0 && $pass < 3} {
    incr pass
    remove_fillers
    repair_antennas $diode -iterations 3 -ratio_margin 10
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    set violations [route_detail $pass]
    set antennas [antenna_nets $antenna_report]
  }
  stage_metric router_violations $violations
  stage_metric antenna_nets $antennas
  check_supplies $supply_nets
  report_stage_area

  # Saved before extraction; the parasitics go to SPEFs for the repair step, which must not extract
  # before it saves
  stage_save 7_2_detail_route
  route_extract $build_dir/7_2_detail_route
  route_constraints
  report_stage_timing
  exit
}

if {$step ne "hold"} {
  error "ROUTE_STEP is $step: global, detail or hold"
}

# CLOCK BRANCHES, LONG NETS AND HOLD ON EXTRACTED WIRES
# Clock slew, signal slew and capacitance, setup and hold are judged on the detailed route's extracted
# wires. Slow clock buffers are sized up, long nets get a buffer at their driver, setup is repaired by
# sizing and hold by hold buffers, in the open rows; only the nets that these or the legaliser touched
# are routed again. The new nets have no parasitics here.
stage_begin 7_route
route_load 7_2_detail_route
route_layers
foreach corner [dict keys $kit_corners] {
  read_spef -corner $corner $build_dir/7_2_detail_route.$corner.spef
}
route_constraints
set hold_before [tcl::mathfunc::min {*}[lmap corner [dict keys $kit_corners] {worst_slack -min -corner $corner}]]
stage_metric hold_wns_before_ns [format %.3f $hold_before]

# The detailed route's own figures stand unless the repair routes again
set previous [open $build_dir/reports/7_2_detail_route.metrics]
foreach line [split [read $previous] \n] {
  if {[regexp {^(router_violations|antenna_nets) (\S+)$} $line -> key value]} {
    set $key $value
  }
}
close $previous
set violations $router_violations
set antennas $antenna_nets

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -corner slow
set limits_before [regexp -all {VIOLATED} [sta::redirect_string_end]]
stage_metric slew_and_capacitance_misses_before $limits_before
set slow_clock_buffers 0
foreach pin [get_pins -quiet clkbuf_*/X] {
  if {[get_property $pin slew_max] > $clock_slew_ns} {
    incr slow_clock_buffers
  }
}
stage_metric slow_clock_buffers_before $slow_clock_buffers
set slow_sinks [llength [slow_clock_sinks $clock_sink_slew_ns]]
stage_metric slow_clock_sinks_before $slow_sinks
if {$hold_before < 0 || $limits_before > 0 || $slow_clock_buffers > 0 || $slow_sinks > 0} {
  set block [ord::get_db_block]
  remove_fillers
  set before [cell_signatures]
  global_route -start_incremental
  size_clock_buffers $clock_slew_ns [[ord::get_db] findMaster $clock_buffer_largest]
  buffer_clock_sinks $clock_sink_slew_ns [[ord::get_db] findMaster $clock_sink_buffer]
  buffer_long_nets [[ord::get_db] findMaster $long_net_buffer]

  # Setup by sizing and pin swaps only: a new buffer's net would have no parasitics here
  repair_timing -setup -skip_buffering -skip_gate_cloning -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $eco_hold_margin_ns -verbose
  place_sram_diodes routed_repair
  detailed_placement
  check_placement -verbose

  # Nets of every new, resized, moved or pin-swapped cell lose their wires, so that the router takes them
  # again: repair_timing's pin swaps (RSZ-0043) keep a cell's place and master (flow/lib/connectivity.tcl)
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
  stage_metric cells_added_resized_or_moved $changed
  stage_metric nets_rerouted [dict size $touched]
  global_route -end_incremental
  set violations [route_detail hold]
  set antennas [antenna_nets $build_dir/reports/7_route.antenna.rpt]
  set pass 0
  while {$antennas > 0 && $pass < 3} {
    incr pass
    repair_antennas $diode -iterations 3 -ratio_margin 10
    check_placement -verbose
    set violations [route_detail antenna$pass]
    set antennas [antenna_nets $build_dir/reports/7_route.antenna.rpt]
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
stage_metric router_violations $violations
stage_metric antenna_nets $antennas
check_supplies $supply_nets
report_stage_area

# Saved before extraction, as above
stage_save 7_route

# TIMING ON EXTRACTED WIRES
# The kit's rules with sign-off's scaling; these figures lie near sign-off's but are not its
route_extract $build_dir/7_route
require_connected_parasitics "7_route, [file tail $build_dir]"
report_stage_timing
stage_metric slow_clock_sinks_after [llength [slow_clock_sinks $clock_sink_slew_ns]]

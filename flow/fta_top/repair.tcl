foreach library {kit stage checks report} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/fta_top/timing.tcl
source flow/fta_top/extracted.tcl
set ::clock_tree_built 1

# REPAIR ON EXTRACTED WIRES
# The global route's estimate reads the top's long nets short (see the flow's repair limits in setup.tcl):
# the routed top of run top-route-4 went to sign-off with setup at -1.836 ns and SRAM outputs at twice their
# capacitance limit, against -0.127 ns at global route. Here the routed top is extracted as sign-off
# extracts it, and what the extracted wires miss is repaired: slew and capacitance by buffers and sizing,
# setup by sizing and pin swaps, hold by hold buffers. Nets that keep their wires keep their extracted
# parasitics; a net that a repair cuts, makes or resizes a driver of is estimated from placement. Only the nets
# of new, resized or moved cells lose their wires and are routed again. A round ends with a new extraction,
# and a second round runs if the first left misses.
set rounds_allowed 2
set eco_hold_margin_ns 0.05
set eco_setup_margin_ns 0.10

# Pins over the flow's slew and capacitance limits at the slow corner
proc limit_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc timing_figures {when} {
  set setup [worst_slack -max -corner slow]
  set hold [tcl::mathfunc::min {*}[lmap corner [dict keys $::kit_corners] {worst_slack -min -corner $corner}]]
  set misses [limit_misses]
  stage_metric setup_wns_slow_${when}_ns [format %.3f $setup]
  stage_metric setup_tns_slow_${when}_ns [format %.3f [total_negative_slack -max -corner slow]]
  stage_metric hold_wns_${when}_ns [format %.3f $hold]
  stage_metric slew_and_capacitance_misses_${when} $misses
  return [list $setup $hold $misses]
}

proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# The routed database and the flow's constraints. The SDC is read after the first extraction, so that the
# port budgets' reference register is picked on the extracted clock tree, as sign-off picks it.
proc load_routed {db} {
  top_read_timing
  read_db $db
  kit_set_rc
  kit_dont_use
  top_routing_layers
  # The global route stage's reserve on Metal2 and Metal4 (flow/fta_top/route.tcl): with the 15% of
  # top_routing_layers the incremental route of run top-route-5's first pass here ended congested
  foreach layer {Metal2 Metal4} {
    set_global_routing_layer_adjustment $layer 0.05
  }
}

# The flow frees scan_en; its setup into the partitions' scan_en pins then reads -0.110 ns at global route
# and held the setup repair here at -0.447 ns (run top-route-5), on a path that sign-off times only in shift,
# at 40 ns. This stage leaves the setup of every path from scan_en out, and keeps its hold.
proc read_flow_constraints {} {
  top_read_constraints
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# One round: the repairs, then the touched nets routed again, antennas, fill. Returns the router's markers.
proc repair_round {round} {
  set block [ord::get_db_block]
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Nets that a repair cuts, makes or resizes a driver of are estimated from placement; the others keep the
  # extracted parasitics. Estimates on the incremental global routes took over 12 minutes of repair_design
  # without a single net repaired on the routed top of run top-route-4.
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $::build_dir/5_repair_in.$corner.spef
  }
  top_repair_design
  # Setup by sizing and pin swaps only: buffering leaves rebuffer chains, and removing a buffer inside the
  # router's incremental mode stops on GRT-0703 (a trial on the routed top of run top-route-4, and the
  # unbuffering move in run top-route-5's first pass of this stage)
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -setup_margin $::eco_setup_margin_ns -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::eco_hold_margin_ns -verbose
  detailed_placement -max_displacement {1000 250}
  check_placement -verbose

  # Nets of every new, resized or moved cell lose their wires, so that the router takes them again
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
  stage_metric cells_added_resized_or_moved_round$round $changed
  stage_metric nets_rerouted_round$round [dict size $touched]
  # Without -allow_congestion the incremental router kept maze-routing 5,914 touched nets for over 20
  # minutes on one thread (trial on the routed top of run top-route-4); the detailed router takes what
  # overflow is left, and its markers are counted
  global_route -end_incremental -allow_congestion -congestion_iterations 20

  set drc_file $::build_dir/reports/5_repair.drc.rpt
  set route_args [list -output_drc $drc_file -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 2} {
    repair_antennas $::diode_master -iterations 1
    # repair_antennas reroutes its nets without -allow_congestion, which marks the guides congested where
    # any gcell overflows, and the detailed router then refuses them (DRT-0352, run top-route-5's first pass
    # here). An empty incremental round with -allow_congestion saves them unmarked.
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    check_placement -verbose
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  stage_metric antenna_nets_round$round [check_antennas -report_file $::build_dir/reports/5_repair.antenna.rpt]
  filler_placement $::fill_masters
  global_connect
  check_placement -verbose
  set markers [router_markers $drc_file]
  stage_metric router_markers_round$round $markers
  return $markers
}

stage_begin 5_repair
load_routed [stage_db 5_route]
# Saved before extraction, which drops the router's patches; a round saves its own result the same way
write_db [stage_db 5_repair]
top_extract [stage_db 5_repair] $build_dir/5_repair_in
read_flow_constraints
lassign [timing_figures before] setup hold misses

set round 0
set markers [router_markers $build_dir/reports/5_route.drc.rpt]
while {$round < $rounds_allowed && ($setup < 0 || $hold < 0 || $misses > 0)} {
  incr round
  set markers [repair_round $round]
  global_connect
  check_supplies $supply_nets
  write_db [stage_db 5_repair]
  # The next round, or the stage's figures, read this round's own extraction
  top_extract [stage_db 5_repair] $build_dir/5_repair_in
  lassign [timing_figures round$round] setup hold misses
}
stage_metric repair_rounds $round
stage_metric route_drc_markers $markers

# The last extraction stands for this stage's figures; sign-off extracts its own
report_stage_timing
report_stage_area
top_report_path_kinds
top_report_hold_cells
stage_metric runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
puts "STAGE 5_repair saved [stage_db 5_repair]"

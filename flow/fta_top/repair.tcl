foreach library {kit stage checks report connectivity diodes} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/fta_top/timing.tcl
source flow/fta_top/extracted.tcl
source flow/fta_top/repair_limits.tcl
source flow/fta_top/useful_skew.tcl
source eco/limit_repair.tcl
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
# A third round runs where the second leaves the router's markers: in run top-skew-1 round 2 rerouted 497 nets
# and left 16 markers, 6 of them TopMetal1 shorts over u_port2 that sign-off's routing and LVS checks failed
set rounds_allowed 3
set eco_hold_margin_ns 0.05
set eco_setup_margin_ns 0.10

proc timing_figures {when} {
  set setup [worst_slack -max -corner slow]
  set hold [tcl::mathfunc::min {*}[lmap corner [dict keys $::kit_corners] {worst_slack -min -corner $corner}]]
  lassign [limit_misses] misses held
  stage_metric setup_wns_slow_${when}_ns [format %.3f $setup]
  stage_metric setup_tns_slow_${when}_ns [format %.3f [total_negative_slack -max -corner slow]]
  stage_metric hold_wns_${when}_ns [format %.3f $hold]
  stage_metric slew_and_capacitance_misses_${when} $misses
  stage_metric partition_output_pins_over_flow_limit_${when} $held
  # Another round runs while a partition's output pin is over the flow's limit as well: a round's wire
  # buffer can still move nearer the pin
  return [list $setup $hold [expr {$misses + $held}]]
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

# ROUTING TOUCHED NETS AGAIN
# The global router counts each wire that it finds when it starts as used tracks, and a wire destroyed while
# its incremental mode runs stays counted. In run make-signoff-5 this stage removed the wires of
# g_edge[0].u_edge.port_reg_rdata[12] to [15] after the incremental mode had begun, so their four TopMetal1
# columns over u_port1 stayed full. The incremental route sent those nets west round the partition, with
# Metal5 guides over u_port1's west edge, where the top's own obstruction leaves no horizontal layer (29
# gcells of horizontal overflow there). The detailed router then ran rdata[15] in TopMetal1 across u_port1's
# VSS and VDD straps at x 85.52 um and 95.52 um, 2 shorts that it could not remove (run top-markers-1).
# Here the wires go first, and a global route started afresh routes the nets left without wires.
proc reroute_nets {nets label} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  sta::redirect_string_begin
  set failed [catch {global_route -allow_congestion -congestion_iterations 20 -verbose} message]
  set printed [sta::redirect_string_end]
  puts $printed
  if {$failed} {
    error "global route of the nets without wires failed: $message"
  }
  lassign [top_overflow $printed] overflow usage
  stage_metric global_route_overflow_$label $overflow
  stage_metric guides_over_partitions_$label [guides_over_partitions]
}

# Guides on a layer other than TopMetal1 inside a partition's outline, less the halo at its edges, where the
# pins' own guides reach in by less than one gcell. Over a partition the top has TopMetal1 alone, so each such
# guide leads the detailed router across the partition's supply straps or into its obstructions.
proc guides_over_partitions {} {
  set block [ord::get_db_block]
  set margin [expr {round($::partition_halo * [$block getDbUnitsPerMicron])}]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition} continue
    set box [$inst getBBox]
    lappend outlines [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
  if {[llength $outlines] != $::partition_count} {
    error "found [llength $outlines] partitions, not $::partition_count"
  }
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "TopMetal1"} continue
      set box [$guide getBox]
      foreach outline $outlines {
        lassign $outline x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          puts "ROUTE guide over a partition: [$net getName] [[$guide getLayer] getName]\
                [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]"
          incr count
          break
        }
      }
    }
  }
  return $count
}

# ANTENNA NETS LEFT: LARGER INPUT GATES
# The repair's wire buffers can land where the rows are full: in run top-limits-2 two sg13g2_buf_4 went to
# the west end of the band, at the end of 767 um and 524 um of Metal3 from u_port0's pins. The band's ten
# rows hold 13 gaps wide enough for a diode, none within 30 um of those buffers (counted on that run's
# repaired database without fill). The diodes that repair_antennas legalised 15 um to 30 um away joined the
# nets on Metal4, above the Metal3 that breaks the rule, so two rounds left ratios of 489.47 and 347.10
# against 200.
# A gate's ratio falls with its input's gate area, so each buffer or inverter still over the rule is
# swapped for the smallest cell of its kind whose input gate area brings the worst ratio under 90% of the
# limit (buf_4 0.3146 um2, buf_8 0.7254 um2, buf_16 1.4508 um2 in the kit's LEF). A pin that no cell can
# bring under, or a cell that is not a buffer or inverter, is left for the stage's antenna figure.

# Input gate area of each cell pin, from the kit's cell LEF
proc lef_gate_areas {} {
  set handle [open $::kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  set areas [dict create]
  set macro ""
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $macro/$pin $area
    }
  }
  close $handle
  return $areas
}

# Each violating pin of an antenna report and the factor by which its worst ratio exceeds the rule
proc antenna_excess {report} {
  set handle [open $report]
  set excess [dict create]
  set pin ""
  set ratio 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required] && $required > 0} {
      set factor [expr {$ratio / $required}]
      if {![dict exists $excess $pin] || [dict get $excess $pin] < $factor} {
        dict set excess $pin $factor
      }
    }
  }
  close $handle
  return $excess
}

# Swaps the gates of the report's pins; returns how many were swapped and how many could not be
proc enlarge_antenna_gates {report} {
  set block [ord::get_db_block]
  set areas [lef_gate_areas]
  set swapped 0
  set left 0
  dict for {pin_name factor} [antenna_excess $report] {
    set inst [$block findInst [file dirname $pin_name]]
    set pin [file tail $pin_name]
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    if {![regexp {^(sg13g2_(?:buf|inv))_[0-9]+$} $master -> kind] || ![dict exists $areas $master/$pin]} {
      puts "ANTENNA gate $pin_name ($master) is not a buffer or inverter: left"
      incr left
      continue
    }
    set needed [expr {[dict get $areas $master/$pin] * $factor / 0.9}]
    set choice ""
    set choice_area 0
    dict for {key area} $areas {
      lassign [split $key /] candidate candidate_pin
      if {$candidate_pin ne $pin || ![regexp "^${kind}_\[0-9\]+\$" $candidate]} continue
      if {[llength [get_lib_cells -quiet */$candidate]] == 0 || [lsearch -exact $::kit_dont_use $candidate] >= 0} continue
      if {$area >= $needed && ($choice eq "" || $area < $choice_area)} {
        set choice $candidate
        set choice_area $area
      }
    }
    if {$choice eq ""} {
      puts "ANTENNA gate $pin_name ($master): no $kind cell has $needed um2 of input gate: left"
      incr left
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $choice]
    puts "ANTENNA gate $pin_name: $master to $choice, ratio over the rule by [format %.2f $factor]"
    incr swapped
  }
  return [list $swapped $left]
}

# The gates of the report, enlarged, legalised with their neighbours, and every net on a cell that moved or
# changed routed again
proc enlarge_and_reroute_antenna_gates {antenna_report round route_args} {
  set block [ord::get_db_block]
  # Larger input gates where diodes did not help; their cells are legalised and their nets routed again
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  lassign [enlarge_antenna_gates $antenna_report] swapped left
  stage_metric antenna_gates_enlarged_round$round $swapped
  stage_metric antenna_gates_left_round$round $left
  detailed_placement -max_displacement {1000 250}
  check_placement -verbose
  set moved {}
  foreach inst [$block getInsts] {
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $place} {
      lappend moved $inst
    }
  }
  set nets [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  stage_metric antenna_gates_moved_cells_round$round [llength $moved]
  reroute_nets [dict values $nets] antenna_gates_round$round
  detailed_route {*}$route_args
}

# One round: the repairs, then the touched nets routed again, antennas, fill. Returns the router's markers.
proc repair_round {round} {
  set block [ord::get_db_block]
  remove_fillers
  set before [cell_signatures]

  # Nets that a repair cuts, makes or resizes a driver of are estimated from placement; the others keep the
  # extracted parasitics. Estimates on the incremental global routes took over 12 minutes of repair_design
  # without a single net repaired on the routed top of run top-route-4.
  estimate_parasitics -placement
  top_read_extracted $::build_dir/5_repair_in
  repair_design_static_inputs
  # Pins that repair_design leaves over the flow's limits: their drivers take the next stronger cell, and a net
  # is split by a buffer where its driver is a partition's pin or already its family's strongest. In run
  # top-skew-1 the repair left 2 pins at 1.11 ns, both on ev_duplicate[6], which u_port0's pin drives across
  # u_port1 on TopMetal1 (eco/limit_repair.tcl).
  set ::eco_dont_use $::kit_dont_use
  stage_metric limit_pins_left_round$round [llength [eco_repair_limits]]
  # Setup by sizing and pin swaps only: buffering leaves rebuffer chains, and removing a buffer inside the
  # router's incremental mode stopped on GRT-0703 (a trial on the routed top of run top-route-4, and the
  # unbuffering move in run top-route-5's first pass of this stage, when the repair ran in that mode)
  # Registers that capture a path short of the margin are clocked later, up to four buffers each, where their own
  # outgoing paths and incoming hold allow (flow/fta_top/useful_skew.tcl). This comes before sizing, while every
  # net still has its extracted wire: after sizing, the resized nets' estimates read the cross-band path of run
  # top-skew-1 as met, and its route missed again by the same 0.119 ns.
  stage_metric skew_buffers_round$round [skew_capture_registers $::eco_setup_margin_ns $::eco_hold_margin_ns 4]
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -setup_margin $::eco_setup_margin_ns -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::eco_hold_margin_ns -verbose
  # The repair's buffers split nets at the blocks: their new nets get diodes too (flow/fta_top/route.tcl)
  place_block_diodes_counted repair_round$round $::diode_master $::diode_reach $::driven_net_diode_reach \
    antenna_block_repair$round [list $::partition]
  detailed_placement -max_displacement {1000 250}
  check_placement -verbose

  # Nets of every new, resized, moved or pin-swapped cell lose their wires, so that the router takes them
  # again (flow/lib/connectivity.tcl)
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
  stage_metric cells_added_resized_or_moved_round$round $changed
  stage_metric nets_rerouted_round$round [dict size $touched]
  # Without -allow_congestion the incremental router kept maze-routing 5,914 touched nets for over 20
  # minutes on one thread (trial on the routed top of run top-route-4); the global route's overflow and its
  # guides over the partitions are counted, and the detailed router's markers
  reroute_nets [dict values $touched] round$round

  set drc_file $::build_dir/reports/5_repair.drc.rpt
  set route_args [list -output_drc $drc_file -verbose 1]
  detailed_route {*}$route_args
  # Up to four diode rounds: in make-signoff-7 two rounds took the nets from 6 to 2 to 1, and the one left ends
  # on a scan flop's SCD pin, which the gate enlargement below cannot take (sign-off: ratio 234.5 against 200).
  # Not yet run with four rounds.
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 4} {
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
  set antenna_report $::build_dir/reports/5_repair.antenna.rpt
  # Up to five passes: a pass moves the gates' neighbours in the full band, and a moved buffer can break the
  # rule in turn. A trial on run top-limits-2's repaired database took three: 2 gates swapped and 62 cells
  # moved, then 1 and 32 (wire4764, 248.51 after the first pass), then 1 and 2; it ended with 0 antenna nets
  # and 0 router markers.
  set gate_passes 0
  while {[check_antennas -report_file $antenna_report] > 0 && $gate_passes < 5} {
    enlarge_and_reroute_antenna_gates $antenna_report ${round}_[incr gate_passes] $route_args
  }
  stage_metric antenna_gate_passes_round$round $gate_passes
  stage_metric antenna_nets_round$round [check_antennas -report_file $antenna_report]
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
while {$round < $rounds_allowed && ($setup < 0 || $hold < 0 || $misses > 0 || $markers > 0)} {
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
# The last extraction's SPEFs are loaded: every driver's wire must reach all its loads
require_connected_parasitics "5_repair, [file tail $build_dir]/5_repair_in"

# The last extraction stands for this stage's figures; sign-off extracts its own
report_stage_timing
report_stage_area
top_report_path_kinds
top_report_hold_cells
stage_metric runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
puts "STAGE 5_repair saved [stage_db 5_repair]"

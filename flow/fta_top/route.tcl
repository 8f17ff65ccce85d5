foreach library {kit stage checks report diodes} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/fta_top/timing.tcl
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set ::clock_tree_built 1

# ANTENNA CELLS AT THE HARDENED BLOCKS
# The partition's views carry no antenna figures, so the router can't see a long top wire on a gate inside
# the partition, nor a long wire from a partition's driver on a top gate. A counter SRAM's input pin leads to a
# gate of 0.2 um2 inside it (its LEF's ANTENNAGATEAREA), so a top net of about 45 um2 of metal reaches a ratio
# of 220: the strict check of make-signoff-4 found such a gate inside the lower counter SRAM at 239.0. So a
# diode goes beside each input of a partition or SRAM driven by logic, and beside each gate that one of them
# drives (flow/lib/diodes.tcl). A partition pin with no free row within reach (the outer partitions' north pins
# face a plain channel, which holds no cell) gets none and is counted: the partition has its own diode beside
# each input. An SRAM pin without one stops the stage. Diodes fixed in the channels' rows were tried (run
# top-groute-2, run H): those rows have no supply rails, and the grid check failed on the diodes' VDD pins.
# The stages run this again after each repair, for the nets that its buffers make.
proc place_top_block_diodes {when gate_reach} {
  set result [place_block_diodes_counted $when $::diode_master $::diode_reach $gate_reach \
                antenna_block_$when [list $::partition]]
  set file [open $::build_dir/reports/$::stage_name.antenna_skipped_$when.txt w]
  puts $file [join [dict get $result rowless] \n]
  close $file
  return $result
}

# SRAM KEEP-OUTS
# The counter SRAMs leave Metal2 and Metal4 partly open over themselves, between their supply pins, and the
# top's grid over them has Metal5 and TopMetal1 straps. A first detailed route ran the band's crossing
# nets there and stopped at 282 shorts and spacing faults, all over the upper SRAM (run top-route-2).
# Metal2 and Metal4, the layers that the SRAM leaves partly open, are obstructed over it, less 2 um along
# its pin edge; Metal5 and TopMetal1 stay open between the straps. Obstructing every layer up to TopMetal1
# left 403 overflow around the SRAMs (run top-route-3).
proc obstruct_srams {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::partition} continue
    set box [$inst getBBox]
    set pin_y ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_y $y
        break
      }
    }
    if {$pin_y eq ""} {
      error "SRAM [$inst getName] has no signal pin"
    }
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$pin_y - $y1 < $y2 - $pin_y} {
      set y1 [expr {$y1 + $margin}]
    } else {
      set y2 [expr {$y2 - $margin}]
    }
    foreach name {Metal2 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $y1 [$box xMax] $y2
    }
    incr count
  }
  stage_metric srams_obstructed $count
}

# Routes the placed design and returns the router's overflow; the report lists each congested gcell
proc top_global_route {iterations} {
  set file $::build_dir/reports/$::stage_name.congestion.rpt
  file delete $file
  sta::redirect_string_begin
  set failed [catch {global_route -allow_congestion -congestion_iterations $iterations \
                       -congestion_report_file $file -verbose} message]
  set printed [sta::redirect_string_end]
  puts $printed
  if {$failed} {
    error "global route failed: $message"
  }
  lassign [top_overflow $printed] overflow usage
  stage_metric global_route_usage_pct $usage
  stage_metric global_route_overflow $overflow
  return $overflow
}

proc top_incremental_place {} {
  global_route -start_incremental
  detailed_placement -max_displacement {1000 250}
  if {$::overflow > 0} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }
}

if {$step eq "global"} {
  stage_begin 5_groute
  top_stage_load 4_cts
  set_propagated_clock [all_clocks]
  top_routing_layers

  # The side strips beside the partitions carry every rx and iq port net and the wire buffers on them up
  # and down the die, on Metal2 and Metal4 alone: 28 overflow, all in the west strip and at its edge but
  # two, 1 track over in each gcell (run top-route-5, third try). Metal2 and Metal4 keep 5% of their tracks in
  # reserve for the global route, not 15%. A region adjustment for the strips alone underflowed the router's
  # capacities where a partition leaves none (GRT-0114, 2,617 overflow, fourth try).
  foreach layer {Metal2 Metal4} {
    set_global_routing_layer_adjustment $layer 0.05
  }

  obstruct_srams
  place_top_block_diodes placed $gate_diode_reach_um
  set_placement_padding -global -left 1 -right 1
  detailed_placement -max_displacement {1000 250}
  global_connect

  # GLOBAL ROUTE
  # Detailed routing starts only from a global route with no overflow: the database is kept for the
  # congestion map, and the stage stops. ROUTE_OVERFLOW_LIMIT lets a stated overflow through, for a trial
  # of the detailed router; the figure and the limit are printed and kept with the stage.
  set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
  set overflow [top_global_route 50]
  if {$overflow > $overflow_limit} {
    write_db $build_dir/5_groute.congested.odb
    error "ROUTE global route overflow $overflow: see $build_dir/reports/5_groute.congestion.rpt and 5_groute.congested.odb"
  }
  if {$overflow > 0} {
    puts "ROUTE global route overflow $overflow let through by ROUTE_OVERFLOW_LIMIT $overflow_limit"
    stage_metric global_route_overflow_let_through $overflow
  }

  # REPAIR ON ROUTED WIRES
  estimate_parasitics -global_routing
  top_repair_design
  top_incremental_place
  estimate_parasitics -global_routing
  repair_timing -setup -hold -setup_margin $setup_margin_ns -hold_margin 0.03 -repair_tns 100 -skip_last_gasp
  set chained [top_remove_rebuffer_chains]
  stage_metric rebuffer_chain_cells_removed $chained
  if {$chained > 0} {
    repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_last_gasp -skip_buffering
    repair_timing -hold -hold_margin 0.03
  }
  # The repair's buffers split nets at the blocks: their new nets get diodes too
  global_route -start_incremental
  place_top_block_diodes global_repair $driven_net_diode_reach
  detailed_placement -max_displacement {1000 250}
  if {$::overflow > 0} {
    global_route -end_incremental -allow_congestion
  } else {
    global_route -end_incremental
  }

  # ANTENNAS OF THE TOP'S OWN NETS
  repair_antennas $diode_master -iterations 5 -ratio_margin 10
  check_placement -verbose

  # FILL
  # Plain fill before detailed routing; decap cells break Metal1 spacing here
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  check_supplies $supply_nets

  estimate_parasitics -global_routing
  report_stage_timing
  report_stage_area
  top_report_path_kinds
  top_report_hold_cells
  stage_save 5_groute
} elseif {$step eq "detailed"} {
  stage_begin 5_route
  top_stage_load 5_groute
  set_propagated_clock [all_clocks]
  top_routing_layers

  set drc_file $build_dir/reports/5_route.drc.rpt
  # The layers are those of top_routing_layers: the router takes them from set_routing_layers
  set route_args [list -output_drc $drc_file -verbose 1]
  detailed_route {*}$route_args

  # A diode where the routed wires still break the antenna rule, then the router's passes again
  set rounds 0
  # The rows are full of fill since the global route step: the diodes need it taken out and put back
  while {[check_antennas] > 0 && $rounds < 2} {
    remove_fillers
    repair_antennas $diode_master -iterations 1
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
    incr rounds
  }
  set antenna_nets [check_antennas -report_file $build_dir/reports/5_route.antenna.rpt]
  stage_metric antenna_repair_rounds $rounds
  stage_metric antenna_violating_nets $antenna_nets

  set markers 0
  if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  stage_metric route_drc_markers $markers
  global_connect
  check_supplies $supply_nets
  report_stage_area
  stage_save 5_route
} else {
  error "ROUTE_STEP is $step: global or detailed"
}

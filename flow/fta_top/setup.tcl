set design fta_top
# TOP_BUILD_DIR moves a trial of a stage out of the build folder
set build_dir [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/flow/fta_top"}]
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set sdc_flow constraints/fta_top.func.sdc
set threads 4

# The partition is a hardened block, read from its abstract
set partition fta_port
set partition_count 4
set abstract_dir $build_dir/abstract

set top_signal_layer TopMetal1
set supply_layer TopMetal2
set supply_nets {VDD VSS}

# FLOORPLAN
set channel 37.80                 ;# plain channel between stacked partitions, 10 rows
set side_strip 37.44              ;# die edge to partition, rows for the port buffers
set end_margin 7.56               ;# die edge to the outer partitions, 2 rows
set partition_halo 7.56           ;# no cells this close to a partition or an SRAM
set sram_channel 60.48            ;# between the two counter SRAMs, their pins facing it
set band_utilization 0.45         ;# band cells over the band's free rows, before placement

# Orientation by instance, top of the die first: every partition's north edge faces the band
set partition_orient {u_port3 MX u_port2 MX u_port1 R0 u_port0 R0}

# PLACEMENT
set place_density 0.55

# REPAIR LIMITS OF THE FLOW
# Sign-off reads the SDC alone; these bind only the flow's repairs. On the routed top of run top-route-4 the
# extracted capacitance of nets over 100 fF was 1.13 to 1.20 times the global route's estimate (median), 1.5
# times at the tenth worst, and the counters' paths, through drive-1 cells at 1.1 to 2.4 ns of slew on
# 700 to 870 um nets, came out 1.8 ns late at sign-off where the global route had read -0.13 ns. The SRAMs'
# outputs (64 fF limit) reached 138 fF. So the flow repairs slew to 1.0 ns, in place of the kit's 2.5 ns,
# capacitance with 40% to spare, and setup with 0.3 ns to spare until the wires are extracted. A limit of
# 0.75 ns put wire buffers in the side strips whose nets filled the strips' vertical tracks, and the global
# route overflowed by 127 (run top-route-5, second try).
set flow_max_transition_ns 1.0
set repair_slew_margin_pct 20
set repair_cap_margin_pct 40
set setup_margin_ns 0.30

# VIEWS OF THE PARTITION
# The abstract of make abstract-port, or the folder that PARTITION_VIEWS names (the partition's final views)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne "" ? $::env(PARTITION_VIEWS) : $abstract_dir}]

proc top_partition_liberty {corner} {
  return $::partition_views/${::partition}_$corner.lib
}

proc top_read_physical {} {
  kit_read_physical $::macros
  read_lef $::partition_views/$::partition.lef
}

# Slow first: reports and repairs that name no corner use it
proc top_read_timing {} {
  kit_read_timing $::macros
  foreach corner [dict keys $::kit_corners] {
    read_liberty -corner $corner [top_partition_liberty $corner]
  }
}

proc top_stage_load {name} {
  top_read_timing
  read_db [stage_db $name]
  top_read_constraints
  kit_set_rc
  kit_dont_use
}

# The functional SDC with the flow's own limits. scan_en is left free in the flow, as the SDC's case analysis
# would hide its net from repair_design (a constant net gets no buffer tree: the 3,901 scan-enable pins of
# run top-route-4 stayed on one net) and the shift paths from hold repair. Sign-off holds scan_en at 0 in
# functional mode and times its paths in shift, at the 40 ns shift period. Free here, it would be timed at the
# functional period, at which no mode runs it: into samp_clk's flops, where the two clocks share no edge, it
# read -5.986 ns at placement (run top-route-5, first try); into the partitions' scan flops it was the finish
# stage's worst path, -0.095 ns (run make-signoff-5). The flow therefore leaves the setup of every scan_en
# path out and keeps their hold.
proc top_read_constraints {} {
  read_constraints $::sdc_flow
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_max_transition $::flow_max_transition_ns [current_design]
}

proc top_repair_design {} {
  repair_design -slew_margin $::repair_slew_margin_pct -cap_margin $::repair_cap_margin_pct
}

# ROUTING
# Cells of the routing stages
set diode_master sg13g2_antennanp
# A diode beside a partition's or SRAM's input goes in the nearest free row within this reach of the pin, in um
set diode_reach 40.0
# After the first placement, a gate that a block drives counts as covered while its net holds a diode anywhere
# within this reach, in um, which spans the die: legalisation in the band moved gate diodes up to 59 um from their
# gates, and each repair then added another (run make-signoff-12, pass 2: six on u_evcnt.u_bank0.sram_dout[17] in
# the top ECO, whose SRAM output pin then broke its limit). The first placement uses gate_diode_reach_um.
set driven_net_diode_reach 100000.0
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Top signals on Metal2 to TopMetal1. Over a partition TopMetal1 is the only layer left to the top, and
# the top's grid keeps off it there.
proc top_routing_layers {} {
  kit_routing_layers $::top_signal_layer
  set_global_routing_layer_adjustment TopMetal1 0.0

  # The side strips' vertical tracks carry every rx and iq port net to its channel: Metal2 and Metal4 keep
  # 15% of their tracks in reserve, not 30%, after the strips overflowed vertically by one or two tracks in
  # 40 gcells (run top-route-5, second try)
  foreach layer {Metal2 Metal4} {
    set_global_routing_layer_adjustment $layer 0.15
  }

  # Each crossing net jogs in a plain channel from its partition pin to its TopMetal1 track, on Metal3
  # and Metal5, the channel's only horizontal layers: all their tracks are given to the router
  foreach layer {Metal3 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
}

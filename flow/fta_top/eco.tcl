foreach library {kit stage checks report diodes} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/lib/eco.tcl
source flow/fta_top/pin_guides.tcl

# Each round reads the routes back from the guides after the pins' own cells are given theirs
# (flow/fta_top/pin_guides.tcl)
rename eco_load_routes eco_load_routes_shared
proc eco_load_routes {} {
  stage_metric pin_guides_added [patch_pin_guides]
  stage_metric pin_guides_left $::pin_guides_left
  eco_load_routes_shared
}

# The frozen final database; ECO_SOURCE may name another routed one. The partitions are read from
# the views that PARTITION_VIEWS names: the partition's own ECO views.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "build/flow/fta_top/6_final.odb"}]
set eco_kit [expr {[info exists ::env(ECO_KIT)] ? $::env(ECO_KIT) : "build/eco/kit"}]
set build_dir [expr {[info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "build/eco/fta_top"}]
set hold_margin_ns 0.03
# Setup is repaired to this margin. The measure reads sign-off's figure at the RC corners (run eco-corr-top-1),
# and with a margin of 0 round 2's route took the counter path from +0.027 to -0.091 ns, a loss of 0.118 ns
# (run eco-top-rc-1)
set eco_setup_margin_ns 0.12
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set ::clock_tree_built 1
file mkdir $build_dir

proc eco_load {db} {
  top_read_timing
  read_db $db
  eco_constraints
  eco_read_kit
}

# The top's func constraints hold scan_en at 0, as sign-off does
proc eco_constraints {} {
  read_constraints $::sdc_flow
  set_propagated_clock [all_clocks]
}

# The reserves of the top's own global route and repair (flow/fta_top/route.tcl, 5_groute): Metal3 and Metal5,
# the channels' only horizontal layers, give the router all their tracks, Metal2 and Metal4 keep 5%, and
# TopMetal1 is the only layer over a partition. The kit's 30% on every layer gave the incremental route fewer
# tracks in the channels than the frozen routes already fill: on the same frozen top (run defects-build-1, pass
# 4) three rounds ended at setup -0.112 ns at slow with one pin over its limit, and with these reserves at
# +0.122 ns with none (run eco-top-reserves-1). Round 1 still sends some rerouted counter nets round
# u_evcnt.u_bank1's SRAM (0.2795 pF on _09958_/Y, setup -6.374 ns at slow after round 1): in the frozen top the
# channel north of that SRAM, x 2,100 to 2,192 um, carries wire on 73% of its Metal3 tracks and 62% of its
# Metal5 tracks, and the swaps add cells there. Rounds 2 and 3 repair on those wires.
# Diodes beside the partitions' and SRAMs' inputs and the gates that they drive, as the route stage places them
# (flow/fta_top/route.tcl); a partition pin without a free row within reach is counted and left
proc eco_level_diodes {round} {
  place_block_diodes_counted eco_round$round $::diode $::diode_reach $::driven_net_diode_reach antenna_block_eco$round \
    [list $::partition]
}

proc eco_route_layers {} {
  top_routing_layers
  foreach layer {Metal2 Metal4} {
    set_global_routing_layer_adjustment $layer 0.05
  }
}

# ECO_VIEW=lef writes a final database's abstract, and slow, typ or fast its Liberty view at that corner
# alone in its session. The top's own flow writes neither: hand-off takes them from here, for the frozen
# build too, into ECO_VIEW_OUT.
if {[info exists ::env(ECO_VIEW)]} {
  set view $::env(ECO_VIEW)
  set view_db [expr {[info exists ::env(ECO_VIEW_DB)] ? $::env(ECO_VIEW_DB) : "$build_dir/6_final.odb"}]
  set view_out [expr {[info exists ::env(ECO_VIEW_OUT)] ? $::env(ECO_VIEW_OUT) : $build_dir}]
  file mkdir $view_out
  if {$view eq "lef"} {
    read_db $view_db
    write_abstract_lef -bloat_occupied_layers $view_out/$design.lef
  } else {
    # As the partition's view: the checks written again with derates as tables over the input slew, no
    # driving cell on any port, the clock ports' included, and the clock tree paths from the registers'
    # insertion
    source flow/lib/view.tcl
    foreach file [kit_liberty $view $macros] {
      read_liberty $file
    }
    set partition_lib [top_partition_liberty $view]
    read_liberty $partition_lib
    read_db $view_db
    # One SPEF a corner where the build wrote them, else its one SPEF
    set spef [file rootname $view_db].$view.spef
    if {![file exists $spef]} {
      set spef [file rootname $view_db].spef
    }
    read_spef $spef
    view_read_constraints $sdc_flow

    # The partitions' registers count in clk's insertion through their own view's clock tree paths
    set handle [open $partition_lib]
    set partition_trees [view_clock_tree_paths [read $handle] clk]
    close $handle
    set nested [dict create $partition [dict create default [dict create clk $partition_trees]]]
    view_write ${design}_$view $design $view_out/${design}_$view.lib {clk samp_clk} $nested
  }
  puts "VIEW $view of $view_db into $view_out"
  exit
}

# ECO_MEASURE=before times the frozen database, round1 the first round's result and after the last
# round's; each writes the SPEFs that time the next round
if {[info exists ::env(ECO_MEASURE)]} {
  set when $::env(ECO_MEASURE)
  set databases [dict create before $eco_source round1 $build_dir/eco_round1.odb round2 $build_dir/eco_round2.odb \
                   after $build_dir/5_route.odb]
  eco_measure $when [dict get $databases $when]
  exit
}

# ECO_ROUND=1 swaps and repairs on the frozen database; ECO_ROUND=2 repairs again on the first round's routed
# wires; ECO_ROUND=3 repairs once more on the second round's and gives the result. In run make-signoff-9 (third
# pass) round 2 repaired the counter path to +0.112 ns on estimates for the nets that it resized, and its route
# took that path to -0.042 ns (o21ai_1 _13029_ and its next three stages 0.154 ns later). A third round on those
# routed wires changed 5 cells and 4 nets and measured +0.174 ns (run eco-top-round3-trial-1).
if {$::env(ECO_ROUND) == 1} {
  eco_apply 1 $eco_source $build_dir/eco_before $build_dir/eco_round1.odb
  exit
}
if {$::env(ECO_ROUND) == 2} {
  eco_apply 2 $build_dir/eco_round1.odb $build_dir/eco_round1 $build_dir/eco_round2.odb
  exit
}
eco_apply 3 $build_dir/eco_round2.odb $build_dir/eco_round2 $build_dir/5_route.odb

# FINAL VIEWS
# As the top's finish stage writes them: database, DEF and netlist before extraction, which drops the
# router's patches, then the parasitics by the updated rules, one SPEF a corner. The GDS is merged by make.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
eco_extract $build_dir/6_final

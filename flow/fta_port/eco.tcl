source flow/fta_port/setup.tcl
source flow/lib/eco.tcl
source flow/lib/diodes.tcl
# The ECO's scan-enable tree is named apart from the frozen build's, so that its change report counts it
set ::scan_tree_prefix scan_tree_eco
source eco/scan_enable_tree.tcl

# The frozen final database; ECO_SOURCE may name another routed one. The ECO builds in a folder of its own.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "build/flow/fta_port/8_final.odb"}]
set eco_kit [expr {[info exists ::env(ECO_KIT)] ? $::env(ECO_KIT) : "build/eco/kit"}]
set build_dir [expr {[info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "build/eco/fta_port"}]
set hold_margin_ns 0.08
# Setup is repaired to this margin: in run eco-base-1 round 1's repair left the bank write-data paths at
# +0.012 ns or better and its route took them to -0.104 ns, a loss of 0.116 ns or more
set eco_setup_margin_ns 0.12
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set ::clock_tree_built 1
file mkdir $build_dir

proc eco_load {db} {
  kit_read_timing $::macros
  read_db $db
  eco_constraints
  eco_read_kit
}

# The constraints as sign-off reads them. The partition's func SDC leaves scan_en free, and sign-off times its
# paths at the functional clock: with their setup left out of the ECO (commit 06a2de8), the repair left a new
# sg13g2_buf_1 driving 0.214 pF on the scan-enable trunk and sign-off read -1.31 ns at the clock gates (run
# eco-fix-1). The ECO repairs them as sign-off times them.
proc eco_constraints {} {
  read_constraints $::sdc_flow
  set_propagated_clock [all_clocks]
}

# Round 1 builds scan_en's distribution again for arrival (eco/scan_enable_tree.tcl), after the swap and before the
# estimate and repair
proc eco_level_edits {round} {
  if {$round == 1} {
    scan_tree_rebuild scan_en
  }
}

# Diodes beside the SRAMs' inputs, at the route stage's reach (flow/fta_port/route_procs.tcl), and beside the gates
# that they drive where the net holds none: the route stage placed one beside each such gate, and the legaliser can
# move a new one further than the gate reach, so that each round would add another (flow/fta_top/setup.tcl)
proc eco_level_diodes {round} {
  place_block_diodes_counted eco_round$round $::diode 20.0 100000.0 antenna_sram_eco$round
}

proc eco_route_layers {} {
  kit_routing_layers $::top_signal_layer
}

# ECO_MEASURE=before times the frozen database, round1 the first round's result and after the last
# round's; each writes the SPEFs that time the next round
if {[info exists ::env(ECO_MEASURE)]} {
  set when $::env(ECO_MEASURE)
  set databases [dict create before $eco_source round1 $build_dir/eco_round1.odb round2 $build_dir/eco_round2.odb \
                   after $build_dir/7_route.odb]
  eco_measure $when [dict get $databases $when]

  # The finish script takes the routed database's SPEFs under the route stage's names
  if {$when eq "after"} {
    foreach corner {slow typ fast} {
      file copy -force $build_dir/eco_after.$corner.spef $build_dir/7_route.$corner.spef
    }
  }
  exit
}

# ECO_ROUND=1 swaps and repairs on the frozen database; ECO_ROUND=2 repairs again on the first round's routed
# wires; ECO_ROUND=3 repairs once more on the second round's and gives the result, which the level's finish
# script reads as it reads the flow's routed database. In run defects-build-1 (pass 3) the second round's own
# repair left a new sg13g2_buf_2 (fanout11229) at the end of the scan-enable tree driving 8 SCE pins and 0.275 pF;
# its route measured setup -0.031 ns and sign-off -0.028392 ns. The third round repairs on those routed wires, as
# the top's ECO does.
if {$::env(ECO_ROUND) == 1} {
  eco_apply 1 $eco_source $build_dir/eco_before $build_dir/eco_round1.odb
} elseif {$::env(ECO_ROUND) == 2} {
  eco_apply 2 $build_dir/eco_round1.odb $build_dir/eco_round1 $build_dir/eco_round2.odb
} else {
  eco_apply 3 $build_dir/eco_round2.odb $build_dir/eco_round2 $build_dir/7_route.odb
}

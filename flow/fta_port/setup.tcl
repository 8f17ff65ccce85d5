set design fta_port
# A variant of the flow (another synthesis script, say) builds in a folder of its own
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow/fta_port"}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set bank_count 4

# The flow times both modes' paths in one session: scan_en and test_mode are left free here
set sdc_flow constraints/fta_port.func.sdc

# REPAIR LIMITS OF THE FLOW
# Transitions are held to 1.0 ns as in the top's flow, in place of the kit's 2.507 ns: on release 1.0's
# partition the worst setup path at slow carried 1.80 and 2.46 ns of data slew into an SRAM's write data, where
# the capturing flop's setup time was 0.72 ns (runs/excerpts/fta_port/worst_setup_slow.txt). Placement repairs
# slew with the top's margin of 20%; the routing stages keep their own of 30% (flow/fta_port/route_procs.tcl).
set flow_max_transition_ns 1.0
set repair_slew_margin_pct 20

set top_signal_layer Metal5
set supply_nets {VDD VSS}

foreach library {kit stage checks report scan ties} {
  source flow/lib/$library.tcl
}

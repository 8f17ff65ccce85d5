foreach library {kit stage checks report} { source flow/lib/$library.tcl }
source flow/fta_top/setup.tcl
source flow/lib/eco.tcl
set eco_kit build/eco/kit
set build_dir build/probe
set hold_margin_ns 0.03
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::clock_tree_built 1

# SESSION OF THE ROUND
# As flow/fta_top/eco.tcl defines them
proc eco_load {db} {
  top_read_timing
  read_db $db
  read_constraints $::sdc_flow
  set_propagated_clock [all_clocks]
  eco_read_kit
}
proc eco_route_layers {} {
  kit_routing_layers $::top_signal_layer
  set_global_routing_layer_adjustment TopMetal1 0.0
}
stage_begin probe_round2
set src build/eco/fta_top/eco_round1.odb
eco_load $src
foreach corner {slow typ fast} { read_spef -corner $corner build/eco/fta_top/eco_round1.$corner.spef }
read_constraints $::sdc_flow
set_propagated_clock [all_clocks]
set before [eco_snapshot]

# ROUTES
# PROBE_LOAD=before or after reads the guides into the global router before or after its incremental start;
# none reads nothing, as the round did up to commit a1cd728
eco_route_layers
set load [expr {[info exists ::env(PROBE_LOAD)] ? $::env(PROBE_LOAD) : "none"}]
if {$load eq "before"} { puts "PROBE have_routes before start: [grt::have_routes]" }
global_route -start_incremental
if {$load eq "after"} { puts "PROBE have_routes after start: [grt::have_routes]" }

# REPAIR AS THE ROUND RUNS IT
# The segment files hold the global router's routes; an empty file means it holds none
remove_fillers
eco_swap_banned
eco_legalise $before
puts "PROBE routed [design_is_routed]"
repair_design
write_global_route_segments build/probe/segments_before_rt_$load.txt
# PROBE_DEBUG=1 prints the pin grid points and route segments of every tree the resizer builds
if {[info exists ::env(PROBE_DEBUG)]} {
  set_debug_level RSZ repair_net 2
  set_debug_level RSZ groute_bnet 2
}
catch {repair_timing -setup -hold -hold_margin $::hold_margin_ns -repair_tns 100 -verbose} message
puts "PROBE repair_timing: $message"
write_global_route_segments build/probe/segments_after_rt_$load.txt
if {[info exists ::env(PROBE_END)]} {
  eco_legalise $before
  global_route -end_incremental -verbose
  write_global_route_segments build/probe/segments_end_$load.txt
}

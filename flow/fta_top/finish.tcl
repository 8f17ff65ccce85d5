foreach library {kit stage checks report} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/fta_top/timing.tcl
source flow/fta_top/extracted.tcl
set ::clock_tree_built 1
stage_begin 6_final

top_stage_load 5_repair
set_propagated_clock [all_clocks]

# FINAL VIEWS
# Database, DEF and netlist before extraction, which drops the router's patches
write_db [stage_db 6_final]
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_masters $build_dir/6_final.v
puts "STAGE 6_final saved [stage_db 6_final], 6_final.def, 6_final.v"

# PARASITICS
# The kit's rules at each corner, in a session of their own; sign-off extracts its own for each corner
top_extract [stage_db 6_final] $build_dir/6_final

report_stage_timing
report_stage_area
top_report_path_kinds
top_report_hold_cells
stage_metric runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]

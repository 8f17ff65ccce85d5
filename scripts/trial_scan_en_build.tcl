# Trial (run scan-tree-build-1): scan_en's tree behind the port's input buffer rebuilt for arrival by
# eco/scan_enable_tree.tcl on a partition database under the updated kit, with scan_en's worst setup slack at slow
# on placement estimates before and after, and the design's limit violators after. Writes no database.
# Environment: ECO_KIT and FLOW_HOME (the updated kit), TRIAL_DB (a partition database), TRIAL_OUT (a folder for
# the reports before.rpt, rebuilt.rpt and drv.rpt).
source flow/fta_port/setup.tcl
source flow/lib/eco.tcl
source eco/scan_enable_tree.tcl
set eco_kit $::env(ECO_KIT)
set build_dir $::env(TRIAL_OUT)
set ::clock_tree_built 1
file mkdir $build_dir/reports
proc eco_constraints {} { read_constraints $::sdc_flow; set_propagated_clock [all_clocks] }
stage_begin scan_build
kit_read_timing $::macros
read_db $::env(TRIAL_DB)
remove_fillers
eco_constraints
eco_read_kit
proc scan_worst {label} {
  estimate_parasitics -placement
  set worst none
  foreach pe [find_timing_paths -path_delay max -corner slow -through [get_ports scan_en] -group_path_count 1 -endpoint_path_count 1] {
    set worst [format %.3f [sta::time_sta_ui [$pe slack]]]
  }
  puts "TRIAL $label scan_en_worst $worst all_worst [format %.3f [worst_slack -max -corner slow]] tns [format %.3f [total_negative_slack -max -corner slow]]"
  report_checks -path_delay max -corner slow -through [get_ports scan_en] -group_path_count 3 -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 3 > $::build_dir/$label.rpt
}
scan_worst before
set before [eco_snapshot]
scan_tree_rebuild scan_en
eco_legalise $before
scan_worst rebuilt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/drv.rpt

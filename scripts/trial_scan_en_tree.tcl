# Trial (run scan-tree-trial-1): the scan_en tree of a partition ECO result removed and rebuilt by repair_design,
# with scan_en's worst setup slack at slow on placement estimates before, without the tree and after. Writes no
# database. Environment: ECO_KIT and FLOW_HOME (the updated kit), TRIAL_DB (the ECO's 7_route.odb), TRIAL_OUT.
source flow/fta_port/setup.tcl
source flow/lib/eco.tcl
set eco_kit $::env(ECO_KIT)
set build_dir $::env(TRIAL_OUT)
set ::clock_tree_built 1
file mkdir $build_dir
proc eco_constraints {} { read_constraints $::sdc_flow; set_propagated_clock [all_clocks] }
stage_begin scan_trial
kit_read_timing $::macros
read_db $::env(TRIAL_DB)
remove_fillers
eco_constraints
eco_read_kit
eco_corner_rc
proc scan_worst {label} {
  estimate_parasitics -placement
  set worst none
  foreach pe [find_timing_paths -path_delay max -corner slow -through [get_ports scan_en] -group_path_count 1 -endpoint_path_count 1] {
    set worst [format %.3f [sta::time_sta_ui [$pe slack]]]
  }
  puts "TRIAL $label scan_en_worst $worst all_worst [format %.3f [worst_slack -max -corner slow]]"
}
scan_worst before
# the tree: buffers reached from scan_en's port net through buffers only
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set frontier [list $port_net]
set tree {}
set sinks 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]; set frontier [lrange $frontier 1 end]
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $m]} {
      lappend tree [$inst getName]
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend frontier [$o getNet] } }
    } else { incr sinks }
  }
}
puts "TRIAL tree buffers [llength $tree] sinks $sinks"
set keep [lsearch -all -inline -glob $tree input*]
set drop [lsearch -all -inline -not -glob $tree input*]
puts "TRIAL keeping $keep, removing [llength $drop]"
remove_buffers {*}$drop
scan_worst removed
repair_design -verbose
detailed_placement
scan_worst rebuilt

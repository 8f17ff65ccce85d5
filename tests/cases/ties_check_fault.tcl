# One session of the shared-tie check's test (tests/cases/ties_check_fault.sh): reads the partition's database DB
# (in CI its 3_pdn.odb, where repair_tie_fanout gave each load a tie of its own) and shares its ties as the flow
# does (flow/lib/ties.tcl). With PLANT=1 the grouping is replaced by a planted fault that puts every load of a
# master in one group. The step's own check prints "CHECK ties pass" or stops with "CHECK ties FAIL".
if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  puts "TIES_FAULT FAIL: DB is not set or can't be read"
  exit 1
}
set ::build_dir $::env(OUT)
file mkdir $::build_dir/reports
source flow/lib/stage.tcl
source flow/lib/ties.tcl
set ::stage_name ties_check_fault
if {[info exists ::env(PLANT)] && $::env(PLANT) eq "1"} {
  proc tie_groups {points max_loads macro_boxes max_span} {
    return [list $points]
  }
}
read_db $::env(DB)
share_kit_ties

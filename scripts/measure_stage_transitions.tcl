# Worst data and clock transition at the slow corner of a placed or clock-tree stage database, on the
# placement's wire estimates (the stage's own view, not extracted wires). Run by openroad.
# ODB names the database, SDC the constraints (default: the partition's func), PROPAGATED=1 propagates the
# clocks (after the tree). Prints "STAGE_TRANSITIONS <ODB> data <ns> <pin> clock <ns> <pin> over_1ns <count>".
source flow/lib/kit.tcl
foreach name {ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "STAGE_TRANSITIONS FAIL: $name is not set or can't be read"
    exit 1
  }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/fta_port.func.sdc"}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
foreach file [kit_liberty slow $macros] {
  read_liberty $file
}
read_db $::env(ODB)
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
kit_set_rc
estimate_parasitics -placement

set worst [dict create data {0.0 none} clock {0.0 none}]
set over 0
set measured 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  incr measured
  set kind [expr {[get_property $pin is_clock] ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if {$slew > 1.0} {
    incr over
  }
}
if {$measured == 0} {
  puts "STAGE_TRANSITIONS FAIL: no pin was measured"
  exit 1
}
lassign [dict get $worst data] data_slew data_pin
lassign [dict get $worst clock] clock_slew clock_pin
puts [format "STAGE_TRANSITIONS %s data %.3f %s clock %.3f %s over_1ns %d of %d" \
        [file tail $::env(ODB)] $data_slew $data_pin $clock_slew $clock_pin $over $measured]

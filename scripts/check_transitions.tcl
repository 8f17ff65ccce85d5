# TRANSITIONS AT THE SLOW CORNER (the project's own check; sign-off judges the kit's limits)
# Run by OpenSTA (sta). Every pin and port of a final netlist with its extracted SPEF, at the slow corner, must
# have a transition of at most LIMIT_NS (default 1.0 ns), on data and clock nets alike.
# - A partition alone: PORT_NETLIST and PORT_SPEF.
# - A top: TOP_NETLIST, PORT_NETLIST, TOP_SPEF and PORT_SPEF, linked flat by scripts/flat_load.tcl, so that
#   the top's nets are timed with the partitions' real drivers and loads.
# The level's func SDC is read without its case analysis, so that the nets that a mode holds constant
# (scan_en, test_mode) get a transition too. REPORT names the listing of every pin over the limit.
# The last line is "TRANSITIONS pass" or "TRANSITIONS FAIL"; a run that measures no pin fails.

set limit [expr {[info exists ::env(LIMIT_NS)] ? double($::env(LIMIT_NS)) : 1.0}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "transitions.rpt"}]
set flat [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]

if {$flat} {
  set ::env(CORNER) slow
  source scripts/flat_load.tcl
  set sdc constraints/fta_top.func.sdc
} else {
  source flow/lib/kit.tcl
  proc fail {message} {
    puts "TRANSITIONS FAIL: $message"
    exit 1
  }
  foreach name {PORT_NETLIST PORT_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      fail "$name is not set or can't be read"
    }
  }
  foreach file [kit_liberty slow RM_IHPSG13_1P_512x64_c2_bm_bist] {
    read_liberty $file
  }
  read_verilog $::env(PORT_NETLIST)
  link_design fta_port
  sta::redirect_string_begin
  read_spef $::env(PORT_SPEF)
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation printed no count"
  }
  if {$partial > 0} {
    fail "$partial drivers annotated in part by $::env(PORT_SPEF)"
  }
  set sdc constraints/fta_port.func.sdc
}

# CONSTRAINTS, without case analysis
set ::clock_tree_built 1
rename ::set_case_analysis ::set_case_analysis_kept
set ::case_analysis_left_out 0
proc ::set_case_analysis {args} {
  incr ::case_analysis_left_out
}
set failed [catch {source $sdc} message]
rename ::set_case_analysis {}
rename ::set_case_analysis_kept ::set_case_analysis
if {$failed} {
  puts "TRANSITIONS FAIL: reading $sdc: $message"
  exit 1
}
set_propagated_clock [all_clocks]
puts "TRANSITIONS $sdc read, $::case_analysis_left_out set_case_analysis lines left out"

# MEASURE
# A pin's transition is its worst of rise and fall, in the Liberty's unit (ns); a pin on a clock network
# (is_clock) counts as clock, any other as data. Ports count as pins.
# Ports have no is_clock: a port is clock if a clock is defined on it
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set measured 0
set unmeasured 0
# Pins over the limit by where they lie: the level itself, or a partition instance of a flat top
set over_by_place [dict create level 0]
set over {}
set worst [dict create data {0.0 none} clock {0.0 none}]
foreach object [concat [get_pins -quiet -hierarchical *] [get_ports -quiet *]] {
  if {[sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]} continue
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    incr unmeasured
    continue
  }
  incr measured
  set name [get_full_name $object]
  if {[sta::object_type $object] eq "Port"} {
    set kind [expr {$name in $clock_ports ? "clock" : "data"}]
  } else {
    set kind [expr {[get_property $object is_clock] ? "clock" : "data"}]
  }
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > $limit} {
    lappend over [list $slew $kind $name]
    set place [expr {[regexp {^(u_port[0-9])/} $name -> instance] ? $instance : "level"}]
    dict incr over_by_place $place
  }
}

set file [open $report w]
puts $file "# Pins over $limit ns at the slow corner, worst first: transition (ns), kind, pin"
foreach item [lsort -real -decreasing -index 0 $over] {
  puts $file [format "%.4f %s %s" {*}$item]
}
close $file

foreach kind {data clock} {
  lassign [dict get $worst $kind] slew name
  puts [format "TRANSITIONS worst %s: %.4f ns at %s" $kind $slew $name]
}
puts "TRANSITIONS over $limit ns by place: $over_by_place"
puts "TRANSITIONS $measured pins and ports measured, $unmeasured without a transition; [llength $over] over $limit ns (listing $report)"
if {$measured == 0} {
  puts "TRANSITIONS FAIL: no pin was measured"
  exit 1
}
if {[llength $over] > 0} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "TRANSITIONS over: %.4f ns %s %s" {*}$item]
  }
  puts "TRANSITIONS FAIL: [llength $over] pins over $limit ns at the slow corner"
  exit 1
}
puts "TRANSITIONS pass: every pin at or under $limit ns at the slow corner"

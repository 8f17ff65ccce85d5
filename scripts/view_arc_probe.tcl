# ODB and SPEF: the partition's final database and a corner's SPEF; VIEW: its Liberty view of that corner;
# PINS: output and load (pF) pairs, the loads as the SDC sets them; CORNER: slow unless set.
# Each output's latest and earliest arrival from clk in the view's own session (a step at clk, the SDC's
# loads), with the SDC's derates and without them, beside the view's clock-to-output arc at the same load:
# whether the arcs carry the derates that the top applies to them again.
foreach library {kit stage view} {
  source flow/lib/$library.tcl
}
source flow/fta_port/setup.tcl

proc fail {message} {
  puts "ARC_PROBE FAIL: $message"
  exit 1
}

foreach name {ODB SPEF VIEW PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(VIEW)] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
if {![dict exists $kit_corners $corner]} {
  fail "CORNER is '$corner', not one of [dict keys $kit_corners]"
}
foreach file [kit_liberty $corner $macros] {
  read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
view_read_constraints $sdc_flow

set handle [open $::env(VIEW)]
set text [read $handle]
close $handle

# Linear lookup of the view's rising clock-to-output arc of PIN at LOAD (pF)
proc view_arc {text pin load} {
  set range [view_pin_range $text $pin]
  if {$range eq ""} {
    fail "the view has no pin $pin"
  }
  set block [string range $text {*}$range]
  if {![regexp {related_pin : "clk";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} \
          $block -> index values]} {
    fail "$pin has no rising clock-to-output arc in the view"
  }
  set index [lmap value [split $index ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    if {$load <= $high || $i == [llength $index] - 2} {
      set fraction [expr {($load - $low) / ($high - $low)}]
      return [expr {[lindex $values $i] + $fraction * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
    }
  }
}

# Latest (max) or earliest (min) rising arrival at an output port, from the worst path to it
proc arrival {pin {side max}} {
  if {[get_ports -quiet $pin] eq ""} {
    fail "the database has no port $pin"
  }
  set path_end [lindex [find_timing_paths -path_delay $side -rise_to [get_ports $pin] -group_path_count 1 \
                          -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    fail "no path to $pin"
  }
  return [sta::time_sta_ui [$path_end data_arrival_time]]
}

set derated {}
foreach {pin load} $::env(PINS) {
  dict set derated $pin [list [arrival $pin max] [arrival $pin min]]
}
set_timing_derate -late 1.0
set_timing_derate -early 1.0
foreach {pin load} $::env(PINS) {
  lassign [dict get $derated $pin] late early
  puts [format "ARC_PROBE %s %s load %.3f pF: derated late %.4f early %.4f ns, underated late %.4f early %.4f ns, view arc %.4f ns" \
          $corner $pin $load $late $early [arrival $pin max] [arrival $pin min] [view_arc $text $pin $load]]
}

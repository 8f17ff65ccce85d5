# Reports the partition's scan-enable tree: its buffers by master with their area, its depth, the worst transition
# on its nets and scan_en's worst setup slack at slow (the functional mode leaves scan_en free with the north-edge
# budget, so its paths are timed there), to the scan flops' and to the clock gates' enable pins.
# ODB: the database; SPEF_PREFIX: optional parasitics, PREFIX.CORNER.spef for each corner, else the routed wires
# are extracted or the placed ones estimated. INSTANCE_POWER: optional sign-off instances.tsv, whose power of the
# tree's buffers is summed.
source flow/fta_port/setup.tcl
source eco/scan_enable_tree.tcl

kit_read_timing $macros
read_db $::env(ODB)
kit_set_rc
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF_PREFIX)]} {
  foreach corner [dict keys $kit_corners] {
    read_spef -corner $corner $::env(SPEF_PREFIX).$corner.spef
  }
  set parasitics "read from [file tail $::env(SPEF_PREFIX)].CORNER.spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
# Before the clock tree the clock stays ideal, as the flow times it there
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
read_sdc $sdc_flow
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# Paths from the build folder down, so that the report names no machine
proc build_path {path} {
  set parts [file split $path]
  set start [lsearch -exact -all $parts build]
  return [file join {*}[lrange $parts [expr {[llength $start] ? [lindex $start end] : [llength $parts] - 4}] end]]
}
puts "SCAN_TREE_REPORT [build_path $::env(ODB)], parasitics $parasitics, clock [expr {$tree_built ? "propagated" : "ideal"}]"

# THE TREE
# The port's input buffer and every buffer behind it, as the tree builder finds them
lassign [scan_tree_find scan_en] root buffers sinks diodes
set tree [concat [list $root] $buffers]
if {[llength $sinks] == 0} {
  error "SCAN_TREE_REPORT FAIL: scan_en reaches no pin"
}
set masters [dict create]
set total_area 0.0
foreach inst $tree {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict update masters [$master getName] entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
  set total_area [expr {$total_area + $area}]
}
foreach name [lsort [dict keys $masters]] {
  lassign [dict get $masters $name] count area
  puts [format "SCAN_TREE master %-14s %5d buffers %10.1f um2" $name $count $area]
}
puts [format "SCAN_TREE total %d buffers %.1f um2: input buffer %s (%s) and %d behind it; %d sink pins, %d antenna diodes" \
        [llength $tree] $total_area [$root getName] [[$root getMaster] getName] [llength $buffers] [llength $sinks] [llength $diodes]]

# Buffers between the port and each sink pin
set depths [dict create]
foreach iterm $sinks {
  set depth 0
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr depths $depth
}
puts "SCAN_TREE depth (buffers from the port: sink pins) [join [lmap {depth count} [lsort -stride 2 -integer -index 0 $depths] {string cat $depth ": " $count}] {, }]"

# TRANSITIONS AND TIMING AT SLOW
proc sta_pin {iterm} {
  return [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
}

# The worst transition at the tree's sink pins and buffer inputs
set worst_slew 0.0
set worst_pin ""
foreach iterm [concat $sinks [lmap inst $buffers {$inst findITerm A}]] {
  set pin [sta_pin $iterm]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "SCAN_TREE worst transition at slow %.3f ns at %s" $worst_slew $worst_pin]

# The flops' and the clock gates' pins apart: a gate's enable is captured about a subtree's insertion earlier
set flop_pins {}
set gate_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] in $scan_tree_gate_masters} {
    lappend gate_pins [sta_pin $iterm]
  } else {
    lappend flop_pins [sta_pin $iterm]
  }
}
foreach {label pins} [list "scan flops" $flop_pins "clock gates" $gate_pins] {
  if {[llength $pins] == 0} {
    puts "SCAN_TREE setup at slow to the $label: none in the design"
    continue
  }
  set path_ends [find_timing_paths -path_delay max -corner slow -through [get_ports scan_en] -to $pins \
                   -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    error "SCAN_TREE_REPORT FAIL: no timed path through scan_en to the $label"
  }
  set path_end [lindex $path_ends 0]
  puts [format "SCAN_TREE setup at slow to the %s (%d pins), worst: slack %.3f ns, arrival %.3f ns at %s" \
          $label [llength $pins] [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [[$path_end path] arrival]] \
          [get_full_name [$path_end pin]]]
}

# POWER
# Sign-off's instance power of the tree's buffers, in mW; every buffer must have a row
if {[info exists ::env(INSTANCE_POWER)]} {
  set names [dict create]
  foreach inst $tree {
    dict set names [$inst getName] 1
  }
  set handle [open $::env(INSTANCE_POWER)]
  gets $handle
  set found 0
  set power 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "SCAN_TREE_REPORT FAIL: unparsed row in $::env(INSTANCE_POWER): $line"
    }
    if {[dict exists $names [lindex $fields 0]]} {
      incr found
      set power [expr {$power + [lindex $fields 5]}]
    }
  }
  close $handle
  if {$found != [llength $tree]} {
    error "SCAN_TREE_REPORT FAIL: $found of [llength $tree] tree buffers have a row in $::env(INSTANCE_POWER)"
  }
  puts [format "SCAN_TREE power %.4f mW over %d buffers (%s)" [expr {$power * 1e3}] $found [build_path $::env(INSTANCE_POWER)]]
}

# CELLS THAT A REPAIR CHANGED, AND NETS LEFT OPEN
# A repair on a routed database keeps every wire that it does not release. repair_timing's pin swaps
# (RSZ-0043) move nets between the pins of a cell that keeps its place and its master, so a list of changed
# cells made from places and masters alone misses them: their nets kept wires that end on the other pin. In
# run make-signoff-8 two such swaps in the top's repair left two nets open, and sign-off's routing, LVS and
# parasitics checks failed on them. A cell's signature here therefore holds its pins' nets too.

# Place, orientation, master and the net on each signal pin of a cell
proc cell_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

# Every cell's signature but fill, by name
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set signatures [$inst getName] [cell_signature $inst]
  }
  return $signatures
}

# Cells that are new, or whose place, orientation, master or pin nets differ from the given signatures
proc cells_changed_since {signatures} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [cell_signature $inst]} continue
    lappend changed $inst
  }
  return $changed
}

# The loaded SPEFs must reach every load of every driver. A net whose wire misses a pin is annotated in part
# (OpenSTA: partially unannotated drivers); that is an open, and the stage stops. A report that does not
# parse fails too.
proc require_connected_parasitics {where} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial]} {
    error "CHECK opens fail: $where: no count of partially annotated drivers in report_parasitic_annotation"
  }
  stage_metric partially_annotated_drivers $partial
  if {$partial > 0} {
    set start [string first "partially unannotated drivers" $report]
    puts [string range $report $start [expr {$start + 2000}]]
    error "CHECK opens fail: $where: $partial drivers whose wires miss a load (an open net)"
  }
  puts "CHECK opens pass: $where: every driver's wire reaches all its loads"
}

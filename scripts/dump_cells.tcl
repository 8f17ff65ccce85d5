# Counts the instances of the database ODB by kind into the tab-separated file OUT, one line a kind:
# kind, instances, area in um2. Kinds follow the master and the name that the flow's tools give.
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    error "DUMP_CELLS FAIL: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# KIND OF AN INSTANCE
# Fill is the router's spacer; every other kind is a placed cell. Cells that the resizer, the clock tree and
# the diode insertion add are named by their tool; everything else comes from the netlist.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
    return fill
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return antenna_diode
  }
  if {[regexp {^(clkbuf|clkload|clkinv|cts)_?} $name]} {
    return clock_tree
  }
  if {[regexp {^hold[0-9]} $name]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]} $name]} {
    return port_buffer
  }
  if {[regexp {^sg13g2_tie(hi|lo)} $master_name]} {
    return tie
  }
  # The scan-enable tree that eco/scan_enable_tree.tcl builds (scan_tree_*, the ECO's scan_tree_eco_*) takes the
  # place of the buffers that repair_design grew on scan_en up to release 1.0, which this counts as repair
  if {[$inst getSourceType] eq "TIMING" || [string match scan_tree_* $name]} {
    return repair
  }
  return netlist
}

set kinds {netlist clock_tree port_buffer repair hold tie antenna_diode fill macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# A database without cells has nothing to count
if {$count(netlist) == 0} {
  error "DUMP_CELLS FAIL: no netlist cell in $::env(ODB)"
}
set handle [open $::env(OUT) w]
foreach kind $kinds {
  puts $handle [join [list $kind $count($kind) [format %.1f $area($kind)]] \t]
}
close $handle
puts "DUMP_CELLS [llength [$block getInsts]] instances into $::env(OUT)"

# The setup slack that an ECO round's repair read at its end, rebuilt from the round's routed result: the nets
# on the pins of every cell that the round added, moved or resized are estimated from placement, as the repair
# saw them, and every other net keeps its extracted wires. Run with the ECO's kit as FLOW_HOME.
#   LEVEL          fta_port or fta_top
#   START_DB       the round's start database; with PLACES_OUT, its cells' places are written there and nothing
#                  else is done
#   DB             the round's routed result
#   PLACES         the start database's places, as PLACES_OUT wrote them with the same flow/lib/eco.tcl
#   SPEF_PREFIX    the result's extraction, PREFIX.CORNER.spef
#   CORNER_RC      1: each corner estimated at its own capacitance (eco_corner_rc); 0: setRC.tcl alone, as the
#                  ECO estimated before that
#   PARTITION_VIEWS  the partition's views (top only)
#   SDC            the functional SDC of the build's commit, in place of the level's own
#   OUT            report of the worst setup paths at slow
proc fail {message} {
  puts "ECO_REPAIR_READING FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "REQUIRED"} {
    fail "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
  return $path
}

set level [setting LEVEL REQUIRED]
if {$level ni {fta_port fta_top}} {
  fail "LEVEL is $level: fta_port or fta_top"
}
foreach library {kit stage checks report} {
  source flow/lib/$library.tcl
}
source flow/$level/setup.tcl
source flow/lib/eco.tcl
set sdc_flow [require_file [setting SDC $sdc_flow]]

# START PLACES
if {[setting PLACES_OUT ""] ne ""} {
  read_db [require_file [setting START_DB REQUIRED]]
  set handle [open $::env(PLACES_OUT) w]
  puts $handle [eco_places]
  close $handle
  puts "ECO_REPAIR_READING places of $::env(START_DB) into $::env(PLACES_OUT)"
  exit
}

# LOAD
kit_read_timing $macros
if {$level eq "fta_top"} {
  foreach corner [dict keys $kit_corners] {
    read_liberty -corner $corner [require_file [top_partition_liberty $corner]]
  }
}
read_db [require_file [setting DB REQUIRED]]
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
kit_set_rc
set corner_rc [setting CORNER_RC REQUIRED]
if {$corner_rc eq "1"} {
  eco_corner_rc
} elseif {$corner_rc ne "0"} {
  fail "CORNER_RC is $corner_rc: 0 or 1"
}

# NETS THAT THE ROUND CHANGED
# As eco_moved_cells and eco_release_nets find them; fill, diodes and tie cells aside
set handle [open [require_file [setting PLACES REQUIRED]]]
set places [read $handle]
close $handle
# The result's cells are described by the same eco_places as the start's, so that the comparison follows
# whatever that procedure records
set now [eco_places]
set changed [dict create]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} continue
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [dict get $now $name]} continue
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set changed [$net getName] 1
  }
}
puts "ECO_REPAIR_READING $cells cells added, moved or resized; [dict size $changed] nets estimated"
if {$cells == 0} {
  fail "no cell differs from the start database: PLACES is not this round's start"
}

# PARASITICS
# Each corner's SPEF without the changed nets' entries, and the estimate of those nets appended, as
# eco_read_parasitics gives them (a SPEF read alone would leave them their pins alone)
set prefix [setting SPEF_PREFIX REQUIRED]
set scratch [file dirname [setting OUT REQUIRED]]
set ::build_dir $scratch
estimate_parasitics -placement -spef_file $scratch/estimate.spef
foreach corner [dict keys $kit_corners] {
  set source [open [require_file $prefix.$corner.spef]]
  set filtered $scratch/without_changed.$corner.spef
  set target [open $filtered w]
  set names [dict create]
  set skipping 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set skipping [dict exists $changed $name]
      incr dropped $skipping
    }
    if {!$skipping} {
      puts $target $line
    }
    if {$skipping && [string match {\*END*} $line]} {
      set skipping 0
    }
  }
  close $source
  close $target
  if {$dropped == 0} {
    fail "$prefix.$corner.spef holds none of the changed nets"
  }
  set merged $scratch/merged.$corner.spef
  set appended [eco_merge_spef $filtered $scratch/estimate_$corner.spef $merged]
  read_spef -corner $corner $merged
  puts "ECO_REPAIR_READING $corner: $dropped of [dict size $changed] changed nets dropped from the SPEF, $appended nets estimated"
}
read_constraints $sdc_flow
set_propagated_clock [all_clocks]

# READING
puts [format "ECO_REPAIR_READING worst setup slack at slow %.4f ns (corner RC %s)" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] $corner_rc]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 4 > $::env(OUT)

# Each pin of DETAIL, a file of endpoint pins: its worst path in full
set detail [setting DETAIL ""]
if {$detail ne ""} {
  set handle [open [require_file $detail]]
  foreach name [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] ""] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$name is no pin of $level"
    }
    report_checks -path_delay max -corner slow -to $pin -fields {capacitance slew fanout} -digits 4 >> $::env(OUT)
  }
  close $handle
}

# Read-back of one level's netlist, as an integrator links it: against the LEF and Liberty of its cells and
# macros, then its SPEF of each corner and one mode's SDC on the linked netlist. Every fault is printed as a
# HANDOFF READ FAIL line and the session exits 1; a message of the tool's own at warning level or above is a
# fault too.
set design $::env(HANDOFF_DESIGN)
set faults 0

proc fault {text} {
  puts "HANDOFF READ FAIL: $text"
  incr ::faults
}

proc finish {} {
  if {$::faults} {
    puts "HANDOFF READ FAIL: $::faults faults in the netlist read-back of $::design"
    exit 1
  }
  puts "HANDOFF READ pass: netlist of $::design"
  exit 0
}

# Liberty cells that the cell LEF leaves out on purpose (the cells that the kit update bans); OpenROAD names
# every Liberty cell without a LEF master in one ORD-2056 warning, which passes only when it names no other cell
set without_lef [expr {[info exists ::env(HANDOFF_CELLS_WITHOUT_LEF)] ? $::env(HANDOFF_CELLS_WITHOUT_LEF) : {}}]

proc cells_without_lef {printed} {
  set names {}
  set listing 0
  foreach line [split $printed \n] {
    if {[string match {\[WARNING ORD-2056\]*} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } else {
      set listing 0
    }
  }
  return [lsort -unique $names]
}

# A command whose own messages hold a warning or an error fails
proc read_quiet {what command} {
  if {[catch {tee -variable printed $command} message]} {
    fault "$what: $message"
    return 0
  }
  set bad [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $printed]
  if {[llength $bad] && [llength $::without_lef]} {
    set unlisted [lmap cell [cells_without_lef $printed] {expr {$cell in $::without_lef ? [continue] : $cell}}]
    if {[llength $unlisted] == 0} {
      set bad [lsearch -all -inline -not -glob $bad {\[WARNING ORD-2056\]*}]
      if {[llength [cells_without_lef $printed]]} {
        puts "HANDOFF READ $what: Liberty cells without a LEF master, all left out on purpose:\
          [cells_without_lef $printed]"
      }
    }
  }
  if {[llength $bad]} {
    fault "$what: [llength $bad] messages, the first: [lindex $bad 0]"
    return 0
  }
  return 1
}

# CELLS AND MACROS
foreach file $::env(HANDOFF_LEFS) {
  read_quiet "LEF $file" [list read_lef $file]
}
set corners [lsort -unique [dict keys $::env(HANDOFF_LIBS)]]
define_corners {*}$corners
foreach {corner file} $::env(HANDOFF_LIBS) {
  read_quiet "Liberty $corner $file" [list read_liberty -corner $corner $file]
}

# NETLIST
read_quiet "netlist $::env(HANDOFF_NETLIST)" [list read_verilog $::env(HANDOFF_NETLIST)]
if {![read_quiet "link of $design" [list link_design $design]]} {
  finish
}
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {$instances == 0} {
  fault "link: $design holds no instance"
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach inst [get_cells -quiet *] {
  if {[get_property $inst ref_name] ni [dict keys $masters]} {
    fault "link: [get_full_name $inst] is a [get_property $inst ref_name] with no physical master"
  }
}
puts "HANDOFF READ netlist $design: $instances instances of [dict size $masters] masters, linked"

# PORTS AGAINST THE ABSTRACT
if {[info exists ::env(HANDOFF_PINS)]} {
  set handle [open $::env(HANDOFF_PINS)]
  set pins [lsort [split [string trim [read $handle]] \n]]
  close $handle
  set ports [lsort [lmap port [get_ports -quiet *] {get_full_name $port}]]
  if {$ports ne $pins} {
    set only_netlist [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
    set only_abstract [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
    fault "ports differ from the abstract's pins: only in the netlist [lrange $only_netlist 0 4],\
      only in the abstract [lrange $only_abstract 0 4]"
  } else {
    puts "HANDOFF READ ports of $design: [llength $ports], the abstract's signal pins"
  }
}

# PARASITICS
# Nets that have a driver and at least one load must all be annotated. A driver on no net, or on a net without
# a load, has no wire to extract, so the SPEF holds nothing for it; those are counted and named, not failed.
proc driver_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return ""
    }
    return [$bterm getNet]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Loads, or drivers with -drivers: a cell's input is a load and a port's input a driver
proc net_loads {net {which loads}} {
  set cell_types [expr {$which eq "loads" ? {INPUT INOUT} : {OUTPUT INOUT}}]
  set port_types [expr {$which eq "loads" ? {OUTPUT INOUT} : {INPUT INOUT}}]
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in $cell_types} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in $port_types} {
      incr count
    }
  }
  return $count
}

set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[net_loads $net] > 0 && [net_loads $net drivers] > 0} {
    incr wired
  }
}
foreach {corner file} [expr {[info exists ::env(HANDOFF_SPEFS)] ? $::env(HANDOFF_SPEFS) : {}}] {
  if {![read_quiet "SPEF $corner $file" [list read_spef -name $corner -corner $corner $file]]} continue
  tee -quiet -variable report [list report_parasitic_annotation -name $corner -report_unannotated]
  set section ""
  set no_net {}
  set no_load {}
  set missing {}
  foreach line [split [string trimright $report \n] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      set expected($kind) $count
      set listed($kind) 0
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      incr listed($section)
      set net [driver_net $name]
      if {$section eq "unannotated" && ($net eq "" || $net eq "NULL")} {
        lappend no_net $name
      } elseif {$section eq "unannotated" && [net_loads $net] == 0} {
        lappend no_load $name
      } else {
        lappend missing "$name ($section)"
      }
    } else {
      fault "SPEF $corner: unparsed line of the annotation report: '$line'"
    }
  }
  foreach kind {unannotated {partially unannotated}} {
    if {![info exists expected($kind)] || $listed($kind) != $expected($kind)} {
      fault "SPEF $corner: the annotation report gives no complete list of $kind drivers"
    }
  }
  if {[info exists ::env(HANDOFF_UNWIRED_OUT)]} {
    set handle [open $::env(HANDOFF_UNWIRED_OUT) a]
    foreach name $no_net {
      puts $handle "$corner no_net $name"
    }
    foreach name $no_load {
      puts $handle "$corner no_load $name"
    }
    close $handle
  }
  if {[llength $missing]} {
    fault "SPEF $corner: [llength $missing] drivers with loads and no parasitics, the first: [lrange $missing 0 4]"
  } else {
    puts "HANDOFF READ SPEF $corner $design: $wired nets with a driver and a load, all annotated; without\
      parasitics, as they have no wire: [llength $no_net] drivers on no net ([lrange $no_net 0 2] ...),\
      [llength $no_load] on a net without a load ([lrange $no_load 0 2] ...)"
  }
  unset -nocomplain expected listed
}

# CONSTRAINTS OF ONE MODE
if {[info exists ::env(HANDOFF_SDC)]} {
  if {[read_quiet "SDC $::env(HANDOFF_SDC)" [list read_sdc $::env(HANDOFF_SDC)]]} {
    puts "HANDOFF READ SDC $::env(HANDOFF_SDC): [llength [all_clocks]] clocks, no warning"
  }
}

finish

# Reports the partition's clock tree as built: its cells by master and role (buffers and inverters that drive
# clock nets, dummy loads that the tree builder hangs on them to balance, clock gates), their area and, from
# sign-off's instance power, their power; then each clock gate with the registers and buffers below it.
# ODB: the database; INSTANCE_POWER: optional sign-off instances.tsv of the same build (every tree cell must have
# a row in it); OUT: optional file that receives the report as well.
foreach name {ODB} {
  if {![info exists ::env($name)]} {
    error "CLOCK_TREE FAIL: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set root_port clk

# ROLE OF A CELL ON A CLOCK NET
proc clock_role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return gate
  }
  if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return dummy_load
    }
    return buffer
  }
  return register
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# WALK FROM THE PORT
# Breadth first through buffers and gates; each cell is met once. For every gate, the gate that it hangs below
# (or the port) is kept, so that each gate's subtree can be counted.
set bterm [$block findBTerm $root_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "CLOCK_TREE FAIL: no net on port $root_port"
}
set tree {}
set registers 0
set srams 0
set diodes 0
set other_pins {}
set parent_gate [dict create]
set gate_registers [dict create]
set frontier [list [list [$bterm getNet] port 0]]
set seen [dict create]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net gate depth
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set role [clock_role $inst]
    switch $role {
      buffer {
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend tree [list $inst $role $gate]
        lappend frontier [list [[$inst getFirstOutput] getNet] $gate [expr {$depth + 1}]]
      }
      dummy_load {
        lappend tree [list $inst $role $gate]
      }
      gate {
        # A gate's enable pins are data: only its clock input leads on
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          lappend other_pins [$inst getName]/[[$iterm getMTerm] getName]
          continue
        }
        lappend tree [list $inst $role $gate]
        dict set parent_gate [$inst getName] $gate
        lappend frontier [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}]]
      }
      sram {
        incr srams
      }
      diode {
        incr diodes
      }
      register {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *CLK* [[$iterm getMTerm] getName]]} {
          lappend other_pins [$inst getName]/[[$iterm getMTerm] getName]
          continue
        }
        incr registers
        dict lappend gate_registers $gate [$inst getName]
      }
    }
  }
}
if {$registers == 0} {
  error "CLOCK_TREE FAIL: port $root_port reaches no register"
}
# A clock that reaches a data pin is a fault of the netlist, not of this report, but it must not pass unseen
if {[llength $other_pins]} {
  puts "CLOCK_TREE NOTE: the clock reaches [llength $other_pins] pins that are no clock input, such as [lrange $other_pins 0 4]"
}

# POWER
# Sign-off's instance power, in W: internal, switching (the cell's output net), leakage, total
set power [dict create]
if {[info exists ::env(INSTANCE_POWER)]} {
  set wanted [dict create]
  foreach entry $tree {
    dict set wanted [string map {\\ {}} [[lindex $entry 0] getName]] 1
  }
  set handle [open $::env(INSTANCE_POWER)]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "CLOCK_TREE FAIL: unparsed row in $::env(INSTANCE_POWER): $line"
    }
    if {[dict exists $wanted [lindex $fields 0]]} {
      dict set power [lindex $fields 0] [lrange $fields 2 5]
    }
  }
  close $handle
  if {[dict size $power] != [dict size $wanted]} {
    error "CLOCK_TREE FAIL: [dict size $power] of [dict size $wanted] tree cells have a row in $::env(INSTANCE_POWER)"
  }
}
set with_power [dict size $power]

# CELLS BY ROLE AND MASTER
set lines {}
proc out {line} {
  lappend ::lines $line
  puts $line
}
# Paths from the build folder down, so that the report names no machine
proc build_path {path} {
  set parts [file split $path]
  set start [lsearch -exact -all $parts build]
  return [file join {*}[lrange $parts [expr {[llength $start] ? [lindex $start end] : [llength $parts] - 4}] end]]
}
out "CLOCK_TREE [build_path $::env(ODB)]"
if {$with_power} {
  out "CLOCK_TREE power from [build_path $::env(INSTANCE_POWER)]"
}
out [format "%-12s %-16s %6s %10s %10s %10s %10s %10s" role master cells area_um2 internal_mW switching_mW leakage_mW total_mW]
set sums [dict create]
foreach entry $tree {
  lassign $entry inst role
  set key [list $role [[$inst getMaster] getName]]
  set figures [list 1 [area_um2 $inst]]
  if {$with_power} {
    lappend figures {*}[dict get $power [string map {\\ {}} [$inst getName]]]
  } else {
    lappend figures 0 0 0 0
  }
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0 0 0 0 0}
  }
  dict set sums $key [lmap a [dict get $sums $key] b $figures {expr {$a + $b}}]
}
proc power_cell {watts} {
  if {!$::with_power} {
    return "-"
  }
  return [format %.4f [expr {$watts * 1e3}]]
}
set totals [dict create]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $sums]]] {
  lassign [dict get $sums $key] count area internal switching leakage total
  out [format "%-12s %-16s %6d %10.1f %10s %10s %10s %10s" {*}$key $count $area [power_cell $internal] \
         [power_cell $switching] [power_cell $leakage] [power_cell $total]]
  set role [lindex $key 0]
  if {![dict exists $totals $role]} {
    dict set totals $role {0 0 0 0 0 0}
  }
  dict set totals $role [lmap a [dict get $totals $role] b [dict get $sums $key] {expr {$a + $b}}]
}
set all {0 0 0 0 0 0}
foreach role [lsort [dict keys $totals]] {
  lassign [dict get $totals $role] count area internal switching leakage total
  out [format "%-12s %-16s %6d %10.1f %10s %10s %10s %10s" $role all $count $area [power_cell $internal] \
         [power_cell $switching] [power_cell $leakage] [power_cell $total]]
  set all [lmap a $all b [dict get $totals $role] {expr {$a + $b}}]
}
lassign $all count area internal switching leakage total
out [format "%-12s %-16s %6d %10.1f %10s %10s %10s %10s" tree all $count $area [power_cell $internal] \
       [power_cell $switching] [power_cell $leakage] [power_cell $total]]
out "CLOCK_TREE sinks: $registers register clock pins, $srams SRAM clock pins; $diodes antenna diodes on clock nets"

# GATES AND THEIR SUBTREES
# Registers directly below each gate, buffers and dummy loads between the gate and them
set below [dict create]
foreach entry $tree {
  lassign $entry inst role gate
  if {$role ne "gate"} {
    dict lappend below $gate $role
  }
}
out [format "%-48s %-16s %9s %8s %6s" gate master registers buffers dummy]
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tree] {
  lassign $entry inst role
  if {$role ne "gate"} continue
  set name [$inst getName]
  set roles [expr {[dict exists $below $name] ? [dict get $below $name] : {}}]
  set count [expr {[dict exists $gate_registers $name] ? [llength [dict get $gate_registers $name]] : 0}]
  out [format "%-48s %-16s %9d %8d %6d" [string map {\\ {}} $name] [[$inst getMaster] getName] $count \
         [llength [lsearch -all $roles buffer]] [llength [lsearch -all $roles dummy_load]]]
}
set free [expr {[dict exists $gate_registers port] ? [llength [dict get $gate_registers port]] : 0}]
out "CLOCK_TREE registers on no gate: $free"

if {[info exists ::env(OUT)]} {
  set handle [open $::env(OUT) w]
  puts $handle [join $lines \n]
  close $handle
}

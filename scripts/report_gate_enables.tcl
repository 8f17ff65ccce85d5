# Run by OpenSTA (sta), one corner a session, from mk/gates.mk. The top is linked flat by scripts/flat_load.tcl.
# The fast session writes hold at GATE to TABLE; the slow session reads it as HOLD and gives the verdict.
set gate_cell sg13g2_slgcp_1
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc fail {message} {
  puts "GATE ENABLES FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set level [setting LEVEL]
set corner [setting CORNER]
set sdc [setting SDC]
if {$level ni {fta_port fta_top}} {
  fail "LEVEL is $level: fta_port or fta_top"
}
if {![dict exists $spef_names $corner]} {
  fail "CORNER is $corner: slow or fast"
}
set spef_name [dict get $spef_names $corner].spef
set signoff [setting SIGNOFF]
set netlist $signoff/layout/final.v
set spef $signoff/parasitics/$spef_name
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}

# NETLIST AND PARASITICS
if {$level eq "fta_top"} {
  set port_signoff [setting PORT_SIGNOFF]
  set ::env(TOP_NETLIST) $netlist
  set ::env(TOP_SPEF) $spef
  set ::env(PORT_NETLIST) $port_signoff/layout/final.v
  set ::env(PORT_SPEF) $port_signoff/parasitics/$spef_name
  source scripts/flat_load.tcl
  # flat_load.tcl has its own fail, with its own prefix
  proc fail {message} {
    puts "GATE ENABLES FAIL: $message"
    exit 1
  }
} else {
  source flow/lib/kit.tcl
  foreach file [kit_liberty $corner RM_IHPSG13_1P_512x64_c2_bm_bist] {
    read_liberty $file
  }
  if {[catch {read_verilog $netlist} message] || [catch {link_design fta_port} message]} {
    fail "$netlist: $message"
  }
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {$failed} {
    fail "$spef: $message"
  }
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation printed no count"
  }
  # The tree builder's dummy loads (clkload*) drive no net, so they have no wire to annotate
  set missing 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr missing
      }
    }
  }
  if {$missing > 0 || $partial > 0} {
    fail "$missing loaded drivers without parasitics and $partial partly annotated in $spef"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "reading $sdc: $message"
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  if {![file readable $::env(EXTRA_SDC)]} {
    fail "$::env(EXTRA_SDC) can't be read"
  }
  if {[catch {source $::env(EXTRA_SDC)} message]} {
    fail "reading $::env(EXTRA_SDC): $message"
  }
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "GATE ENABLES clock %s period %.3f ns" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}

# GATES
# The level's own gates: in the flat top, the partitions' gates lie below u_port* and are not counted
set gates [get_cells -quiet * -filter "ref_name == $gate_cell"]
set channel [open $netlist]
set netlist_count [regexp -all -line "^\\s*$gate_cell\\s" [read $channel]]
close $channel
set gate_names [lsort [lmap gate $gates {get_full_name $gate}]]
puts "GATE ENABLES $level $corner: [llength $gates] $gate_cell found by the timer, $netlist_count in $netlist"

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# ARRIVALS
# Rising-edge clock arrival at a pin, midway between early and late, as sign-off's port budgets take it:
# {clock seconds}
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [$path arrival]
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock pair} $times {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$pair] + [tcl::mathfunc::max {*}$pair]) / 2.0}]
  }
  return $found
}

# Register clock pins below a gate's output, through the tree's buffers and inverters and any gate below it
proc subtree_registers {gate} {
  set found {}
  set seen [dict create [get_full_name $gate] 1]
  set waiting [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $waiting]} {
    set driver [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        lappend found $load
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[dict exists $seen [get_full_name $cell]]} continue
      dict set seen [get_full_name $cell] 1
      lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  return $found
}

# PATHS
# Worst path to each endpoint from one kind of start point: {endpoint {slack start}}, the slack in ns
proc worst_paths {side endpoints from} {
  if {![llength $endpoints]} {
    return {}
  }
  set options [list -path_delay $side -to $endpoints -group_path_count 1000000 -endpoint_path_count 1]
  if {$from ne "all"} {
    if {![llength $from]} {
      return {}
    }
    lappend options -from $from
  }
  set found {}
  foreach end [find_timing_paths {*}$options] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}

set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n scan_en}} {
    lappend other_inputs $port
  }
}
set kinds [dict create rst_n [get_ports -quiet rst_n] scan_en [get_ports -quiet scan_en] \
             "other inputs" $other_inputs registers [all_registers]]

proc kind_of {start} {
  if {[string first / $start] >= 0} {
    return registers
  }
  if {$start in {rst_n scan_en}} {
    return $start
  }
  return "other inputs"
}

# Slack, start point and kind at each endpoint, or why there is none: a pin held by case analysis is
# constant, any other pin without a path is unconstrained. A path whose start point no kind's search finds
# fails the run, so that every slack is counted under one kind.
proc timing_of {side endpoints} {
  global kinds
  set worst [worst_paths $side $endpoints all]
  set by_kind {}
  dict for {kind from} $kinds {
    dict set by_kind $kind [worst_paths $side $endpoints $from]
  }
  set found {}
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {![dict exists $worst $name]} {
      set value [sta::pin_sim_logic_value $pin]
      dict set found $name [list [expr {$value in {0 1} ? "constant_$value" : "unconstrained"}] - -]
      continue
    }
    lassign [dict get $worst $name] slack start
    set kind [kind_of $start]
    if {![dict exists $by_kind $kind $name] || abs([lindex [dict get $by_kind $kind $name] 0] - $slack) > 1e-6} {
      fail "$name: the worst path from $start has no match in the search from the $kind"
    }
    dict set found $name [list [format %.3f $slack] $start $kind]
  }
  return [list $found $by_kind]
}

# Worst slack over the gates from each kind of start point: {kind {slack endpoint start}}
proc worst_by_kind {by_kind} {
  set summary {}
  dict for {kind ends} $by_kind {
    set best {}
    dict for {endpoint pair} $ends {
      lassign $pair slack start
      if {![llength $best] || $slack < [lindex $best 0]} {
        set best [list $slack $endpoint $start]
      }
    }
    dict set summary $kind [expr {[llength $best] ? [list [format %.3f [lindex $best 0]] {*}[lrange $best 1 end]] : {none - -}}]
  }
  return $summary
}

# LEADS
# Lead = the registers' mean clock arrival less the gate's clock pin arrival
sta::worst_slack_cmd max
set leads {}
set structure_faults {}
foreach name $gate_names {
  set gate [get_cells $name]
  set clk [clock_arrival [get_pins $name/CLK]]
  if {[dict size $clk] != 1} {
    lappend structure_faults "$name/CLK has [dict size $clk] clocks"
    dict set leads $name {- - 0 - -}
    continue
  }
  lassign $clk clock clk_time
  set times {}
  foreach pin [subtree_registers $gate] {
    set arrival [clock_arrival $pin]
    if {[dict exists $arrival $clock]} {
      lappend times [dict get $arrival $clock]
    }
  }
  if {![llength $times]} {
    lappend structure_faults "$name clocks no register"
    dict set leads $name [list $clock [ns $clk_time] 0 - -]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set leads $name [list $clock [ns $clk_time] [llength $times] [ns $mean] [ns [expr {$mean - $clk_time}]]]
}

# OUTPUT
proc gate_pins {pin} {
  global gate_names
  return [lmap name $gate_names {get_pins $name/$pin}]
}

proc slack_text {entry} {
  lassign $entry slack start
  return [expr {$start eq "-" ? $slack : "$slack from $start"}]
}

if {$corner eq "fast"} {
  set table [setting TABLE]
  lassign [timing_of min [gate_pins GATE]] hold by_kind
  set channel [open $table w]
  puts $channel [join [list count [llength $gates] $netlist_count] \t]
  foreach name $gate_names {
    puts $channel [join [list gate $name {*}[dict get $hold $name/GATE] {*}[dict get $leads $name]] \t]
    puts "GATE $name gate_hold_fast_ns [slack_text [dict get $hold $name/GATE]] lead_fast_ns [lindex [dict get $leads $name] 4]"
  }
  dict for {kind worst} [worst_by_kind $by_kind] {
    puts $channel [join [list kind $kind {*}$worst] \t]
  }
  foreach fault $structure_faults {
    puts $channel [join [list fault $fault] \t]
  }
  puts $channel end
  close $channel
  puts "GATE ENABLES fast table $table"
  exit 0
}

# SLOW: setup at GATE and SCE, and the fast session's hold
lassign [timing_of max [concat [gate_pins GATE] [gate_pins SCE]]] setup by_kind

set faults $structure_faults
set hold_file [setting HOLD]
set hold {}
set hold_kinds {}
set hold_complete 0
if {![file readable $hold_file]} {
  lappend faults "the fast session's table $hold_file can't be read"
} else {
  set channel [open $hold_file]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      count {
        if {[lrange $fields 1 2] ne [list [llength $gates] $netlist_count]} {
          lappend faults "the fast session counted [lrange $fields 1 2] gates"
        }
      }
      gate {
        dict set hold [lindex $fields 1] [list {*}[lrange $fields 2 4] [lindex $fields 9]]
      }
      kind {
        dict set hold_kinds [lindex $fields 1] [lrange $fields 2 4]
      }
      fault {
        lappend faults "fast: [lindex $fields 1]"
      }
      end {
        set hold_complete 1
      }
      "" {}
      default {
        lappend faults "the fast session's table has an unparsed line: $line"
      }
    }
  }
  close $channel
  if {!$hold_complete} {
    lappend faults "the fast session's table $hold_file ends before its end line"
  }
  foreach name [dict keys $hold] {
    if {$name ni $gate_names} {
      lappend faults "the fast session's table names $name, which is no gate here"
    }
  }
}

# A slack below zero goes to negative; a pin without one is a fault, except a test enable that the mode's case
# analysis holds constant (scan_en at the top)
set negative {}
proc judge {what entry constant_allowed} {
  global negative faults
  lassign $entry slack start
  if {[string is double -strict $slack]} {
    if {$slack < 0} {
      lappend negative [list $slack "$what from $start"]
    }
  } elseif {![string match constant_* $slack] || !$constant_allowed} {
    lappend faults "$what has no slack: $slack"
  }
}

foreach name $gate_names {
  set gate_setup [dict get $setup $name/GATE]
  set sce_setup [dict get $setup $name/SCE]
  if {[dict exists $hold $name]} {
    lassign [dict get $hold $name] slack start kind lead_fast
    set gate_hold [list $slack $start $kind]
  } else {
    set gate_hold {missing - -}
    set lead_fast -
  }
  judge "setup at $name/GATE" $gate_setup 0
  judge "setup at $name/SCE" $sce_setup 1
  judge "hold at $name/GATE" $gate_hold 0
  lassign [dict get $leads $name] clock clk_time registers mean lead
  puts "GATE $name gate_setup_ns [slack_text $gate_setup] sce_setup_ns [slack_text $sce_setup]\
        gate_hold_fast_ns [slack_text $gate_hold] clk_ns $clk_time registers $registers mean_ns $mean\
        lead_ns $lead lead_fast_ns $lead_fast"
}

# SUMMARY
puts "GATE ENABLES counted [llength $gates] gates of $gate_cell; $netlist_count in the netlist"
dict for {kind worst} [worst_by_kind $by_kind] {
  lassign $worst slack endpoint start
  puts "GATE ENABLES worst setup at slow from $kind: [expr {$slack eq "none" ? "no path" : "$slack ns at $endpoint from $start"}]"
}
dict for {kind worst} $hold_kinds {
  lassign $worst slack endpoint start
  puts "GATE ENABLES worst hold at fast from $kind: [expr {$slack eq "none" ? "no path" : "$slack ns at $endpoint from $start"}]"
}
set held [llength [lsearch -all -glob [lmap name $gate_names {lindex [dict get $setup $name/SCE] 0}] constant_*]]
if {$held} {
  puts "GATE ENABLES SCE held constant by the SDC's case analysis at $held of [llength $gates] gates"
}
set lead_values [lsearch -all -inline -not -exact [lmap name $gate_names {lindex [dict get $leads $name] 4}] -]
if {[llength $lead_values]} {
  puts [format "GATE ENABLES lead at slow: min %.3f ns, mean %.3f ns, max %.3f ns over %d gates" \
          [tcl::mathfunc::min {*}$lead_values] [expr {[tcl::mathop::+ {*}$lead_values] / [llength $lead_values]}] \
          [tcl::mathfunc::max {*}$lead_values] [llength $lead_values]]
}

# VERDICT
set reasons {}
if {[llength $gates] == 0} {
  lappend reasons "no $gate_cell in the level"
} elseif {[llength $gates] != $netlist_count} {
  lappend reasons "the timer found [llength $gates] gates, the netlist holds $netlist_count"
}
if {[info exists ::env(EXPECTED)] && $::env(EXPECTED) ne "" && [llength $gates] != $::env(EXPECTED)} {
  lappend reasons "[llength $gates] gates where $::env(EXPECTED) are expected"
}
set negative [lsort -real -index 0 $negative]
if {[llength $negative]} {
  lassign [lindex $negative 0] slack what
  lappend reasons "[llength $negative] slacks below 0 ns, the worst $slack ns, $what"
}
if {[llength $faults]} {
  lappend reasons "[llength $faults] other faults, the first: [lindex $faults 0]"
}
if {[llength $reasons]} {
  puts "GATE ENABLES FAIL: [join $reasons {; }]"
  foreach entry [lrange $negative 0 19] {
    puts "GATE ENABLES below zero: [lindex $entry 0] ns, [lindex $entry 1]"
  }
  foreach fault [lrange $faults 0 19] {
    puts "GATE ENABLES fault: $fault"
  }
  exit 1
}
puts "GATE ENABLES PASS"

# The Liberty views against flat timing on their boundary paths, one corner a session: setup at slow, hold at
# fast. Run by OpenSTA (sta) in four steps, each with CORNER and OUT_DIR set:
#   STEP=rank  flat, with the top's SDC: the worst path from each input and to each output port, and the slew
#              that the SDC's driving cell gives each input
#   STEP=flat  flat, as the views were written: the SDC without its driving cells, zero source latency and no
#              uncertainty; every data port gets a zero delay on its clock and its ranked slew. Each top port's
#              slack, and the slack through each partition pin
#   STEP=view  the top's view (VIEW_LIB) alone in a wrapper with the same port conditions; its ports' slacks
#              against flat's
#   STEP=hier  the top's netlist and SPEF with the partition's view (PARTITION_LIB) in each instance, under the
#              same conditions; the slack through each partition pin against flat's
# Every step first requires OUT_DIR's pairing records of its corner (scripts/view_pairing.tcl): each view, netlist
# and SPEF that the settings name must be the file that a passing record names, or nothing is timed.
# The flat steps link the design as scripts/flat_load.tcl does; the view and hier steps take TOP_NETLIST, and
# hier TOP_SPEF. With identical conditions a view is optimistic by its slack less flat's slack. The COUNT worst
# inputs and COUNT worst outputs are compared (for the partition: paths into and out of its four instances,
# ranked by flat's slack); the step fails when one is optimistic by more than TOLERANCE_NS, or when one reading
# has a path that the other has not. A path from a port counts only where a check or an output delay bounds
# it: the top's max delay on rst_n also ends on pins that no check holds (an antenna diode's input).
# REPORT_PINS, a list of partition pins, also writes the worst path through each of them in the flat and hier
# steps into OUT_DIR/paths_STEP_CORNER.txt, to split a difference that the comparison finds; REPORT_CLOCK_PINS
# the clock's arrival and slew at named pins (report_clock_pins).
source flow/lib/view.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "BOUNDARY FAIL: $name is not set"
    exit 1
  }
  return $default
}

set step [setting STEP]
set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set count [setting COUNT 10]
set sdc [setting SDC constraints/fta_top.func.sdc]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
file mkdir $out_dir
set rank_file $out_dir/rank_$corner.txt
set conditions_file $out_dir/conditions_$corner.tcl
set flat_file $out_dir/flat_$corner.txt

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

# PAIRING
# Every step reads the views, netlists and SPEFs only as scripts/view_pairing.tcl paired them at this corner:
# each file must be, by md5, the one that a passing record in OUT_DIR names. A view of another build (the ECO's
# views with the frozen netlists) fails its record, and so the comparison.
proc md5 {file} {
  return [lindex [exec md5sum $file] 0]
}

proc require_pairing {} {
  set levels [dict create \
    fta_port {view PARTITION_LIB netlist PORT_NETLIST spef PORT_SPEF} \
    fta_top {view VIEW_LIB partition_view PARTITION_LIB netlist TOP_NETLIST spef TOP_SPEF}]
  dict for {level roles} $levels {
    set record $::out_dir/pairing_${level}_$::corner.txt
    if {![file readable $record]} {
      puts "BOUNDARY FAIL: no pairing record $record: scripts/view_pairing.tcl pairs each view with its netlist first"
      exit 1
    }
    set entries [dict create]
    foreach line [read_lines $record] {
      dict set entries [lindex $line 0] [lrange $line 1 end]
    }
    if {![dict exists $entries result] || [dict get $entries result] ne "pass"} {
      puts "BOUNDARY FAIL: $level's view and netlist at $::corner are not a pair ($record), so nothing is compared"
      exit 1
    }
    dict for {role name} $roles {
      set file [setting $name]
      if {![file readable $file]} {
        puts "BOUNDARY FAIL: $name $file can't be read"
        exit 1
      }
      if {![dict exists $entries $role] || [md5 $file] ne [lindex [dict get $entries $role] 0]} {
        puts "BOUNDARY FAIL: $name $file is not the $role that $record paired"
        exit 1
      }
    }
  }
}
require_pairing

# Worst slack of the paths from (input) or to (output) a port at one edge, or "none". A path held only by a max
# delay, ending on a pin with no check and no output delay, is left out.
proc port_slack {kind port rf} {
  set option [expr {$kind eq "input" ? "-${rf}_from" : "-${rf}_to"}]
  foreach count {1 200} {
    set path_ends [find_timing_paths -path_delay $::check $option [get_ports $port] -group_path_count $count \
                     -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end $path_ends {
      if {[bounded $path_end]} {
        return [format %.4f [sta::time_sta_ui [$path_end slack]]]
      }
    }
    if {[llength $path_ends] < $count} break
  }
  return none
}

proc bounded {path_end} {
  if {![$path_end is_path_delay] || [$path_end target_clk] ne "NULL"} {
    return 1
  }
  return [expr {[get_ports -quiet [get_full_name [$path_end pin]]] ne ""}]
}

proc data_ports {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend ports [list input $name]
    }
  }
  foreach port [all_outputs] {
    lappend ports [list output [get_full_name $port]]
  }
  return $ports
}

# RANK
# One line a data port: kind, name, its worst slack under the SDC at each edge and its slew (0 for outputs)
if {$step eq "rank"} {
  source scripts/flat_load.tcl
  set ::clock_tree_built 1
  strictly "reading $sdc" source $sdc
  set_propagated_clock [all_clocks]
  set lines {}
  foreach entry [data_ports] {
    lassign $entry kind name
    set slew 0.0
    if {$kind eq "input"} {
      set slew [get_property [get_ports $name] slew_max]
    }
    lappend lines [format "%s %s %s %s %.4f" $kind $name [port_slack $kind $name rise] [port_slack $kind $name fall] $slew]
  }
  write_lines $rank_file $lines
  puts "BOUNDARY $corner rank: [llength $lines] data ports into $rank_file"
  exit 0
}

# PORT CONDITIONS
# Each port's clock is the one that the view relates it to; a port that the view relates to none keeps the
# core clock, so that both readings time it alike. The clock ports are those of the SDC's create_clock.
set clock_ports {}
foreach line [read_lines $sdc] {
  if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([A-Za-z0-9_]+)\}?\]} $line -> name]} {
    lappend clock_ports $name
  }
}
if {![llength $clock_ports]} {
  puts "BOUNDARY FAIL: $sdc creates no clock on a port"
  exit 1
}

proc port_clocks {text} {
  set clocks [dict create]
  set rest $text
  while {[regexp -indices {pin\("([^"]+)"\) \{} $rest match name_range]} {
    set name [string range $rest {*}$name_range]
    set end [string first "\n    \}\n" $rest [lindex $match 1]]
    set block [string range $rest [lindex $match 0] $end]
    set rest [string range $rest [expr {$end + 1}] end]
    foreach {- related} [regexp -all -inline {related_pin : "([^"]+)";} $block] {
      if {$related in $::clock_ports} {
        dict lappend clocks $name $related
      }
    }
  }
  return $clocks
}

set view_lib [setting VIEW_LIB]
set handle [open $view_lib]
set view_text [read $handle]
close $handle
set related [port_clocks $view_text]
if {![dict size $related]} {
  puts "BOUNDARY FAIL: $view_lib relates no pin to a clock"
  exit 1
}

# The conditions of both readings, written by the flat step and sourced by both: clocks, derates and loads
# as the SDC sets them, and the port delays and slews above. The SDC's own lines are copied, so that the view
# step needs none of its design queries.
proc write_conditions {} {
  set lines {}
  foreach line [read_lines $::sdc] {
    if {[regexp {^\s*(create_clock|set_timing_derate|set_load)\s} $line]} {
      lappend lines $line
    }
    # Exceptions from a port alone hold in both readings; those on the design's cells and clocks are the
    # view's own
    if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s.*get_ports} $line] &&
        ![regexp {get_(cells|pins|clocks|nets)} $line]} {
      lappend lines $line
    }
  }
  # Propagated, the clock reaches the view's clock pin at zero and its arcs count from there. Left ideal, OpenSTA
  # puts the view's registers at zero and its clock pin one clock tree path earlier.
  lappend lines "set_propagated_clock \[all_clocks\]"
  lappend lines "set_clock_uncertainty -setup 0.0 \[all_clocks\]" "set_clock_uncertainty -hold 0.0 \[all_clocks\]"
  foreach line [read_lines $::rank_file] {
    lassign $line kind name - - slew
    # An input that the view checks against both clocks (rst_n) gets a delay on each
    set clocks [expr {[dict exists $::related $name] ? [lsort -unique [dict get $::related $name]] : "clk"}]
    set object "\[get_ports {$name}\]"
    set command [expr {$kind eq "input" ? "set_input_delay" : "set_output_delay"}]
    # The first delay replaces the SDC's in the flat step; the sign-off SDC library stops that step where the
    # SDC's was on another clock
    set add ""
    foreach clock $clocks {
      lappend lines "$command 0.0 -clock $clock$add $object"
      set add " -add_delay"
    }
    if {$kind eq "input"} {
      lappend lines "set_input_transition $slew $object"
    }
  }
  write_lines $::conditions_file $lines
}

# CROSSINGS
set partitions {u_port0 u_port1 u_port2 u_port3}
set crossing_file $out_dir/crossing_flat_$corner.txt

proc partition_of {name} {
  if {[regexp {^(u_port[0-9])/} $name -> instance]} {
    return $instance
  }
  return ""
}

# The leaf load pins past a partition pin: inside the partition for an input, in the top for an output. Every
# path through them crosses the pin. With the partition's view an input pin is its own load.
proc crossing_loads {pin class flat} {
  set name [get_full_name $pin]
  set instance [partition_of $name]
  if {$class eq "into" && !$flat} {
    return [list $pin]
  }
  set net [expr {$class eq "into" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} {
    puts "BOUNDARY FAIL: no net past $name"
    exit 1
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical]} continue
    set owner [partition_of [get_full_name $load]]
    if {($class eq "into" && $owner eq $instance) || ($class eq "out" && $owner eq "")} {
      lappend loads $load
    }
  }
  return $loads
}

# One line a partition pin: into or out, the pin, and the worst slack through it at each edge, or "none"
proc crossing_slacks {flat} {
  set lines {}
  foreach instance $::partitions {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      if {$name eq "$instance/clk"} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      set class [expr {$direction eq "input" ? "into" : "out"}]
      set slacks {}
      foreach rf {rise fall} {
        set worst none
        foreach load [crossing_loads $pin $class $flat] {
          set slack [get_property $load slack_${::check}_$rf]
          if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
          }
        }
        lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
      }
      lappend lines "$class $name [join $slacks]"
    }
  }
  return $lines
}

# The clock at each partition's clk pin, rising: late and early arrival and late slew. In the view the pin is
# a leaf pin; flat it is a hierarchical pin, read at the partition's own load on that net that the clock
# reaches first (an antenna diode at the pin). The view lumps the partition's clock net into the pin's
# capacitance, which its driver in the top then sees whole.
proc clock_pins {flat} {
  set lines {}
  foreach instance $::partitions {
    if {$flat} {
      set first ""
      foreach load [crossing_loads [get_pins $instance/clk] into 1] {
        set arrival [get_property $load arrival_min_rise]
        if {$first eq "" || $arrival < [lindex $first 1]} {
          set first [list $load $arrival]
        }
      }
      set pin [lindex $first 0]
    } else {
      set pin [get_pins $instance/clk]
    }
    lappend lines [format "%s %s %.4f %.4f %.4f" $instance [get_full_name $pin] [get_property $pin arrival_max_rise] \
                     [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  }
  return $lines
}

# The conditions of a session, after the SDC read as view.tcl reads it for the view. A load set after the
# SPEF is read can only raise a net's load, so the SPEFs are read again after them (READ_SPEFS).
proc apply_conditions {spef_reads} {
  view_read_constraints $::sdc
  foreach line [read_lines $::conditions_file] {
    if {[regexp {^(set_input_delay|set_output_delay|set_input_transition|set_clock_uncertainty)} $line]} {
      eval $line
    }
  }
  foreach read $spef_reads {
    read_spef {*}$read
  }
}

# COMPARISON
# RANKED: kind, name and ranking slack; FLAT and VIEW: dict name -> {rise fall}. Prints a line a path and the
# verdict, and returns the number over the tolerance or unmatched.
set tolerance [setting TOLERANCE_NS 0.035]
proc compare {label ranked flat view} {
  set failures 0
  set worst_optimism -1e9
  foreach entry $ranked {
    lassign $entry kind name rank_slack
    set optimism ""
    set cells {}
    foreach rf {rise fall} index {0 1} {
      set flat_slack [lindex [dict get $flat $name] $index]
      set view_slack [expr {[dict exists $view $name] ? [lindex [dict get $view $name] $index] : "none"}]
      lappend cells "$rf flat $flat_slack view $view_slack"
      if {$flat_slack eq "none" && $view_slack eq "none"} continue
      if {$flat_slack eq "none" || $view_slack eq "none"} {
        puts "BOUNDARY MISS $label $kind $name $rf: flat $flat_slack, view $view_slack"
        incr failures
        continue
      }
      set difference [expr {$view_slack - $flat_slack}]
      if {$optimism eq "" || $difference > $optimism} {
        set optimism $difference
      }
    }
    if {$optimism eq ""} {
      puts "BOUNDARY MISS $label $kind $name: no path in either reading"
      incr failures
      continue
    }
    set verdict [expr {$optimism > $::tolerance ? "OVER" : "within"}]
    if {$optimism > $::tolerance} {
      incr failures
    }
    set worst_optimism [expr {max($worst_optimism, $optimism)}]
    puts [format "BOUNDARY %s %s %s: ranked %.4f ns; %s; view optimistic by %.4f ns, %s" $label $kind $name \
            $rank_slack [join $cells {; }] $optimism $verdict]
  }
  puts [format "BOUNDARY %s: worst optimism %.4f ns against a tolerance of %.4f ns, %d paths over or unmatched" \
          $label $worst_optimism $::tolerance $failures]
  return $failures
}

# The COUNT worst of each kind, by the worst edge of a list of lines (kind name rise fall ...)
proc worst_of {lines kinds} {
  set ranked {}
  foreach kind $kinds {
    set entries {}
    foreach line $lines {
      lassign $line line_kind name rise fall
      if {$line_kind ne $kind} continue
      set values [lsearch -all -inline -not -exact [list $rise $fall] none]
      if {![llength $values]} continue
      lappend entries [list $kind $name [tcl::mathfunc::min {*}$values]]
    }
    lappend ranked {*}[lrange [lsort -real -index 2 $entries] 0 [expr {$::count - 1}]]
  }
  return $ranked
}

proc slack_dict {lines} {
  set slacks [dict create]
  foreach line $lines {
    lassign $line kind name rise fall
    dict set slacks $name [list $rise $fall]
  }
  return $slacks
}

# The worst path through each partition pin of REPORT_PINS: through its hierarchical pin flat, to the view's pin
proc report_pins {step} {
  if {![info exists ::env(REPORT_PINS)] || $::env(REPORT_PINS) eq ""} return
  set file $::out_dir/paths_${step}_$::corner.txt
  sta::redirect_file_begin $file
  foreach name $::env(REPORT_PINS) {
    set pin [get_pins $name]
    set where [expr {$step eq "flat" ? "-through" : "-to"}]
    report_checks -path_delay $::check $where $pin -format full_clock_expanded -fields {slew cap fanout} -digits 4
  }
  sta::redirect_file_end
  puts "BOUNDARY $::corner $step: paths through $::env(REPORT_PINS) into $file"
}

# REPORT_CLOCK_PINS, a list of pins on the clock's way to the partitions, writes in the flat and hier steps each
# pin's rising arrival, late and early, and late slew, and at a cell's output pin its net's load and the delay
# calculation of its arc, into OUT_DIR/clock_pins_STEP_CORNER.txt. Flat, a partition's clk pin is read at its
# first load, as the comparison reads it.
proc report_clock_pins {step flat} {
  if {![info exists ::env(REPORT_CLOCK_PINS)] || $::env(REPORT_CLOCK_PINS) eq ""} return
  set file $::out_dir/clock_pins_${step}_$::corner.txt
  sta::redirect_file_begin $file
  foreach name $::env(REPORT_CLOCK_PINS) {
    set pin [get_pins $name]
    if {$flat && [get_property $pin is_hierarchical]} {
      set first ""
      foreach load [crossing_loads $pin into 1] {
        if {$first eq "" || [get_property $load arrival_min_rise] < [get_property $first arrival_min_rise]} {
          set first $load
        }
      }
      set pin $first
    }
    sta::report_line [format "CLOCK_PIN %s %s at %s: arrival late %.4f early %.4f ns, slew late %.4f ns" $::corner $step \
                        [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                        [get_property $pin slew_max_rise]]
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      report_net -digits 5 [get_full_name $net]
      set cell [get_cells -of_objects $pin]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        report_dcalc -from $input -to $pin -max -digits 5
      }
    }
  }
  sta::redirect_file_end
  puts "BOUNDARY $::corner $step: clock pins into $file"
}

proc finish {failures} {
  if {$failures} {
    puts "BOUNDARY FAIL"
    exit 1
  }
  puts "BOUNDARY pass"
  exit 0
}

# FLAT
# Read as view.tcl reads the SDC for the view; the SDC's port delays and uncertainty then give way to the
# conditions' own, each delay replacing the SDC's on its clock
if {$step eq "flat"} {
  source scripts/flat_load.tcl
  source flow/lib/stage.tcl
  set ::clock_tree_built 1
  write_conditions
  set reads [list [list $::env(TOP_SPEF)]]
  foreach instance $partitions {
    lappend reads [list -path $instance $::env(PORT_SPEF)]
  }
  apply_conditions $reads
  set lines {}
  foreach line [read_lines $rank_file] {
    lassign $line kind name
    lappend lines "$kind $name [port_slack $kind $name rise] [port_slack $kind $name fall]"
  }
  write_lines $flat_file $lines
  set crossings [crossing_slacks 1]
  write_lines $crossing_file $crossings
  write_lines $out_dir/clock_flat_$corner.txt [clock_pins 1]
  report_pins flat
  report_clock_pins flat 1
  puts "BOUNDARY $corner flat: [llength $lines] data ports into $flat_file, [llength $crossings] partition pins into $crossing_file"
  exit 0
}

# HIER
# The top's netlist and SPEF with the partition's view in each instance
if {$step eq "hier"} {
  source flow/lib/kit.tcl
  source flow/lib/stage.tcl
  foreach file [kit_liberty $corner {RM_IHPSG13_1P_256x32_c2_bm_bist}] {
    read_liberty $file
  }
  set partition_lib [setting PARTITION_LIB]
  read_liberty $partition_lib
  read_verilog [setting TOP_NETLIST]
  link_design fta_top
  foreach instance $partitions {
    if {[get_property [get_cells $instance] ref_name] ne "fta_port" || [get_property [get_cells $instance] is_hierarchical]} {
      puts "BOUNDARY FAIL: $instance is not a leaf instance of the partition's view"
      exit 1
    }
  }
  set top_spef [setting TOP_SPEF]
  read_spef $top_spef
  set ::clock_tree_built 1
  apply_conditions [list [list $top_spef]]
  set lines [crossing_slacks 0]
  report_pins hier
  report_clock_pins hier 0
  foreach view_clock [clock_pins 0] flat_clock [read_lines $out_dir/clock_flat_$corner.txt] {
    lassign $view_clock instance - view_late view_early view_slew
    lassign $flat_clock - flat_pin flat_late flat_early flat_slew
    puts [format "BOUNDARY CLOCK %s %s: at the pin late %.4f early %.4f slew %.4f ns; flat at %s late %.4f early %.4f slew %.4f ns; view later by %+.4f / %+.4f ns" \
            $corner $instance $view_late $view_early $view_slew $flat_pin $flat_late $flat_early $flat_slew \
            [expr {$view_late - $flat_late}] [expr {$view_early - $flat_early}]]
  }
  set flat_lines [read_lines $crossing_file]
  set ranked [worst_of $flat_lines {into out}]
  set label "$corner $check_name partition [file tail $partition_lib]"
  finish [compare $label $ranked [slack_dict $flat_lines] [slack_dict $lines]]
}

if {$step ne "view"} {
  puts "BOUNDARY FAIL: STEP is $step: rank, flat, view or hier"
  exit 1
}

# VIEW
# A wrapper with the top's ports, each on the view's pin of its name, the ports read from the top's netlist
set netlist [read_lines [setting TOP_NETLIST]]
set declarations {}
set names {}
foreach line $netlist {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
}
if {![llength $names]} {
  puts "BOUNDARY FAIL: no port declarations in the top's netlist"
  exit 1
}
set wrapper $out_dir/view_wrapper.v
write_lines $wrapper [concat [list "module fta_top_view ([join $names {, }]);"] $declarations \
                        [list "  fta_top u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);" endmodule]]
read_liberty $view_lib
read_verilog $wrapper
link_design fta_top_view
foreach line [read_lines $conditions_file] {
  eval $line
}

# Ranked by the worst slack under the SDC, each kind apart
set rank_lines [read_lines $rank_file]
set ranked [worst_of $rank_lines {input output}]
set view_lines {}
foreach entry $ranked {
  lassign $entry kind name
  lappend view_lines "$kind $name [port_slack $kind $name rise] [port_slack $kind $name fall]"
}
finish [compare "$corner $check_name top [file tail $view_lib]" $ranked [slack_dict [read_lines $flat_file]] [slack_dict $view_lines]]

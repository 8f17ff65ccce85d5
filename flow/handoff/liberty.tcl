# Liberty views for the hand-off, from a session that holds one corner's Liberty, a level's final database,
# that corner's SPEF and the level's SDC. Sourced after flow/lib/view.tcl, whose procedures it reuses: the
# flip-flops' insertion as clock tree paths, the SDC read without driving cells, and the check clocks.
#
# The flow's views (flow/lib/view.tcl) time everything from a step at the clock pin, and keep the clock-to-output
# arcs as write_timing_model gives them, with the SDC's late derate inside. The top derates those arcs again,
# and reads the early side from the same late table. In the top the partitions' clock pins see 0.19 to 0.25 ns
# of slew at slow (run correlation-3), which the step leaves out. Here every check is a table over the clock
# pin's slew and the data pin's slew, with the derates in place, since the top derates no check. Every
# clock-to-output arc is a table over the clock pin's slew and the load, without derates, since the top
# derates it as any cell. The clock tree paths stay those of a step. A clock pin keeps the model's capacitance,
# the level's whole clock net lumped; the top's buffer sees it unshielded (run views-2: the partitions' clk
# pins 16 to 19 ps late at slow against flat timing). The capacitance that a sg13g2_buf_16 effectively sees
# instead made them 6 to 20 ps early, and the paths' errors larger, so it was not kept.

# Clock pin slews of the tables, in ns: the partitions' clk pins see 0.08 to 0.25 ns in the top (run
# correlation-3); the last entry leaves room for a slower chip tree
set handoff_clock_slews {0.0 0.1 0.2 0.3 0.5}

# A list as one Liberty index or row
proc handoff_row {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# A text as a regsub replacement that stands for itself: the tables' rows end in a backslash
proc handoff_literal {text} {
  return [string map {\\ \\\\ & \\&} $text]
}

# CHECKS
# Check margins of each data input, at every clock slew and data slew: setup is the period less the worst
# setup slack of the paths from the input, hold the negative of the worst hold slack, with a zero input delay
# on its clock and no uncertainty, as view_check_margins takes them. An input with one clock and no max delay
# is read from its own slack after one update of the whole session, which is the worst over the paths from it.
# An input with two clocks or a max delay (the top's rst_n) is timed path by path, clock by clock, as
# view_check_margins does. INPUTS is a dict port -> clock ports, CLOCKS the clock ports. Returns a dict
# port -> clock -> check -> rf -> rows (one row a clock slew, one value a data slew).
proc handoff_check_margins {inputs clocks} {
  foreach clock $clocks {
    set_clock_uncertainty -setup 0.0 [get_clocks $clock]
    set_clock_uncertainty -hold 0.0 [get_clocks $clock]
  }
  set single {}
  set timed {}
  dict for {name related} $inputs {
    if {[llength $related] == 1 && ![dict exists $::view_port_max_delays $name]} {
      lappend single $name
    } else {
      lappend timed $name
    }
    # Each delay replaces the SDC's; the sign-off SDC library refuses that where the SDC's delay is on another
    # clock, and a second clock's delay is added beside the first (view_check_margins)
    foreach clock $related {
      if {[catch {set_input_delay 0.0 -clock $clock [get_ports $name]} message]} {
        if {![string match "*already has an input delay with a reference pin*" $message]} {
          error $message
        }
        set_input_delay 0.0 -clock $clock -add_delay [get_ports $name]
        puts "VIEW $name: a zero delay on $clock added beside its delay on another clock"
      }
    }
  }
  set data_ports [get_ports [dict keys $inputs]]
  set clock_ports [get_ports $clocks]
  set margins [dict create]
  foreach clock_slew $::handoff_clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach slew $::view_slews {
      set_input_transition $slew $data_ports
      foreach name $single {
        set clock [dict get $inputs $name]
        set period [get_property [get_clocks $clock] period]
        foreach rf {rise fall} {
          foreach {check side} {setup max hold min} {
            set slack [get_property [get_ports $name] slack_${side}_$rf]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
              set margin none
            } else {
              set margin [format %.5f [expr {$check eq "setup" ? $period - $slack : -$slack}]]
            }
            dict lappend margins "$name $clock $check $rf $clock_slew" $margin
          }
        }
      }
      foreach name $timed {
        foreach clock [dict get $inputs $name] {
          set period [get_property [get_clocks $clock] period]
          foreach rf {rise fall} {
            foreach {check side} {setup max hold min} {
              dict lappend margins "$name $clock $check $rf $clock_slew" \
                [handoff_path_margin $name $clock $check $side $rf $period]
            }
          }
        }
      }
    }
  }
  set result [dict create]
  dict for {key row} $margins {
    lassign $key name clock check rf clock_slew
    dict set result $name $clock $check $rf [concat [expr {[dict exists $result $name $clock $check $rf] ? \
      [dict get $result $name $clock $check $rf] : {}}] [list $row]]
  }
  return $result
}

# One margin from the worst path of an edge of an input to the registers that CLOCK captures; a path held by
# the port's max delay takes that delay as its base in place of the period
proc handoff_path_margin {name clock check side rf period} {
  set path_end [lindex [find_timing_paths -path_delay $side -${rf}_from [get_ports $name] \
                          -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return none
  }
  if {[$path_end is_path_delay]} {
    if {$check ne "setup" || ![dict exists $::view_port_max_delays $name]} {
      error "VIEW FAIL: the $check paths from $name end on a path delay that the view cannot take"
    }
    return [format %.5f [expr {[dict get $::view_port_max_delays $name] - [sta::time_sta_ui [$path_end slack]]}]]
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  return [format %.5f [expr {$check eq "setup" ? $period - $slack : -$slack}]]
}

# Replaces each scalar check of the model's text with its table over the clock and data slews
proc handoff_rewrite_checks {text margins} {
  set clock_index [handoff_row $::handoff_clock_slews]
  set data_index [handoff_row $::view_slews]
  set template "  lu_table_template(view_check_2d) {\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n    index_1(\"$clock_index\");\n    index_2(\"$data_index\");\n  }\n"
  if {![regsub {(\n  lu_table_template\(template_1\))} $text "\n$template\\1" text]} {
    error "VIEW FAIL: the model has no table template to add the check template beside"
  }
  set replaced 0
  set result ""
  set rest $text
  while {[regexp -indices {pin\("([^"]+)"\) \{} $rest match name_range]} {
    set name [string range $rest {*}$name_range]
    set end [string first "\n    \}\n" $rest [lindex $match 1]]
    append result [string range $rest 0 [expr {[lindex $match 0] - 1}]]
    set block [string range $rest [lindex $match 0] $end]
    set rest [string range $rest [expr {$end + 1}] end]
    set rewritten ""
    set position 0
    foreach group_range [view_timing_ranges $block] {
      lassign $group_range group_first group_last
      set group [string range $block $group_first $group_last]
      append rewritten [string range $block $position [expr {$group_first - 1}]]
      set position [expr {$group_last + 1}]
      if {[regexp {timing_type : (setup|hold)_rising;} $group -> check]} {
        if {![regexp {related_pin : "([^"]+)";} $group -> clock]} {
          error "VIEW FAIL: a $check check on $name without its related pin"
        }
        if {![dict exists $margins $name $clock $check]} {
          error "VIEW FAIL: the model has a $check check on $name against $clock, the session found none"
        }
        foreach rf {rise fall} {
          set pattern "${rf}_constraint\\(scalar\\) \\{\\s*values\\(\"\[^\"]*\"\\);\\s*\\}"
          if {![regexp $pattern $group]} continue
          set rows [dict get $margins $name $clock $check $rf]
          if {[lsearch -glob [join $rows] none] >= 0} {
            error "VIEW FAIL: $name has a $rf $check check against $clock but no such path at some slew"
          }
          set lines [lmap row $rows {string cat \" [join $row {, }] \"}]
          set table "${rf}_constraint(view_check_2d) {\n          index_1(\"$clock_index\");\n          index_2(\"$data_index\");\n          values([join $lines ", \\\n                 "]);\n        }"
          regsub $pattern $group [handoff_literal $table] group
          incr replaced
        }
        if {[regexp {_constraint\(scalar\)} $group]} {
          error "VIEW FAIL: a scalar $check check on $name against $clock was left as the model wrote it"
        }
      }
      append rewritten $group
    }
    append rewritten [string range $block $position end]
    append result $rewritten
  }
  append result $rest
  return [list $result $replaced]
}

# CLOCK-TO-OUTPUT ARCS
# The model's clock-to-output arcs: dict port -> {clock loads}, the loads being the index of its cell_rise
# table. Only rising_edge arcs are expected; any other clocked arc type fails.
proc handoff_model_arcs {text} {
  set arcs [dict create]
  set rest $text
  while {[regexp -indices {pin\("([^"]+)"\) \{} $rest match name_range]} {
    set name [string range $rest {*}$name_range]
    set end [string first "\n    \}\n" $rest [lindex $match 1]]
    set block [string range $rest [lindex $match 0] $end]
    set rest [string range $rest [expr {$end + 1}] end]
    foreach group_range [view_timing_ranges $block] {
      set group [string range $block {*}$group_range]
      if {![regexp {timing_type : (\w+);} $group -> type]} continue
      if {$type in {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} continue
      if {$type ne "rising_edge"} {
        error "VIEW FAIL: $name has a $type arc, which the view writer does not rewrite"
      }
      if {![regexp {related_pin : "([^"]+)";} $group -> clock]} {
        error "VIEW FAIL: a clock-to-output arc on $name without its related pin"
      }
      if {![regexp {cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\);} $group -> index]} {
        error "VIEW FAIL: the clock-to-output arc on $name has no load table"
      }
      if {[dict exists $arcs $name]} {
        error "VIEW FAIL: $name has clock-to-output arcs from two clocks"
      }
      dict set arcs $name [list $clock [lmap value [split $index ,] {string trim $value}]]
    }
  }
  return $arcs
}

# Arrivals and slews at the outputs from the rising edge of each clock, without derates, at every clock slew
# and at each load of the model's index: dict port -> {delay|transition} -> rf -> rows (one row a clock slew,
# one value a load). The late arrival is the arc; the early one is printed beside it, since the top reads the
# early side from the same table. The slew is the port's, after the partition's own wire. All outputs are
# loaded at once, each with its own index entry. A load set after the SPEF is read can only raise a net's load
# (0.001 pF on iq_valid timed as the SDC's 0.035 pF), so SPEF is read again after each set of loads.
proc handoff_arc_delays {arcs clocks spef} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set clock_ports [get_ports $clocks]
  set by_clock [dict create]
  set count 0
  dict for {name arc} $arcs {
    lassign $arc clock loads
    dict lappend by_clock $clock $name
    set count [expr {max($count, [llength $loads])}]
  }
  set figures [dict create]
  set spread 0.0
  set spread_at ""
  for {set position 0} {$position < $count} {incr position} {
    dict for {name arc} $arcs {
      set_load [lindex $arc 1 $position] [get_ports $name]
    }
    read_spef $spef
    foreach clock_slew $::handoff_clock_slews {
      set_input_transition $clock_slew $clock_ports
      dict for {clock names} $by_clock {
        foreach rf {rise fall} {
          set late [handoff_output_arrivals max $clock $rf $names]
          set early [handoff_output_arrivals min $clock $rf $names]
          foreach name $names {
            if {![dict exists $late $name] || ![dict exists $early $name]} {
              error "VIEW FAIL: no $rf path from $clock to $name at clock slew $clock_slew"
            }
            set slew [get_property [get_ports $name] slew_max_$rf]
            dict lappend figures "$name delay $rf $clock_slew" [format %.5f [dict get $late $name]]
            dict lappend figures "$name transition $rf $clock_slew" [format %.5f $slew]
            set difference [expr {[dict get $late $name] - [dict get $early $name]}]
            if {$difference > $spread} {
              set spread $difference
              set spread_at "$name $rf, clock slew $clock_slew ns, load [lindex [dict get $arcs $name] 1 $position] pF"
            }
          }
        }
      }
    }
  }
  puts [format "VIEW clock-to-output arcs: late less early arrival at most %.5f ns (%s)" $spread $spread_at]
  set result [dict create]
  foreach clock_slew $::handoff_clock_slews {
    dict for {name arc} $arcs {
      foreach kind {delay transition} {
        foreach rf {rise fall} {
          set rows [expr {[dict exists $result $name $kind $rf] ? [dict get $result $name $kind $rf] : {}}]
          dict set result $name $kind $rf [concat $rows [list [dict get $figures "$name $kind $rf $clock_slew"]]]
        }
      }
    }
  }
  return $result
}

# Arrival of each named output at edge RF from the rising edge of CLOCK, the latest (max) or earliest (min):
# dict port -> ns
proc handoff_output_arrivals {side clock rf names} {
  set arrivals [dict create]
  set path_ends [find_timing_paths -path_delay $side -rise_from [get_clocks $clock] -${rf}_to [get_ports $names] \
                   -group_path_count [expr {10 * [llength $names]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set name [get_full_name [$path_end pin]]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {![dict exists $arrivals $name] || ($side eq "max" ? $arrival > [dict get $arrivals $name] : $arrival < [dict get $arrivals $name])} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

# Replaces each clock-to-output delay and transition table of the model with its table over the clock slew
# and the load. The measured load was the one outside the port, beyond the level's own wire, which the SPEF
# holds; the top adds an output pin's capacitance to its net's load, so it is written as zero on these pins.
# The model gave them the level's own wire (0.29 pF on the top's scan_out[0]), which would be counted twice.
proc handoff_rewrite_arcs {text arcs figures} {
  set clock_index [handoff_row $::handoff_clock_slews]
  set first [lindex [dict values $arcs] 0 1]
  set template "  lu_table_template(view_arc_2d) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n    index_1(\"$clock_index\");\n    index_2(\"[handoff_row $first]\");\n  }\n"
  if {![regsub {(\n  lu_table_template\(template_1\))} $text "\n$template\\1" text]} {
    error "VIEW FAIL: the model has no table template to add the arc template beside"
  }
  set replaced 0
  dict for {name arc} $arcs {
    set range [view_pin_range $text $name]
    set block [string range $text {*}$range]
    if {![regsub {(direction : output;\s*capacitance : )[-+0-9.eE]+;} $block {\10.00000;} block]} {
      error "VIEW FAIL: the output $name has no capacitance to write as zero"
    }
    foreach {kind table_name} {delay cell_rise delay cell_fall transition rise_transition transition fall_transition} {
      set rf [expr {[string match *rise* $table_name] ? "rise" : "fall"}]
      set pattern "${table_name}\\(\\w+\\) \\{\\s*index_1\\(\"\[^\"]*\"\\);\\s*values\\(\"\[^\"]*\"\\);\\s*\\}"
      set lines [lmap row [dict get $figures $name $kind $rf] {string cat \" [join $row {, }] \"}]
      set table "${table_name}(view_arc_2d) {\n          index_1(\"$clock_index\");\n          index_2(\"[handoff_row [lindex $arc 1]]\");\n          values([join $lines ", \\\n                 "]);\n        }"
      if {[regsub -all $pattern $block [handoff_literal $table] block] != 1} {
        error "VIEW FAIL: the clock-to-output arc on $name has not exactly one $table_name table"
      }
      incr replaced
    }
    set text [string replace $text {*}$range $block]
  }
  return [list $text $replaced]
}

# VIEW
# As view_write, and then every check and clock-to-output arc as a table over the clock slew. SPEF is the
# session's SPEF, read again for the arcs. The session's derates and loads are changed for the arcs at the
# end, so nothing else may be timed after it.
proc handoff_view_write {library cell file clocks spef {nested {}}} {
  set insertions [dict create]
  foreach clock $clocks {
    set measured [view_measure_insertion $clock $nested]
    if {[dict size $measured] != 1} {
      error "VIEW FAIL: the session times [dict size $measured] corners, and a view holds one"
    }
    dict set insertions $clock [lindex [dict values $measured] 0]
  }

  write_timing_model -library_name $library -cell_name $cell $file.model
  set handle [open $file.model]
  set text [read $handle]
  close $handle

  set inputs [dict create]
  dict for {name related} [view_check_clocks $text] {
    if {$name in $clocks} continue
    foreach clock $related {
      if {$clock ni $clocks} {
        error "VIEW FAIL: $name is checked against $clock, which is not one of the clock ports $clocks"
      }
    }
    dict set inputs $name $related
  }
  set margins [handoff_check_margins $inputs $clocks]
  lassign [handoff_rewrite_checks $text $margins] text checks

  dict for {clock edges} $insertions {
    set model [view_clock_tree_paths $text $clock]
    set text [view_rewrite_clock_tree $text $clock $edges]
    dict for {edge range} $edges {
      lassign $range low high
      puts [format "VIEW clock tree path %s %s: the model's %s / %s ns, written %.5f / %.5f ns" $clock $edge \
              [dict get $model min $edge] [dict get $model max $edge] $low $high]
    }
  }

  set arcs [handoff_model_arcs $text]
  set figures [handoff_arc_delays $arcs $clocks $spef]
  lassign [handoff_rewrite_arcs $text $arcs $figures] text arc_tables

  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  file delete $file.model
  puts "VIEW $file: $checks checks with derates and $arc_tables clock-to-output delay and transition tables without them, over\
    [llength $::handoff_clock_slews] clock slews; clock tree paths of [dict keys $insertions] from a step"
  return $checks
}

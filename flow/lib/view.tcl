# Liberty view of a level, from a session that holds one corner's Liberty, the final database, that corner's
# SPEF and the level's SDC.
#
# write_timing_model sets the SDC's derates aside and times each input from a zero slew, and it writes each
# setup and hold check as one number. The top then applies no derate to a check, so every check of the view
# lacked the inner data path's 5% and the inner clock's 5% (0.13 ns on tg_valid at slow), and the slew at the
# pin was taken as zero. Its checks are written again here from this session's own timing, derates in place,
# as a table over the pin's slew. The clock-to-output arcs stay as the model writes them, without derates,
# since the top derates those like any cell.

# Input slews of the check tables, in ns: the top's flow holds slews to 1.0 ns
set view_slews {0.0 0.1 0.2 0.4 0.7 1.0}

# CONSTRAINTS
# A driving cell would be counted into the arcs of its port: the clock's into every arc. The view's checks
# take the input slew from their tables instead. The model takes the clock's latency into its arcs; the
# source latency is the next level's.
proc view_read_constraints {sdc} {
  rename ::set_driving_cell ::set_driving_cell_kept
  proc ::set_driving_cell {args} {
    puts "VIEW set_driving_cell on [llength [lindex $args end]] ports left out of the timing view"
  }
  # A max delay from a port is the base of its paths' required time, where a check's base is the period:
  # view_check_margins needs its figure, kept in view_port_max_delays (port -> ns)
  set ::view_port_max_delays [dict create]
  rename ::set_max_delay ::set_max_delay_kept
  proc ::set_max_delay {args} {
    uplevel 1 [list ::set_max_delay_kept {*}$args]
    set from [lsearch -exact $args -from]
    if {$from < 0} return
    set value [lindex $args 0]
    if {![string is double -strict $value]} {
      error "VIEW FAIL: set_max_delay $args: the delay must come first"
    }
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[sta::object_type $object] eq "Port"} {
        dict set ::view_port_max_delays [get_full_name $object] $value
      }
    }
  }
  set failed [catch {read_constraints $sdc 0} message]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_kept ::set_driving_cell
  rename ::set_max_delay {}
  rename ::set_max_delay_kept ::set_max_delay
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

# CHECKS
# The clocks of each input's setup and hold checks in the model's text: dict port -> clock ports. The top's
# rst_n has setup checks against both clk and samp_clk (its release reaches a synchroniser in each).
proc view_check_clocks {text} {
  set clocks [dict create]
  set rest $text
  while {[regexp -indices {pin\("([^"]+)"\) \{} $rest match name_range]} {
    set name [string range $rest {*}$name_range]
    set end [string first "\n    \}\n" $rest [lindex $match 1]]
    set block [string range $rest [lindex $match 0] $end]
    set rest [string range $rest [expr {$end + 1}] end]
    foreach {- related} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : (?:setup|hold)_rising;} $block] {
      if {![dict exists $clocks $name] || $related ni [dict get $clocks $name]} {
        dict lappend clocks $name $related
      }
    }
  }
  return $clocks
}

# Check margins of each data input, by the formula of write_timing_model but with the derates: setup is
# the data path less the clock path plus the setup time, hold the clock path less the data path plus the
# hold time. Each input is given a zero input delay on one clock of its checks at a time, and that clock no
# uncertainty, so that the margin is the period less the setup slack, and less the hold slack, of the paths
# that this clock captures. INPUTS is a dict port -> clock ports. Returns a dict
# port -> clock -> check -> rf -> list, with "none" where no path was found.
proc view_check_margins {inputs} {
  set by_clock [dict create]
  dict for {name clocks} $inputs {
    foreach clock $clocks {
      dict lappend by_clock $clock $name
    }
  }
  foreach clock [dict keys $by_clock] {
    set_clock_uncertainty -setup 0.0 [get_clocks $clock]
    set_clock_uncertainty -hold 0.0 [get_clocks $clock]
  }
  set ports {}
  foreach port [all_inputs] {
    if {[dict exists $inputs [get_full_name $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports] != [dict size $inputs]} {
    error "VIEW FAIL: [dict size $inputs] inputs have checks in the model, [llength $ports] were found"
  }
  set margins [dict create]
  dict for {clock names} $by_clock {
    set clocked [get_ports $names]
    # Each delay replaces the SDC's, which unset_input_delay leaves in place: the sign-off SDC library keeps
    # a delay with a reference pin. It refuses to replace one on another clock, so the top's rst_n keeps its
    # zero delay on clk and adds one on samp_clk; its samp_clk paths are held by its max delay, which ignores
    # the launch.
    foreach name $names {
      if {[catch {set_input_delay 0.0 -clock $clock [get_ports $name]} message]} {
        if {![string match "*already has an input delay with a reference pin*" $message]} {
          error $message
        }
        set_input_delay 0.0 -clock $clock -add_delay [get_ports $name]
        puts "VIEW $name: a zero delay on $clock added beside its delay on another clock"
      }
    }
    set period [get_property [get_clocks $clock] period]
    foreach slew $::view_slews {
      set_input_transition $slew $clocked
      foreach name $names {
        foreach rf {rise fall} {
          foreach {check delay} {setup max hold min} {
            set path_end [lindex [find_timing_paths -path_delay $delay -${rf}_from [get_ports $name] \
                                    -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] 0]
            # The top's rst_n is held to a max delay (recovery into its synchronisers), which stands in for the
            # period: the chip's timing applies the same exception to the view's check
            if {$path_end eq ""} {
              set margin none
            } elseif {[$path_end is_path_delay]} {
              if {$check ne "setup" || ![dict exists $::view_port_max_delays $name]} {
                error "VIEW FAIL: the $check paths from $name end on a path delay that the view cannot take"
              }
              set base [dict get $::view_port_max_delays $name]
              set margin [format %.5f [expr {$base - [sta::time_sta_ui [$path_end slack]]}]]
            } else {
              set slack [sta::time_sta_ui [$path_end slack]]
              set margin [format %.5f [expr {$check eq "setup" ? $period - $slack : -$slack}]]
            }
            dict set margins $name $clock $check $rf [concat [expr {[dict exists $margins $name $clock $check $rf] ? \
              [dict get $margins $name $clock $check $rf] : {}}] $margin]
          }
        }
      }
    }
  }
  return $margins
}

# Replaces each scalar check of the model's text with the table of its margins, group by group, each by the
# margins of its own related clock and of the edges that the model gives it
proc view_rewrite_checks {text margins} {
  set index [join [lmap slew $::view_slews {format %.5f $slew}] ", "]
  set template "  lu_table_template(view_check) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  }\n"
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
          set values [dict get $margins $name $clock $check $rf]
          if {"none" in $values} {
            error "VIEW FAIL: $name has a $rf $check check against $clock but no such path at some slew"
          }
          set table "${rf}_constraint(view_check) {\n          index_1(\"$index\");\n          values(\"[join $values {, }]\");\n        }"
          regsub $pattern $group $table group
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

# CLOCK TREE PATHS
# write_timing_model takes a clock port's min clock tree path from its earliest sink, which in the partition
# is an SRAM's clock pin on its own early branch: 0.234 ns at slow where the earliest flip-flop sees 1.674 ns
# (run views-1). Each clock port's min and max clock tree path is written instead from the arrivals measured
# in this session at the clock pins of the flip-flops that it clocks, and of the hardened blocks inside
# through their own views' clock tree paths. The SRAMs' clock pins are reported apart and left out. Each
# arrival is taken midway between early and late, as sign-off takes a register's latency for the port
# budgets' reference; with the SDC's even derates that is the arrival without derates. The clock port has
# no driving cell here, as for the view's arcs: the paths start from a step at the pin.

# Character range of a pin's group in a Liberty text, or an empty list
proc view_pin_range {text pin} {
  set first [string first "pin(\"$pin\") \{" $text]
  if {$first < 0} {
    return {}
  }
  set last [string first "\n    \}\n" $text $first]
  if {$last < 0} {
    error "VIEW FAIL: the group of pin $pin has no end"
  }
  return [list $first [expr {$last + 5}]]
}

# Character ranges of the timing groups in a pin's group
proc view_timing_ranges {block} {
  set ranges {}
  set start 0
  while {[set first [string first "timing() \{" $block $start]] >= 0} {
    set last [string first "\n      \}" $block $first]
    if {$last < 0} {
      error "VIEW FAIL: a timing group without its end"
    }
    set last [expr {$last + 7}]
    lappend ranges [list $first $last]
    set start $last
  }
  return $ranges
}

# Clock tree paths of a clock pin in a Liberty text: dict min|max -> {sense rf} -> ns
proc view_clock_tree_paths {text pin} {
  if {![regexp {time_unit\s*:\s*"1ns";} $text]} {
    error "VIEW FAIL: the Liberty text is not in ns"
  }
  set range [view_pin_range $text $pin]
  if {![llength $range]} {
    error "VIEW FAIL: no pin $pin in the Liberty text"
  }
  set block [string range $text {*}$range]
  set paths [dict create]
  foreach group_range [view_timing_ranges $block] {
    set group [string range $block {*}$group_range]
    if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} continue
    set sense positive_unate
    regexp {timing_sense : (\S+);} $group -> sense
    foreach rf {rise fall} {
      if {[regexp [format {cell_%s\(scalar\) \{\s*values\("([-+0-9.eE]+)"\);} $rf] $group -> value]} {
        dict set paths $side [list $sense $rf] $value
      }
    }
  }
  return $paths
}

# Latencies of CLOCK at one clock pin, midway between early and late: dict corner -> {sense rf} -> ns. The
# sense is positive_unate where the pin's edge rf comes from the same edge of the clock, else negative_unate.
proc view_pin_latencies {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set source_clock [sta::find_clock $clock]
  set sides [dict create]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner name mark kind]} continue
        if {$name ne $clock} continue
        if {$kind ne "prop"} {
          $paths finish
          error "VIEW FAIL: $clock is ideal at [get_full_name $pin], so its tree cannot be measured"
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set sense [expr {$source eq $rf ? "positive_unate" : "negative_unate"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [$source_clock time $source]}]]
        set key [list $corner $sense $rf $side]
        if {[dict exists $sides $key]} {
          set latency [tcl::mathfunc::$side [dict get $sides $key] $latency]
        }
        dict set sides $key $latency
      }
      $paths finish
    }
  }
  set latencies [dict create]
  dict for {key early} $sides {
    lassign $key corner sense rf side
    if {$side ne "min"} continue
    set late_key [list $corner $sense $rf max]
    if {![dict exists $sides $late_key]} {
      error "VIEW FAIL: $clock has an early but no late arrival at [get_full_name $pin]"
    }
    dict set latencies $corner [list $sense $rf] [expr {($early + [dict get $sides $late_key]) / 2.0}]
  }
  return $latencies
}

# Adds one arrival to an insertion dict: corner -> {sense rf} -> {min max count}
proc view_add_arrival {insertion_name corner edge low high} {
  upvar $insertion_name insertion
  if {[dict exists $insertion $corner $edge]} {
    lassign [dict get $insertion $corner $edge] old_low old_high count
    set low [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  } else {
    set count 0
  }
  dict set insertion $corner $edge [list $low $high [incr count]]
}

# Insertion of CLOCK at the registers that it clocks: dict corner -> {sense rf} -> {min max count}, in ns.
# NESTED gives the hardened blocks' clock tree paths: dict cell -> corner -> clock pin -> paths, as
# view_clock_tree_paths returns them. Fails where it cannot measure.
proc view_measure_insertion {clock {nested {}}} {
  set insertion [dict create]
  set srams [dict create]
  set counts [dict create flops 0 blocks 0]
  set unclocked {}
  # Arrivals are found only once the session's timing is updated
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    set latencies [view_pin_latencies $pin $clock]
    if {![dict size $latencies]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[dict exists $nested $master]} {
      dict incr counts blocks
      set lib_pin [get_property $pin lib_pin_name]
      dict for {corner edges} $latencies {
        if {![dict exists $nested $master $corner $lib_pin]} {
          error "VIEW FAIL: no clock tree path of $master/$lib_pin at corner $corner"
        }
        set trees [dict get $nested $master $corner $lib_pin]
        dict for {edge latency} $edges {
          lassign $edge sense pin_rf
          set source [expr {$sense eq "positive_unate" ? $pin_rf : ($pin_rf eq "rise" ? "fall" : "rise")}]
          dict for {tree_edge low} [dict get $trees min] {
            lassign $tree_edge tree_sense inner_rf
            set inner_pin_rf [expr {$tree_sense eq "positive_unate" ? $inner_rf : ($inner_rf eq "rise" ? "fall" : "rise")}]
            if {$inner_pin_rf ne $pin_rf} continue
            if {![dict exists $trees max $tree_edge]} {
              error "VIEW FAIL: $master/$lib_pin has a min but no max clock tree path for $tree_edge"
            }
            set high [dict get $trees max $tree_edge]
            set total [expr {$source eq $inner_rf ? "positive_unate" : "negative_unate"}]
            view_add_arrival insertion $corner [list $total $inner_rf] [expr {$latency + $low}] [expr {$latency + $high}]
          }
        }
      }
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
      dict for {corner edges} $latencies {
        dict for {edge latency} $edges {
          view_add_arrival srams $corner $edge $latency $latency
        }
      }
    } else {
      dict incr counts flops
      dict for {corner edges} $latencies {
        dict for {edge latency} $edges {
          view_add_arrival insertion $corner $edge $latency $latency
        }
      }
    }
  }
  if {[llength $unclocked]} {
    error "VIEW FAIL: [llength $unclocked] register clock pins on $clock have no propagated arrival, such as\
      [lrange $unclocked 0 2]"
  }
  if {![dict size $insertion]} {
    error "VIEW FAIL: no flip-flop or hardened block is clocked by $clock"
  }
  dict for {corner edges} $insertion {
    dict for {edge range} $edges {
      lassign $range low high count
      puts [format "VIEW insertion %s %s %s: %d flip-flops and %d hardened blocks, %d sinks, %.3f to %.3f ns" \
              $clock $corner $edge [dict get $counts flops] [dict get $counts blocks] $count $low $high]
    }
  }
  dict for {corner edges} $srams {
    dict for {edge range} $edges {
      lassign $range low high count
      puts [format "VIEW insertion %s %s %s: %d SRAM clock pins, left out, %.3f to %.3f ns" \
              $clock $corner $edge $count $low $high]
    }
  }
  return $insertion
}

# Writes the measured insertion of one corner into the clock pin's min and max clock tree paths. Every
# clock tree path of the model must be measured, and every measured edge must have both in the model.
proc view_rewrite_clock_tree {text clock edges} {
  set range [view_pin_range $text $clock]
  if {![llength $range]} {
    error "VIEW FAIL: the model has no pin $clock"
  }
  lassign $range first last
  set block [string range $text $first $last]
  set written [dict create]
  set result ""
  set position 0
  foreach group_range [view_timing_ranges $block] {
    lassign $group_range group_first group_last
    set group [string range $block $group_first $group_last]
    append result [string range $block $position [expr {$group_first - 1}]]
    set position [expr {$group_last + 1}]
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} {
      set sense positive_unate
      regexp {timing_sense : (\S+);} $group -> sense
      foreach rf {rise fall} {
        if {![regexp "cell_${rf}\\(scalar\\)" $group]} continue
        set edge [list $sense $rf]
        if {![dict exists $edges $edge]} {
          error "VIEW FAIL: the model has a $side clock tree path on $clock for $edge, which no register shows"
        }
        lassign [dict get $edges $edge] low high
        set value [format %.5f [expr {$side eq "min" ? $low : $high}]]
        set pattern [format {(cell_%s\(scalar\) \{\s*values\(")[^"]*("\))} $rf]
        if {![regsub $pattern $group "\\1$value\\2" group]} {
          error "VIEW FAIL: the $side clock tree path on $clock for $edge has no value"
        }
        dict set written [list $side {*}$edge] 1
      }
    }
    append result $group
  }
  append result [string range $block $position end]
  foreach edge [dict keys $edges] {
    foreach side {min max} {
      if {![dict exists $written [list $side {*}$edge]]} {
        error "VIEW FAIL: the registers show $edge on $clock, and the model has no $side clock tree path for it"
      }
    }
  }
  return [string replace $text $first $last $result]
}

# VIEW
# The clock ports' insertion, measured before the checks change the session's input delays; the model; its
# checks and clock tree paths written again. CLOCKS names the clock ports, NESTED the clock tree paths of
# hardened blocks inside as view_measure_insertion takes them. The session holds one corner.
proc view_write {library cell file clocks {nested {}}} {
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
  set margins [view_check_margins $inputs]
  lassign [view_rewrite_checks $text $margins] text replaced

  dict for {clock edges} $insertions {
    set model [view_clock_tree_paths $text $clock]
    set text [view_rewrite_clock_tree $text $clock $edges]
    dict for {edge range} $edges {
      lassign $range low high
      puts [format "VIEW clock tree path %s %s: the model's %s / %s ns, written %.5f / %.5f ns" $clock $edge \
              [dict get $model min $edge] [dict get $model max $edge] $low $high]
    }
  }

  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  file delete $file.model
  puts "VIEW $file: $replaced checks written with derates over [llength $::view_slews] input slews,\
    clock tree paths of [dict keys $insertions] from the registers' insertion"
  return $replaced
}

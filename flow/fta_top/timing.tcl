# Reports of the top's back-end stages, beside those of flow/lib/report.tcl

# The partitions' views hold their own inner paths, so the top's own paths are reported apart from those
# that start or end at a partition pin: setup at slow, hold at fast and typical
proc top_report_path_kinds {} {
  foreach {check corner} {max slow min fast min typ} {
    set worst [dict create own 1e30 partition 1e30]
    foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max 0.5 -sort_by_slack] {
      set pins [[$path_end path] pins]
      set kind own
      foreach pin [list [lindex $pins 0] [lindex $pins end]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $::partition} {
          set kind partition
        }
      }
      if {[$path_end slack] < [dict get $worst $kind]} {
        dict set worst $kind [$path_end slack]
      }
    }
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    dict for {kind slack} $worst {
      stage_metric ${name}_wns_${corner}_${kind}_paths_ns \
        [expr {$slack > 1e29 ? "none_under_0.5ns" : [format %.3f [sta::time_sta_ui $slack]]}]
    }
  }
}

# Hold cells are the repair's cells named hold<N>; their share of the level's cell area is held under 8%
proc top_report_hold_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  stage_metric hold_cells $count
  stage_metric hold_cell_area_pct [format %.2f [expr {100.0 * $area / $total}]]
}

# Global-route overflow from the router's own summary table
proc top_overflow {printed} {
  if {![regexp -line {^Total\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $printed \
        -> resource demand usage max_horizontal max_vertical overflow]} {
    error "the global route printed no congestion table"
  }
  return [list $overflow $usage]
}

# CLOCK ARRIVALS
# The partition's own insertion delay: the late clock tree path of its clock pin in its view
proc top_view_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "$file gives no max_clock_tree_path of the clock pin"
  }
  return $value
}

# Latest rising arrival at a pin, in the session's time unit
proc top_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc top_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Clock pins of the flip-flops on a clock: the partitions and SRAMs are left out
proc top_register_clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set master [get_property $cell ref_name]
    if {$master eq $::partition || [string match RM_IHPSG13_* $master]} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $pins
}

# A path's pins run from its endpoint back to the clock source: it starts at the first register clock pin
# met on the way back, or at its input port
proc top_path_start {pins} {
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return [lindex $pins end]
}

# REBUFFER CHAINS
# repair_timing can string dozens of single buffers on a side path and then fail on that path: after the tree,
# 25 rebuffer cells of drive 1 in a row put 3 ns on a counter's path (-1.125 ns, run top-route-5, second try).
# Cells named rebuffer* that drive or are driven by another such cell are taken out, and the caller repairs
# setup again by sizing and swapping alone. Returns how many were removed.
proc top_remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set neighbours 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        incr neighbours
      }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        incr neighbours
      }
    }
    if {$neighbours > 0} {
      lappend chained [$inst getName]
    }
  }
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

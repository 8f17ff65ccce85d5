# ECO of the late kit update on a level's frozen database: the steps that both levels share
source flow/lib/connectivity.tcl
source eco/limit_repair.tcl

# UPDATED KIT
# The banned cells and the dont-use list come from the kit that eco/kit_update.py derived; the
# flow's own RC procedure reads setRC.tcl from FLOW_HOME, which points at that kit too
proc eco_read_kit {} {
  set kit $::eco_kit
  if {![string match [file normalize $kit]* [file normalize $::kit_platform]]} {
    error "ECO FAIL: FLOW_HOME gives $::kit_platform, not the updated kit under $kit"
  }
  set summary [open $kit/kit.json]
  set text [read $summary]
  close $summary
  if {![regexp {"banned":\s*\[([^\]]*)\]} $text -> names]} {
    error "ECO FAIL: no banned cells in $kit/kit.json"
  }
  set ::eco_banned [regexp -all -inline {sg13g2_[a-z0-9_]+} $names]
  set ::eco_swap_list $::eco_banned
  set handle [open $kit/dont_use.txt]
  set ::eco_dont_use [split [string trim [read $handle]] \n]
  close $handle
  if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "banned_entry_missing"} {
    # Deliberate fault: the swap and the dont-use list lose one banned cell; the count keeps it
    set ::eco_swap_list [lsearch -all -inline -not -exact $::eco_swap_list sg13g2_mux4_1]
    set ::eco_dont_use [lsearch -all -inline -not -exact $::eco_dont_use sg13g2_mux4_1]
    puts "ECO_FAULT banned_entry_missing: sg13g2_mux4_1 left off the swap and the dont-use list"
  }
  foreach cell $::eco_dont_use {
    if {[llength [get_lib_cells -quiet */$cell]] == 0} {
      error "ECO FAIL: dont-use cell $cell is in no Liberty file read"
    }
  }
  set_dont_use [get_lib_cells [lmap cell $::eco_dont_use {string cat */ $cell}]]
  puts "ECO kit $kit: [llength $::eco_dont_use] dont-use cells, banned [join $::eco_banned {, }]"
  eco_hold_clock_sinks
  kit_set_rc
  eco_corner_rc
}

# CLOCK SINKS KEEP THEIR CELLS
# A register, latch or clock gate on another master moves its clock pin, so its clock net loses its wire and
# goes back to the global router, which routes it round whatever the ECO has crowded. A leaf detoured so can break
# sign-off's clock pin slew limit, and sign-off's frozen check keeps the clock tree, so no buffer may mend it.
# Every Liberty cell with a clock pin is dont-use in the ECO's session, so that the repairs buffer or resize around
# the clock's sinks and no clock net is routed again. They join the session's dont-use list, from which the ECO's
# limit repair takes its stronger cells (eco/limit_repair.tcl), so a register over its limit has its net split.
# The kit's list and the frozen flows are unchanged.
proc eco_hold_clock_sinks {} {
  set names {}
  foreach cell [get_lib_cells */*] {
    set library [get_name [$cell liberty_library]]
    if {[llength [get_lib_pins -quiet -filter "is_clock==1" $library/[get_name $cell]/*]] > 0} {
      lappend names [get_name $cell]
    }
  }
  set ::eco_clock_sink_masters [lsort -unique $names]
  if {[llength $::eco_clock_sink_masters] == 0} {
    error "ECO FAIL: no Liberty cell read has a clock pin, so the clock's sinks cannot be held"
  }
  set_dont_use [get_lib_cells [lmap cell $::eco_clock_sink_masters {string cat */ $cell}]]
  set ::eco_dont_use [lsort -unique [concat $::eco_dont_use $::eco_clock_sink_masters]]
  puts "ECO clock sinks held: [llength $::eco_clock_sink_masters] cells with a clock pin are dont-use\
        ([join $::eco_clock_sink_masters {, }])"
}

# RC CORNERS
# Capacitance factor of each corner on the updated kit's nominal RC, as eco_extract and sign-off's corner rules
# apply it
set eco_rc_scale {slow 1.12 typ 1.0 fast 0.88}

# setRC.tcl gives every corner one RC, so a net that a repair makes or cuts was estimated at nominal RC at slow,
# where the measures and sign-off read the slow corner at 1.12 times the capacitance. In round 2 of
# make-signoff-7's top ECO the repair put an sg13g2_buf_1 (rebuffer4109) on an estimated 0.0820 pF that came to
# 0.0997 pF once routed and extracted. Each corner gets setRC.tcl's lines with its own capacitance.
proc eco_corner_rc {} {
  set handle [open $::kit_platform/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  set scaled 0
  dict for {corner factor} $::eco_rc_scale {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $arguments -> head value tail]} {
        set arguments "$head[expr {$value * $factor}]$tail"
        incr scaled
      }
      $command -corner $corner {*}$arguments
    }
  }
  # setRC.tcl gives five layers and two wire averages a capacitance
  if {$scaled != 7 * [dict size $::eco_rc_scale]} {
    error "ECO FAIL: setRC.tcl gave $scaled capacitance lines over [dict size $::eco_rc_scale] corners, not 7 each"
  }
  puts "ECO RC corners: capacitance times [join [lmap {corner factor} $::eco_rc_scale {string cat $factor " at " $corner}] {, }]"
}

# COUNTS
proc eco_banned_counts {} {
  set counts [dict create]
  foreach cell $::eco_banned {
    dict set counts $cell 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc eco_report_banned {when} {
  set counts [eco_banned_counts]
  set total 0
  dict for {cell count} $counts {
    stage_metric banned_${when}_$cell $count
    incr total $count
  }
  stage_metric banned_${when} $total
  return $total
}

# Instance name and master of every cell but fill, so that the ECO's changes can be counted
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set cells [$inst getName] [$master getName]
  }
  return $cells
}

# SWAP OF THE BANNED CELLS
# Each banned instance is replaced, on its own nets, by allowed cells of the same function:
#   xor2:  nor2 (A, B) into a21oi (A1 = A, A2 = B, B1); !(A B + !(A + B)) = A ^ B
#   xnor2: nand2 (A, B) into o21ai (A1 = A, A2 = B, B1); !((A + B) !(A B)) = !(A ^ B)
#   mux4:  two mux2 on S0, then one mux2 on S1
#   dlygate4sd1: the next delay gate, dlygate4sd2, on the same pins
# The new cells start on the old cell's origin and are legalised later.
proc eco_new_cell {block master_name name location orient} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO FAIL: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "ECO FAIL: could not create $name"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO FAIL: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc eco_connect {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

# Builds the replacement of one instance; its input and output nets are read first, then it goes
proc eco_replace {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]

  switch $master {
    sg13g2_xor2_1 - sg13g2_xnor2_1 {
      set output [expr {$master eq "sg13g2_xor2_1" ? "X" : "Y"}]
      set a [eco_pin_net $inst A]
      set b [eco_pin_net $inst B]
      set y [eco_pin_net $inst $output]
      set xor [expr {$master eq "sg13g2_xor2_1"}]
      if {$fault eq "wrong_function"} {
        # Deliberate fault: each XOR is built as an XNOR and the reverse
        set xor [expr {!$xor}]
      }
      set first [expr {$xor ? "sg13g2_nor2_1" : "sg13g2_nand2_1"}]
      set second [expr {$xor ? "sg13g2_a21oi_1" : "sg13g2_o21ai_1"}]
      if {$a eq "NULL" || $b eq "NULL"} {
        error "ECO FAIL: $name has an unconnected input"
      }
      odb::dbInst_destroy $inst
      if {$y eq "NULL"} {
        return [list $name {}]
      }
      set middle [odb::dbNet_create $block ${name}_eco_n]
      set gate [eco_new_cell $block $first ${name}_eco_g1 $location $orient]
      eco_connect $gate [list A $a B $b Y $middle]
      set out [eco_new_cell $block $second ${name}_eco_g2 $location $orient]
      eco_connect $out [list A1 $a A2 $b B1 $middle Y $y]
      return [list $name [list [$gate getName] [$out getName]]]
    }
    sg13g2_mux4_1 {
      set nets {}
      foreach pin {A0 A1 A2 A3 S0 S1 X} {
        dict set nets $pin [eco_pin_net $inst $pin]
        if {$pin ne "X" && [dict get $nets $pin] eq "NULL"} {
          error "ECO FAIL: $name has no net on $pin"
        }
      }
      odb::dbInst_destroy $inst
      if {[dict get $nets X] eq "NULL"} {
        return [list $name {}]
      }
      set low [odb::dbNet_create $block ${name}_eco_n0]
      set high [odb::dbNet_create $block ${name}_eco_n1]
      set mux0 [eco_new_cell $block sg13g2_mux2_1 ${name}_eco_m0 $location $orient]
      eco_connect $mux0 [list A0 [dict get $nets A0] A1 [dict get $nets A1] S [dict get $nets S0] X $low]
      set mux1 [eco_new_cell $block sg13g2_mux2_1 ${name}_eco_m1 $location $orient]
      eco_connect $mux1 [list A0 [dict get $nets A2] A1 [dict get $nets A3] S [dict get $nets S0] X $high]
      set mux2 [eco_new_cell $block sg13g2_mux2_1 ${name}_eco_m2 $location $orient]
      eco_connect $mux2 [list A0 $low A1 $high S [dict get $nets S1] X [dict get $nets X]]
      return [list $name [list [$mux0 getName] [$mux1 getName] [$mux2 getName]]]
    }
    sg13g2_dlygate4sd1_1 {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
      return [list $name [list $name]]
    }
    default {
      # The flop with asynchronous set and reset has no allowed twin in the kit
      error "ECO FAIL: no replacement for $master ($name)"
    }
  }
}

proc eco_swap_banned {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::eco_swap_list} {
      lappend targets $inst
    }
  }
  set replaced 0
  foreach inst $targets {
    eco_replace $inst
    incr replaced
  }
  stage_metric swapped_instances $replaced
  return $replaced
}

# The planted fault of the clock-net check: the first register of sg13g2_sdfrbpq_1 whose clock pin is on a
# clock net becomes sg13g2_sdfrbpq_2
proc eco_fault_resize_clock_sink {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    puts "ECO_FAULT clock_sink_resized: [$inst getName] to sg13g2_sdfrbpq_2, on clock net [$net getName]"
    return
  }
  error "ECO_FAULT clock_sink_resized: no sg13g2_sdfrbpq_1 on a clock net"
}

# LEGALISATION
# Cells that the ECO added or resized move; every other cell is locked where it stands
proc eco_changed_cells {before} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$master getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc eco_legalise {before} {
  set changed [eco_changed_cells $before]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "ECO legalised [dict size $changed] new or resized cells, [llength $locked] locked"
  return [dict values $changed]
}

# Place, master and pin nets of every cell but fill (flow/lib/connectivity.tcl: a pin swap changes only
# the last)
proc eco_places {} {
  return [cell_signatures]
}

# Cells that are new, or stand elsewhere, on another master or with other pin nets than in the start database
proc eco_moved_cells {places} {
  set moved [cells_changed_since $places]
  stage_metric cells_new_moved_or_resized [llength $moved]
  return $moved
}

# Nets that lose their wires, so that the router takes them again: every signal net of a cell that is new, moved,
# turned or on another master; of a cell that only changed pin nets, the nets of those pins before and after.
# The scan-enable tree's rebuild moves one pin of each of 4,179 registers onto a new net: releasing all their nets
# would route most of the partition again, its clock leaves among them.
proc eco_nets_to_release {signatures cells} {
  set names [dict create]
  foreach inst $cells {
    set now [cell_signature $inst]
    set name [$inst getName]
    if {[dict exists $signatures $name] && [lrange [dict get $signatures $name] 0 2] eq [lrange $now 0 2]} {
      set was_pins [lindex [dict get $signatures $name] 3]
      set now_pins [lindex $now 3]
      foreach {pin net} $now_pins {
        if {![dict exists $was_pins $pin] || [dict get $was_pins $pin] ne $net} {
          dict set names $net 1
        }
      }
      foreach {pin net} $was_pins {
        if {![dict exists $now_pins $pin] || [dict get $now_pins $pin] ne $net} {
          dict set names $net 1
        }
      }
      continue
    }
    foreach {pin net} [lindex $now 3] {
      dict set names $net 1
    }
  }
  return [dict keys $names]
}

# No clock net may lose its wire: the ECO leaves the clock's sinks and tree as they are, so a clock net among
# the nets to release means that a repair or an edit changed one of them. The round stops before routing.
proc eco_require_clock_nets_kept {names} {
  set block [ord::get_db_block]
  set clock {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock $name
    }
  }
  stage_metric clock_nets_to_release [llength $clock]
  if {[llength $clock] > 0} {
    error "ECO FAIL: [llength $clock] clock nets would be routed again: [lrange $clock 0 4]"
  }
  puts "ECO clock nets kept: none of [llength $names] nets to release is a clock net"
}

proc eco_release_nets {names} {
  set block [ord::get_db_block]
  set released 0
  foreach name $names {
    # A net that the ECO destroyed has gone with its wire
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr released
  }
  stage_metric nets_rerouted $released
  return $released
}

# CHANGE COUNTS
# Added and removed count instances by name; resized counts a kept name on another master
proc eco_report_changes {before} {
  set after [eco_snapshot]
  set added 0
  set resized 0
  set removed 0
  set added_masters [dict create]
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
      dict incr added_masters $master
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  stage_metric instances_added $added
  # The partition's scan-enable tree is built of cells named scan_tree_*: those that this round added, not
  # every scan_tree_* cell of its result (release 1.0's round 2 reported its round 1's 601)
  set added_scan_tree 0
  foreach name [lsearch -all -inline -glob [dict keys $after] scan_tree_*] {
    if {![dict exists $before $name]} {
      incr added_scan_tree
    }
  }
  stage_metric instances_added_scan_tree $added_scan_tree
  stage_metric instances_removed $removed
  stage_metric instances_resized $resized
  set file [open $::build_dir/reports/$::stage_name.added_masters.txt w]
  foreach master [lsort [dict keys $added_masters]] {
    puts $file "$master [dict get $added_masters $master]"
  }
  close $file
}

# TIMING
# Setup at slow, hold at fast and typical; the same figures before and after the ECO
proc eco_report_timing {when} {
  stage_metric setup_wns_${when}_ns [format %.3f [worst_slack -max -corner slow]]

  # The partition's func SDC leaves scan_en free and sign-off times its paths at the functional clock; the
  # top's holds it at 0. The worst path from elsewhere is given apart.
  set functional none
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                      -sort_by_slack] {
    set start [path_start [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
    if {$start ne "scan_en"} {
      set functional [format %.3f [sta::time_sta_ui [$path_end slack]]]
      break
    }
  }
  stage_metric setup_wns_without_scan_enable_${when}_ns $functional
  stage_metric setup_tns_${when}_ns [format %.3f [total_negative_slack -max -corner slow]]
  stage_metric hold_wns_fast_${when}_ns [format %.3f [worst_slack -min -corner fast]]
  stage_metric hold_wns_typ_${when}_ns [format %.3f [worst_slack -min -corner typ]]
  set file $::build_dir/reports/$::stage_name.timing_$when.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3 > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $file
}

# The updated kit's rules are nominal: the slow corner takes their capacitance times 1.12 and the fast
# corner times 0.88, as the level's route stage does and as sign-off reads the kit's corner copies of the
# rules. One SPEF a corner, PREFIX.CORNER.spef, read back: extract_parasitics alone gives the timer nothing.
# Extraction drops the router's patches, so a database to keep is written first.
proc eco_extract {prefix} {
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $prefix.typ.spef
  foreach corner {slow fast} {
    set factor [dict get $::eco_rc_scale $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $prefix.$corner.spef
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# The count that the update allows is zero; anything else stops the ECO
proc eco_require_no_banned {} {
  set left [eco_report_banned after]
  if {$left != 0} {
    error "ECO BANNED FAIL: $left banned instances left: [eco_banned_counts]"
  }
  puts "ECO BANNED pass: no banned instance left"
}

# ROUTING
# A database whose signal nets carry wires is routed; the ECO then routes again what it changed
proc eco_is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc eco_antenna_nets {} {
  sta::redirect_string_begin
  check_antennas -report_file $::build_dir/reports/$::stage_name.antenna.rpt
  set printed [sta::redirect_string_end]
  puts $printed
  if {![regexp -line {Found ([0-9]+) net violations} $printed -> nets]} {
    error "ECO FAIL: check_antennas printed no count"
  }
  return $nets
}

proc eco_router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}

# Detailed route of the released nets, then diodes and another route while a rerouted net breaks the
# antenna rule, at most three rounds, as the level's route stage does
proc eco_detailed_route {diode} {
  set drc_file $::build_dir/reports/$::stage_name.drc.rpt
  set route_args [list -output_drc $drc_file -verbose 1]
  detailed_route {*}$route_args
  set antennas [eco_antenna_nets]
  stage_metric antenna_nets_first_route $antennas
  set round 0
  while {$antennas > 0 && $round < 3} {
    incr round
    repair_antennas $diode -iterations 3 -ratio_margin 10
    check_placement -verbose
    detailed_route {*}$route_args
    set antennas [eco_antenna_nets]
  }
  stage_metric antenna_rounds $round
  stage_metric antenna_nets $antennas
  stage_metric router_violations [eco_router_markers $drc_file]
}

# MEASURE
# One database timed in a session of its own, with wires extracted by the updated rules
proc eco_measure {when db} {
  stage_begin eco_measure_$when
  eco_load $db
  stage_metric database $db
  stage_metric database_md5 [lindex [exec md5sum $db] 0]
  if {![eco_is_routed]} {
    error "ECO FAIL: $db has no routed wires to extract"
  }
  eco_extract $::build_dir/eco_$when
  # A round that left a net open stops here, before its views and sign-off
  require_connected_parasitics "ECO measure $when"

  # Read again on the extracted wires, so that the port budgets count from the register nearest the mean
  # clock arrival on them, as sign-off and the level's finish script pick it
  eco_constraints
  eco_report_timing $when
  eco_report_paths $when
  # The result stops here on a pin over its slew or capacitance limit; the earlier measures count them
  if {$when eq "after"} {
    eco_require_limits $when
  } else {
    stage_metric limit_pins_$when [llength [lindex [eco_limit_drivers] 0]]
  }
  eco_report_banned $when
  report_stage_area
  if {$when eq "after"} {
    eco_report_changes [eco_read_cells $::build_dir/eco_frozen_cells.txt]
  }
}

# Instance names and masters of the frozen database, which the last measure counts the changes against
proc eco_write_cells {file} {
  set handle [open $file w]
  puts $handle [eco_snapshot]
  close $handle
}

proc eco_read_cells {file} {
  set handle [open $file]
  set cells [read $handle]
  close $handle
  return $cells
}

# GLOBAL ROUTES OF THE DATABASE
# On a routed database repair_timing builds each net's buffer tree from the global router's routes. A session
# that reads a database starts with none: global_route -start_incremental sets up the grid and the nets but
# reads no route, so every tree held only the loads in the driver's own grid cell. The resizer then skipped the
# net (RSZ-0075) or, when such a load was there, stopped the round (RSZ-0074, run make-signoff-5). The routes are
# read back from the guides that every net with two or more pins carries. grt::have_routes reads them when no
# such net lacks its guides, and reads nothing otherwise, which stops the round.
proc eco_load_routes {} {
  set block [ord::get_db_block]
  if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "guides_missing"} {
    # Deliberate fault: the first signal net with two or more pins loses its guides
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getTermCount] > 1 && [llength [$net getGuides]] > 0} {
        $net clearGuides
        puts "ECO_FAULT guides_missing: net [$net getName] has no guides"
        break
      }
    }
  }
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] < 2 || [$net isConnectedByAbutment]} continue
    if {[llength [$net getGuides]] == 0} {
      lappend bare [$net getName]
    }
  }
  stage_metric nets_without_guides [llength $bare]
  if {![grt::have_routes]} {
    error "ECO FAIL: the global router read no routes; [llength $bare] nets without guides: [lrange $bare 0 9]"
  }
}

# SETUP AND HOLD REPAIR
# Nets whose buffer tree could not be built from the routes are counted (RSZ-0075 names each one)
proc eco_repair_timing {args} {
  tee -variable printed [list repair_timing {*}$args]
  set drivers [regexp -all -inline {RSZ-0075\] makeBufferedNet failed for driver (\S+)} $printed]
  stage_metric buffer_trees_failed [regexp -all {RSZ-0075\]} $printed]
  # The drivers by name, to be matched with the worst paths' nets
  set file [open $::build_dir/reports/$::stage_name.buffer_trees_failed.txt w]
  foreach {match driver} $drivers {
    puts $file $driver
  }
  close $file
}

# The ten worst setup paths at slow with each pin's load, slew and fanout, so that the load that a session
# times a net with can be compared with the load after routing and extraction (reports named
# STAGE.paths_WHEN.rpt)
proc eco_report_paths {when} {
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {capacitance slew fanout} -digits 4 > $::build_dir/reports/$::stage_name.paths_$when.rpt
}

# PARASITICS OF A ROUND
# Nets that the swap or the repair makes or cuts have no extracted parasitics; without an estimate the repair
# timed them as pin loads alone, and round 1 of run eco-base-1 read the bank paths at +0.012 ns or better and
# -0.104 ns once routed. A SPEF read for a corner replaces every parasitic of that corner, estimated ones too:
# a net that the SPEF lacks is then timed as its pins alone (net _06504_ of make-signoff-7's top ECO: 0.0721 pF
# of estimated wire before the SPEF, none after it; round 1's swapped figure of run eco-fix-2 equalled
# eco-base-1's, -0.107 ns, with the estimate and without it). So every net is estimated from placement under
# each corner's RC and written as SPEF, and each corner reads the extracted SPEF with the estimated entries of
# the nets that it lacks appended. The constraints are read after them, so that the port budgets' reference
# register is picked on extracted wires.
proc eco_read_parasitics {spef_prefix} {
  set estimate $::build_dir/$::stage_name.estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  set appended {}
  foreach corner {slow typ fast} {
    set merged $::build_dir/$::stage_name.merged.$corner.spef
    lappend appended [eco_merge_spef $spef_prefix.$corner.spef [file rootname $estimate]_$corner.spef $merged]
    read_spef -corner $corner $merged
  }
  if {[llength [lsort -unique $appended]] != 1} {
    error "ECO FAIL: the corners' SPEFs lack different nets: $appended"
  }
  stage_metric nets_estimated [lindex $appended 0]
  eco_constraints
}

# The extracted SPEF, then the estimated entry of each net that it lacks. The extracted file names its nets
# through its name map and gives ohms; the estimate names them plainly and gives kilohms. Returns the count
# of nets appended.
proc eco_merge_spef {extracted estimated merged} {
  set source [open $extracted]
  set target [open $merged w]
  set names [dict create]
  set nets [dict create]
  while {[gets $source line] >= 0} {
    puts $target $line
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      dict set nets [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}] 1
    } elseif {[regexp {^\*R_UNIT (\S+) (\S+)$} $line -> scale unit] && ($scale != 1 || $unit ne "OHM")} {
      error "ECO FAIL: $extracted gives resistance in $scale $unit, not 1 OHM"
    }
  }
  close $source
  if {[dict size $nets] == 0} {
    error "ECO FAIL: $extracted holds no net"
  }

  set source [open $estimated]
  set copying 0
  set in_res 0
  set appended 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*R_UNIT (\S+) (\S+)$} $line -> scale unit] && ($scale != 1 || $unit ne "KOHM")} {
      error "ECO FAIL: $estimated gives resistance in $scale $unit, not 1 KOHM"
    }
    if {[regexp {^\*D_NET (\S+) } $line -> name]} {
      set copying [expr {![dict exists $nets [string map {\\ {}} $name]]}]
      set in_res 0
      incr appended $copying
    }
    if {!$copying} continue
    if {$line eq "*RES"} {
      set in_res 1
    } elseif {[string match {\**} $line]} {
      set in_res 0
    } elseif {$in_res && [regexp {^(\S+ \S+ \S+) (\S+)$} $line -> nodes kilohms]} {
      set line "$nodes [expr {$kilohms * 1000.0}]"
    }
    puts $target $line
  }
  close $source
  close $target
  return $appended
}

proc eco_read_extracted {spef_prefix} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $spef_prefix.$corner.spef
  }
  eco_constraints
}

# THE ECO
# The level's eco.tcl defines eco_load, eco_constraints, eco_route_layers and eco_level_diodes and sets build_dir, eco_setup_margin_ns, hold_margin_ns,
# fill_cells, diode and supply_nets. A round starts from a routed database whose wires were extracted by
# the updated rules in a session of their own (eco_measure): this session extracts nothing, since
# extraction drops the router's patches. Round 1 starts from the frozen database and swaps; round 2
# starts from round 1's result and repairs what the routed wires show.
proc eco_apply {round source spef_prefix result_db} {
  stage_begin eco_round$round
  eco_load $source
  set stop [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]
  if {$stop ne "swap" && ![eco_is_routed]} {
    error "ECO FAIL: $source is not routed"
  }
  stage_metric source_database $source
  stage_metric source_md5 [lindex [exec md5sum $source] 0]
  if {$stop ne "swap"} {
    eco_read_extracted $spef_prefix
  }
  if {$round == 1} {
    write_verilog -remove_cells $::fill_cells $::build_dir/eco_before.v
    eco_write_cells $::build_dir/eco_frozen_cells.txt
  }
  eco_report_banned before
  set before [eco_snapshot]
  set places [eco_places]

  # SWAP
  # The new cells start on the old cell's place; the nets keep their wires, which time them as before.
  # The swap's inner nets, a few microns each, have no wire yet, and nor will the repair's new nets. The
  # global router follows every change from here on, so that the new nets get routes too.
  eco_route_layers
  global_route -start_incremental
  eco_load_routes
  remove_fillers
  eco_swap_banned
  # The level's own edits of this round, where its eco.tcl gives them (the partition's scan-enable tree)
  if {[llength [info procs eco_level_edits]] > 0} {
    eco_level_edits $round
  }
  if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) eq "clock_sink_resized"} {
    # Deliberate fault: one register on the clock takes a stronger twin, as a repair would without the hold
    eco_fault_resize_clock_sink
  }
  eco_legalise $before

  # ECO_STOP=swap ends here, with the netlist and the count, for the function check and its faults
  if {$stop eq "swap"} {
    write_verilog -remove_cells $::fill_cells $::build_dir/eco_after.v
    eco_require_no_banned
    eco_report_changes $before
    eco_require_clock_nets_kept [eco_nets_to_release $places [cells_changed_since $places]]
    return
  }
  # The estimate comes after the swap: the swap edits the netlist outside the resizer, which stopped its
  # repair on an estimate taken before it (EST-0104, inconsistent parasitics state, first try of run eco-fix-1)
  eco_read_parasitics $spef_prefix
  stage_metric setup_wns_swapped_ns [format %.3f [worst_slack -max -corner slow]]
  eco_report_paths swapped
  stage_metric setup_tns_swapped_ns [format %.3f [total_negative_slack -max -corner slow]]
  stage_metric hold_wns_fast_swapped_ns [format %.3f [worst_slack -min -corner fast]]
  # ECO_STOP=estimate ends here, with the timing that the repair starts from
  if {$stop eq "estimate"} {
    return
  }

  # REPAIR UNDER THE NEW RC
  # Each input of a swapped XOR2 or XNOR2 now drives two pins, which can take its driver past the kit's
  # fanout limit of 8: slew, capacitance and fanout first, then setup and hold at every corner, with only
  # allowed cells. Slew is repaired to the level's flow limit of 1.0 ns with its margin (repair_slew_margin_pct,
  # 20%), so that the routed and extracted result stays under the limit that the ECO's last measure checks.
  repair_design -slew_margin $::repair_slew_margin_pct
  # The level's eco_setup_margin_ns covers what routing costs the repaired paths (doc/eco.rst)
  eco_repair_timing -setup -hold -setup_margin $::eco_setup_margin_ns -hold_margin $::hold_margin_ns \
    -repair_tns 100 -verbose
  eco_repair_limits
  # The repair's buffers split nets at the hardened blocks: a diode beside each of their pins and each gate that
  # they drive, where missing (flow/lib/diodes.tcl), placed by the legalisation with the other new cells
  if {[llength [info procs eco_level_diodes]] == 0} {
    error "ECO FAIL: the level's eco.tcl gives no eco_level_diodes"
  }
  eco_level_diodes $round
  eco_legalise $before
  stage_metric setup_wns_repaired_ns [format %.3f [worst_slack -max -corner slow]]
  eco_report_paths repaired
  stage_metric hold_wns_fast_repaired_ns [format %.3f [worst_slack -min -corner fast]]

  # INCREMENTAL ROUTE
  # Nets of every new, resized or moved cell lose their wires and are routed again; the rest stay
  set names [eco_nets_to_release $places [eco_moved_cells $places]]
  eco_require_clock_nets_kept $names
  eco_release_nets $names
  global_route -end_incremental -verbose
  eco_detailed_route $::diode
  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  check_supplies $::supply_nets

  # RESULT
  eco_require_no_banned
  eco_report_changes $before
  write_verilog -remove_cells $::fill_cells $::build_dir/eco_after.v
  report_stage_area
  write_db $result_db
  stage_metric runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

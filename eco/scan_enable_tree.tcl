# SCAN-ENABLE TREE BUILT FOR ARRIVAL
# The partition's scan_en reaches 4,196 pins through a buffer tree that the frozen build grew by repair for slew,
# capacitance and fanout. Under the updated kit its setup paths at the slow corner miss (make-signoff-8), and a
# rebuild by repair_design reads 2.771 ns slower (run scan-tree-trial-1). This step replaces the tree behind the
# port's input buffer by one built for arrival:
#   - the old tree's antenna diodes stay, each on the new net of its nearest load;
#   - the clock gates' SCE pins, which capture about 1.6 ns before the registers, hang on a branch of their own
#     taken straight off the port's buffer;
#   - the scan flops' SE pins (SCE) on the rest;
#   - each branch is cut by recursive bisection of its loads' positions into groups of at most eight (the kit's
#     fanout limit), level by level, with one buffer a group at its loads' centroid, sized by its load.
# The new cells are legalised and routed by the ECO as any other change, and counted in its change report.
# The frozen partition's placement builds its tree the same way (flow/fta_port/place.tcl), since release 1.1: with
# the flow's 1.0 ns transition limit, repair_design grew chains of sg13g2_buf_1 on scan_en, and its paths into the
# banks' read-data registers ended 0.068 ns short at the slow corner (run make-signoff-9, first pass). The ECO's tree
# is named scan_tree_eco_*, so that the ECO counts its buffers as new.

# Masters of the buffers that the tree is built from, with the load in fF that each drives at most by the sizing
# rule below (about 10 fF of load per unit of drive), and the input pin capacitance in fF at the slow corner
# (the kit's slow Liberty). The ECO builds with this one.
set scan_tree_buffers {sg13g2_buf_1 10 2.12 sg13g2_buf_2 20 2.45 sg13g2_buf_4 40 3.46 sg13g2_buf_8 80 8.00 sg13g2_buf_16 1e9 15.92}
# The frozen partition's tree is sized to its load (flow/fta_port/place.tcl and clock.tcl): each buffer the
# smallest whose rising output transition at slow stays within 0.2 ns from a 0.33 ns input (the kit's slow
# Liberty). The ECO's rule gave 514 sg13g2_buf_8 and 86 sg13g2_buf_16 of 604 cells, 16,063 um2 (run
# scan-tree-size-1).
set scan_tree_buffers_by_load {sg13g2_buf_1 29 2.12 sg13g2_buf_2 58 2.45 sg13g2_buf_4 114 3.46 sg13g2_buf_8 233 8.00 sg13g2_buf_16 1e9 15.92}
set scan_tree_fanout 8
# Name prefix of the tree's cells and nets
if {![info exists ::scan_tree_prefix]} {
  set ::scan_tree_prefix scan_tree
}
# Wire capacitance in fF per um at the slow corner: the updated kit's signal average times 1.12 (the frozen build
# sizes with it too, which leaves its tree the updated kit's wire load)
set scan_tree_wire_ff_per_um [expr {0.193841 * 1.12}]
# The antenna diode that the flow puts on nets
set scan_tree_diode sg13g2_antennanp
# Clock-gate masters, whose SCE pins go on the early branch
set scan_tree_gate_masters {sg13g2_slgcp_1 sg13g2_slgcp_2 sg13g2_slgcp_4}

# The port's input buffer, the tree's buffers behind it, the pins that the tree drives and the antenna diodes on
# its nets. Buffers are followed through their output nets; a diode is no load; any other cell's pin is a load.
# Stops on a port net with anything but one buffer and diodes.
proc scan_tree_find {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "SCAN_TREE FAIL: no port $port"
  }
  # The port's own antenna diode stays on the port's net
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::scan_tree_diode} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "SCAN_TREE FAIL: port $port drives [llength $loads] pins, not one input buffer"
  }
  set root [[lindex $loads 0] getInst]
  set buffers {}
  set sinks {}
  set diodes {}
  set frontier [list [[$root findITerm X] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[llength [$net getBTerms]] > 0} {
      error "SCAN_TREE FAIL: tree net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::scan_tree_diode} {
        lappend diodes $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend frontier [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $root $buffers $sinks $diodes]
}

# Centre of an instance's outline, in database units
proc scan_tree_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A load is {x y iterm capacitance_fF}. Splits the loads into groups of at most `size`, each group compact: the
# set is cut across its longer side so that the first part gets a whole number of full groups.
proc scan_tree_groups {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($groups / 2) * $size}]
  return [concat [scan_tree_groups [lrange $sorted 0 $first-1] $size] [scan_tree_groups [lrange $sorted $first end] $size]]
}

# Load in fF of a net driving the given loads from (x, y): pin capacitance plus a half-perimeter wire
proc scan_tree_load_ff {x y loads} {
  set xs [concat $x [lmap load $loads {lindex $load 0}]]
  set ys [concat $y [lmap load $loads {lindex $load 1}]]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set pins 0.0
  foreach load $loads {
    set pins [expr {$pins + [lindex $load 3]}]
  }
  return [expr {$pins + $hpwl * $::scan_tree_wire_ff_per_um}]
}

proc scan_tree_size_for {load_ff} {
  foreach {master limit input_ff} $::scan_tree_buffers {
    if {$load_ff <= $limit} {
      return [list $master $input_ff]
    }
  }
}

proc scan_tree_connect {net loads} {
  foreach load $loads {
    [lindex $load 2] connect $net
  }
}

# A placed buffer, to be legalised by the caller
proc scan_tree_new_cell {block master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "SCAN_TREE FAIL: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "SCAN_TREE FAIL: could not create $name"
  }
  $inst setOrient R0
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# One level: a buffer for each group, at the group's centroid, driving it on a new net. Returns the buffers'
# inputs as the next level's loads.
proc scan_tree_level {loads branch level} {
  set block [ord::get_db_block]
  set next {}
  set index 0
  foreach group [scan_tree_groups $loads $::scan_tree_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    lassign [scan_tree_size_for [scan_tree_load_ff $x $y $group]] master input_ff
    set name ${::scan_tree_prefix}_${branch}_l${level}_$index
    set inst [scan_tree_new_cell $block $master $name [list $x $y]]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    scan_tree_connect $net $group
    lappend ::scan_tree_new $inst
    lappend next [list $x $y [$inst findITerm A] $input_ff]
    incr index
  }
  return $next
}

# Levels of buffers until at most `top` loads are left, which the caller hangs on the root's net
proc scan_tree_branch {loads branch top} {
  set level 0
  while {[llength $loads] > $top} {
    set loads [scan_tree_level $loads $branch $level]
    incr level
  }
  stage_metric scan_tree_${branch}_levels $level
  return $loads
}

proc scan_tree_pin_ff {iterm} {
  set mterm [$iterm getMTerm]
  set master [[$iterm getInst] getMaster]
  # SCE of the scan flops and clock gates at the slow corner (the kit's slow Liberty); other pins as a flop's
  if {[$master getName] in $::scan_tree_gate_masters} {
    return 2.18
  }
  return 4.39
}

# Each diode of the old tree joins the net of the load nearest to it, once the new tree drives the loads
proc scan_tree_reconnect_diodes {diodes loads} {
  foreach inst $diodes {
    lassign [scan_tree_centre $inst] x y
    set nearest ""
    set best 0
    foreach load $loads {
      set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [lindex $load 2]
        set best $distance
      }
    }
    set net [$nearest getNet]
    if {$net eq "NULL"} {
      error "SCAN_TREE FAIL: the load nearest to diode [$inst getName] is on no net"
    }
    [$inst findITerm A] connect $net
  }
}

# Replaces the tree behind the port's input buffer; the input buffer stays where it is, resized to drive the
# branches' tops
proc scan_tree_rebuild {port} {
  lassign [scan_tree_find $port] root buffers sinks diodes
  set block [ord::get_db_block]
  set gates {}
  set flops {}
  foreach iterm $sinks {
    lassign [scan_tree_centre [$iterm getInst]] x y
    set load [list $x $y $iterm [scan_tree_pin_ff $iterm]]
    if {[[[$iterm getInst] getMaster] getName] in $::scan_tree_gate_masters} {
      lappend gates $load
    } else {
      lappend flops $load
    }
  }
  stage_metric scan_tree_old_buffers [llength $buffers]
  stage_metric scan_tree_diodes_kept [llength $diodes]
  stage_metric scan_tree_gate_pins [llength $gates]
  stage_metric scan_tree_flop_pins [llength $flops]

  # The old tree goes: its nets, then its buffers; the root's output net too, so that no old wire or
  # extracted parasitic stays on a net whose pins changed. The diodes stay where they stand and join the new
  # net of the load nearest to each: the router's antenna repair numbers its diodes ANTENNA_n from the first
  # free name and then counts up without looking, so a destroyed ANTENNA_n leaves a gap, and its next diode
  # takes a name that is in use. dbInst::create then returns nothing and repair_antennas stops on signal 11 in
  # RepairAntennas::setDiodeLoc (make-signoff-8, fifth pass, which destroyed five of ANTENNA_1 to 97).
  set old_nets [list [[$root findITerm X] getNet]]
  foreach inst $buffers {
    lappend old_nets [[$inst findITerm X] getNet]
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $diodes {
    [$inst findITerm A] disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Two tops for the clock gates, the rest of the root's fanout for the flops
  set ::scan_tree_new {}
  set gate_tops [scan_tree_branch $gates gates 2]
  set flop_tops [scan_tree_branch $flops flops [expr {$::scan_tree_fanout - [llength $gate_tops]}]]
  set tops [concat $gate_tops $flop_tops]
  set root_net [odb::dbNet_create $block ${::scan_tree_prefix}_root_net]
  [$root findITerm X] connect $root_net
  scan_tree_connect $root_net $tops
  lassign [scan_tree_centre $root] x y
  set master [lindex [scan_tree_size_for [scan_tree_load_ff $x $y $tops]] 0]
  if {[[$root getMaster] getName] ne $master} {
    $root swapMaster [[ord::get_db] findMaster $master]
  }
  scan_tree_reconnect_diodes $diodes [concat $gates $flops]
  stage_metric scan_tree_new_buffers [llength $::scan_tree_new]
  set masters [dict create]
  foreach inst $::scan_tree_new {
    dict incr masters [[$inst getMaster] getName]
  }
  puts "SCAN_TREE $port: [llength $buffers] buffers removed, [llength $diodes] diodes kept, [llength $::scan_tree_new] added ([join [lmap {m n} $masters {string cat $n " " $m}] {, }]); root [$root getName] $master"
}

# Sizes each buffer of a branch again for the load that its net drives now, from the leaves up, by the table in
# use; the gates' branch needs it once the clock tree has moved the gates. Returns the number of buffers resized.
proc scan_tree_resize_branch {branch} {
  set block [ord::get_db_block]
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^${::scan_tree_prefix}_${branch}_l(\\d+)_\\d+\$" [$inst getName] -> level]} {
      dict lappend levels $level $inst
    }
  }
  set resized 0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::scan_tree_diode} continue
        set load_inst [$iterm getInst]
        set master [[$load_inst getMaster] getName]
        set index [lsearch -exact $::scan_tree_buffers $master]
        set input_ff [expr {$index >= 0 ? [lindex $::scan_tree_buffers [expr {$index + 2}]] : [scan_tree_pin_ff $iterm]}]
        lappend loads [list {*}[scan_tree_centre $load_inst] $iterm $input_ff]
      }
      lassign [scan_tree_centre $inst] x y
      set master [lindex [scan_tree_size_for [scan_tree_load_ff $x $y $loads]] 0]
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
      }
    }
  }
  return $resized
}

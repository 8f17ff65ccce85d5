foreach library {kit stage checks report} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/fta_top/timing.tcl
stage_begin 4_cts

top_stage_load 3_place
set block [ord::get_db_block]

# CLOCK PINS KEPT OFF THE TREE
# The counter SRAMs and the partitions are clocked apart from the registers' tree. The SRAMs lead the
# counters' registers, which wins most of their 1.05 ns input hold. The partitions' registers sit behind
# their own tree, so their clock pins are taken early and the top's registers are delayed to meet them.
set port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $partition} {
    set pin [$inst findITerm clk]
    lappend partition_clock_pins $pin
  } else {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
  }
  if {[[$pin getNet] getName] ne [$port_net getName]} {
    error "[$inst getName]/[[$pin getMTerm] getName] is on [[$pin getNet] getName], not on the clk port's net"
  }
  $pin disconnect
}

# REGISTER TREES
# The kit's fanout limit of 8 binds the leaves as well. The tree builder's own balancing against macro
# insertion delays is off: with the clock gates among its macro sinks it strung hundreds of buffers. The
# clock gates' branches are levelled with the ungated ones.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -no_insertion_delay -balance_levels

# CLOCK PORTS
# Each clock port drives one buffer beside its pin, and the buffer drives the trees
proc port_buffer {block port master} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set net [odb::dbNet_create $block ${port}_buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_port_buffer]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $net
}
set clock_net [port_buffer $block clk sg13g2_buf_16]
port_buffer $block samp_clk sg13g2_buf_8

# CLOCK GATES
# The tree builder puts each clock gate at the registers' level and builds the gated branch below it, so
# the gated registers come later by that branch. Each gate is moved up the tree, onto the net whose
# arrival, with the wire to the gate, is earlier by the difference, among the nets with room under the
# fanout limit of 8 whose driver stands within reach of the gate. Without the reach, a gate was hung on
# a driver 1,840 um away and its wire alone took 0.77 ns at slow.
set gate_reach 400.0                  ;# um from a tree buffer to the gate
set wire_delay 0.42                   ;# ns a mm at slow, from that wire
proc tree_walk {net} {
  # Nets of the tree from net through buffers, the clock gates met and the register clock pins reached
  set nets {}
  set gates {}
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        # The tree builder's dummy loads drive nothing
        set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        lappend gates $inst
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $nets $gates $registers]
}

# Arrival at the net's driver, and the driver's place
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [top_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] $x $y]
    }
  }
  return ""
}

proc level_clock_gates {clock_net} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [tree_walk $clock_net] nets gates registers
  set free [top_mean [lmap pin $registers {top_arrival $pin}]]
  set moved 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set gated [lindex [tree_walk $gated_net] 2]
    if {![llength $gated]} continue
    set late [expr {[top_mean [lmap pin $gated {top_arrival $pin}]] - $free}]
    set clock_pin [$gate findITerm CLK]
    set target [expr {[top_arrival [get_pins [$gate getName]/CLK]] - $late}]
    lassign [$gate getLocation] gate_x gate_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_error 1e30
    foreach net $nets {
      set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$sinks >= 8 || $net eq [$clock_pin getNet] || $net eq $clock_net} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      lassign $driver arrival x y
      set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance > $::gate_reach} continue
      set error [expr {abs($arrival + $::wire_delay * $distance / 1000.0 - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "" || $late < 0.05} continue
    puts [format "GATE %s %d registers %.3f ns late: onto %s" [$gate getName] [llength $gated] $late [$best getName]]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  return $moved
}

# One buffer drives the pins of a net, placed at their mean; the placer legalizes it
proc clock_buffer {block master input_net pins name} {
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  $buffer setLocation [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

stage_metric clock_gates_moved_up [level_clock_gates $clock_net]
set tree_inputs {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_inputs $iterm
  }
}

# SRAMS AND PARTITIONS
# A pair of partitions shares the band edge that both their north edges face: the inner one's pin is at
# the band, the outer one's is reached over it on TopMetal1
clock_buffer $block sg13g2_buf_8 $clock_net $sram_clock_pins sram_clk
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set pairs [dict create]
foreach pin $partition_clock_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend pairs [expr {$y < $die_middle ? "lower" : "upper"}] $pin
}
set partition_buffers {}
dict for {side pins} $pairs {
  set buffer [clock_buffer $block sg13g2_buf_16 $clock_net $pins partition_clk_$side]
  # At the inner partition's pin, the one nearest the band
  set nearest 1e30
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    if {abs($y - $die_middle) < $nearest} {
      set nearest [expr {abs($y - $die_middle)}]
      $buffer setLocation $x $y
    }
  }
  lappend partition_buffers $buffer
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 250}
global_connect

# BALANCE
# The partition's view gives its clock pin a clock tree path of 0.33 ns (early, its SRAMs' branch) to
# 2.11 ns (late) at slow, and its arcs carry each edge register's own latency. So the top's registers are balanced
# against the partitions on the crossing paths themselves: at the fast corner, hold into the partitions' inputs gains what the
# top's registers are delayed, and hold from the partitions' outputs into the top loses it. The delay
# that evens the two worst hold slacks is built as a chain of buffers ahead of the later side's tree,
# sized first by an estimated stage delay, then once more by what the first chain measured.
set ::clock_tree_built 1
top_read_constraints
set_propagated_clock [all_clocks]
set partition_inputs {}
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  lappend partition_clocks [get_pins [$inst getName]/clk]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend partition_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc worst_hold {args} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Half the difference of the worst hold slacks: positive when the top's registers should come later
proc clock_offset {} {
  estimate_parasitics -placement
  set into [worst_hold -to $::partition_inputs]
  set out [worst_hold -from $::partition_clocks]
  puts [format "BALANCE hold at fast: into the partitions %.3f ns, out of them %.3f ns" $into $out]
  return [expr {($out - $into) / 2.0}]
}

proc delay_chain {block inputs count name} {
  set first [lindex $inputs 0]
  set net [$first getNet]
  lassign [[$first getInst] getLocation] x y
  for {set stage 1} {$stage <= $count} {incr stage} {
    set next [odb::dbNet_create $block ${name}_$stage]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  foreach iterm $inputs {
    $iterm disconnect
    $iterm connect $net
  }
}

set stage_delay 0.05
set offset [clock_offset]
stage_metric clock_offset_before_balance_fast_ns [format %.3f $offset]
set chains 0
set stages 0
foreach round {1 2} {
  set count [expr {int(round(abs($offset) / $stage_delay))}]
  if {$count == 0} break
  if {$offset > 0} {
    delay_chain $block $tree_inputs $count clk_register_delay_[incr chains]
  } else {
    delay_chain $block [lmap buffer $partition_buffers {$buffer findITerm A}] $count clk_partition_delay_[incr chains]
  }
  incr stages $count
  detailed_placement -max_displacement {1000 250}
  set previous $offset
  set offset [clock_offset]
  set stage_delay [expr {max(0.01, abs($previous - $offset) / $count)}]
}
stage_metric clock_balance_stages $stages
stage_metric clock_offset_after_balance_fast_ns [format %.3f $offset]

# EARLY GATE BRANCHES
# The gates are moved up the tree where their registers come late (CLOCK GATES above), but a gate whose
# registers come early stays. In run defects-build-1 (pass 3) g_edge[2]'s answer gate left its registers 0.52262
# ns before the mean of the top's 81 port registers at slow, against sign-off's port skew limit of 0.5 ns
# (g_edge[2].u_edge.reg_rdata[0] at 2.641 ns, mean 3.164 ns). As in the partition (flow/fta_port/clock.tcl), a
# gate whose registers' mean arrival at slow is earlier than the mean of the registers on no gate by more than
# 0.1 ns gets an sg13g2_buf_2 in front of its clock pin, one a round, six rounds at most.
set early_gate_buffers 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  lassign [tree_walk $clock_net] nets gates registers
  set free [top_mean [lmap pin $registers {top_arrival $pin}]]
  set added 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set gated [lindex [tree_walk $gated_net] 2]
    if {![llength $gated]} continue
    set mean [top_mean [lmap pin $gated {top_arrival $pin}]]
    if {$free - $mean < 0.1} continue
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_early_gate_$early_gate_buffers -net_name clknet_early_gate_$early_gate_buffers
    puts [format "BALANCE %s: registers' mean %.3f ns at slow, %.3f ns on no gate" [$gate getName] $mean $free]
    incr added
    incr early_gate_buffers
  }
  if {$added == 0} break
}
stage_metric clock_early_gate_buffers $early_gate_buffers
detailed_placement -max_displacement {1000 250}

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree is built: the SDC was read again
# after the tree, before the balance. Its reference pins follow the registers, so they hold.
estimate_parasitics -placement
stage_metric setup_wns_before_repair_ns [format %.3f [worst_slack -max -corner slow]]
stage_metric hold_wns_fast_before_repair_ns [format %.3f [worst_slack -min -corner fast]]

# Setup at slow and hold at every corner, with a small hold margin that the extracted wires eat
repair_timing -setup -hold -setup_margin $setup_margin_ns -hold_margin 0.03 -repair_tns 100 -skip_last_gasp -verbose
set chained [top_remove_rebuffer_chains]
stage_metric rebuffer_chain_cells_removed $chained
if {$chained > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_last_gasp -skip_buffering -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
}
detailed_placement -max_displacement {1000 250}
optimize_mirroring
check_placement -verbose

global_connect
check_supplies $supply_nets

# REPORTS
estimate_parasitics -placement
report_stage_timing
report_stage_area
top_report_path_kinds
top_report_hold_cells
stage_save 4_cts

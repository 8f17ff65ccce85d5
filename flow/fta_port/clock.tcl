source flow/fta_port/setup.tcl
stage_begin 6_cts
stage_load 5_place
set block [ord::get_db_block]

# SRAM CLOCKS
# The SRAMs stay off the register tree: they are clocked from a buffer on the port's net, ahead of the
# tree, so that they lead their banks' registers by at least 0.9 ns at the slow corner. The lead wins
# the read path and most of the SRAMs' 1.05 ns input hold.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# REGISTER TREE
# The kit's fanout limit of 8 binds the tree's leaves too. Each clock gate gets a tree of its own below it, and the
# tree builder moves the gate to that tree's root, near its registers' centroid; the gates then hang on the tree
# above as its sinks, and the tree builder balances their latency against the ungated registers with delay buffers.
# Leaf buffers are sized to their load: left to choose, the tree builder takes the buffer that drives a wire across
# the whole core (sg13g2_buf_8) for a leaf that drives at most 8 clock pins within 60 um. sg13g2_buf_2 leaves met
# sign-off's 150 ps at typical on estimates, but after routing 199 of the 540 passed the route stage's 0.15 ns at
# slow, and that stage sized them up to sg13g2_buf_16 (run flow-trial-1): the leaves are sg13g2_buf_4.
# Dummy loads are left out: in release 1.1's tree they were 195 cells and 2,390 um2, and without them the skew at
# slow moved by 2 ps (run clock-tree-trial-1). The tree builder also takes the root buffer for its latency-balancing
# delay buffers and for the upper levels of each gate's tree where it clusters no sinks (131 sinks or fewer in the
# gated RTL): with sg13g2_buf_16 the gated RTL's tree held 447 of them, 20,276 um2; sg13g2_buf_8 serves there, and
# at the root, and lowers the insertion (run clock-tree-trial-2).
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -distance_between_buffers 100 -repair_clock_nets

# CLOCK FANOUT
# The tree builder can still leave a clock net over the kit's fanout of 8: the tree of run port-cts-1 gave
# two nets of u_regs.gated_clk 16 loads each. Such a net's loads are split by position between new buffers
# of its driver's cell here, before the tree is measured and timing is repaired, so that both count them.
set max_fanout 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout || $driver eq ""} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    # The branch net's name differs from the buffer's: in the Verilog netlist both share one name space
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_$split]
    set branch [odb::dbNet_create $block clock_split_${split}_out]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "REPAIR [$net getName]: [llength $loads] loads split over $groups buffers"
}
stage_metric clock_buffers_added $split

# One buffer in the middle of the pin channel drives the four SRAM clock pins
set root_net [[$block findBTerm clk] getNet]
set sram_clock [odb::dbNet_create $block sram_clk]
set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_buffer]
[$sram_buffer findITerm A] connect $root_net
[$sram_buffer findITerm X] connect $sram_clock
foreach pin $sram_clock_pins {
  $pin connect $sram_clock
}
set x_sum 0
set y_sum 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  incr x_sum $x
  incr y_sum $y
}
$sram_buffer setLocation [expr {$x_sum / [llength $sram_clock_pins]}] [expr {$y_sum / [llength $sram_clock_pins]}]
$sram_buffer setPlacementStatus PLACED
global_connect

# TIMING AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival: the SDC is read again once the tree is built
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_flow
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# GATE BRANCHES
# The tree builder balances the gates' subtrees against the rest only coarsely: on the gated RTL their registers'
# mean arrivals at slow lay from 0.39 ns before to 0.26 ns after the mean of the registers on no gate (run
# clock-tree-trial-2). A gate whose registers are early on that mean by more than 0.1 ns gets a buffer in front of
# its clock pin, one a round, about 0.1 ns each at slow; its enable gains the same time. Registers on no gate
# spread by about 0.5 ns themselves, so late gates are left as they are.
proc slow_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner] && $corner eq "slow"} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no clock arrival at slow on [get_full_name $pin]"
  }
  return $arrival
}

proc mean_slow_clock_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {slow_clock_arrival $pin}]] / [llength $pins]}]
}

# The gate above a register's clock pin, through the tree's buffers; none on the port's own tree
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set gate_registers [dict create]
set free_registers {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  set gate [gate_above [sta::sta_to_db_pin $pin]]
  if {$gate eq ""} {
    lappend free_registers $pin
  } else {
    dict lappend gate_registers [$gate getName] $pin
  }
}
set balance_buffers 0
if {[llength $free_registers] && [dict size $gate_registers]} {
  for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set target [mean_slow_clock_arrival $free_registers]
    set added 0
    dict for {name pins} $gate_registers {
      set mean [mean_slow_clock_arrival $pins]
      if {$target - $mean < 0.1} continue
      set clock_pin [[sta::find_instance $name] find_pin CLK]
      lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate_$balance_buffers -net_name clknet_gate_$balance_buffers
      puts [format "BALANCE %s: registers' mean %.3f ns at slow, %.3f ns on no gate" $name $mean $target]
      incr added
      incr balance_buffers
    }
    if {$added == 0} break
    estimate_parasitics -placement
  }
}
stage_metric clock_gate_buffers $balance_buffers

# SCAN ENABLE TO THE GATES
# The tree builder has moved each gate to its registers, away from where placement built scan_en's branch to the
# gates (eco/scan_enable_tree.tcl): that branch's buffers are sized again for the loads they drive now. On the
# gated RTL one sg13g2_buf_4 of it then drove 0.270 pF, and scan_en reached a gate with 0.068 ns to spare at slow
# (run flow-trial-2).
source eco/scan_enable_tree.tcl
set scan_tree_buffers $scan_tree_buffers_by_load
stage_metric scan_tree_gate_buffers_resized [scan_tree_resize_branch gates]
detailed_placement
estimate_parasitics -placement
report_stage_clock $sram_clock_pins

repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies $supply_nets

# Read once more, so that the reference register of the port budgets is the one a fresh session picks
read_constraints $sdc_flow
report_stage_timing
report_stage_clock $sram_clock_pins
report_stage_area
stage_save 6_cts

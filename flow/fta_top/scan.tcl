# TOP SCAN CHAINS
# One chain for each clock, on the chain numbers that the interface gives them; the partitions' chains pass
# through the RTL. Flops are taken in rows of the band, snaking, and a synchroniser's first stage never ends a chain.

# A scan input that the RTL leaves unread drives nothing at placement, so buffer_ports gave it no buffer: the
# chain then gets a port buffer of its own beside the pin, as every other switching port has, and starts at the
# buffer's output. Without it the chain's first flop met the port directly, which sign-off's port-buffer check
# fails (scan_in[17] on the gated RTL, whose first flop stood near the pin; in release 1.1 a repair buffer on the
# long wire had served in its place by chance). Synthesis may leave the unread port on a net of its own with no
# load, so the test is for a buffer on the port's net, not for the net.
set ::top_scan_port_buffer sg13g2_buf_4
proc top_scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "${port}_port"]
    $bterm connect $port_net
  }
  set net [scan_port_load_net $block $port]
  if {$net ne $port_net} {
    return $net
  }
  set loads [$port_net getITerms]
  if {[llength $loads]} {
    error "$port drives [llength $loads] pins and no port buffer"
  }
  set net [odb::dbNet_create $block "${port}_scan"]
  set name "[string map {[ _ ] {}} $port]_port_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::top_scan_port_buffer] $name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "SCAN $port: port buffer $name added"
  return $net
}

proc top_scan_stitch {enable_port chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_band [expr {30 * $dbu}]
  set enable [scan_port_load_net $block $enable_port]
  set total 0
  foreach {clock chain} $chains {
    # Flops behind one clock gate follow each other in the chain. Before the tree each flop's clock pin is on its
    # gate's output net or on the clock's own, so that net names the group. Taken in rows alone, release 1.2's
    # chain 16 crossed between the 51 gates' branches at most links, and shift hold took 717 hold cells (2.79%
    # of the top's cell area, 368 of them on cfg_agent's SCD pins) against 89 in release 1.1.
    set flops {}
    set group_rows [dict create]
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] eq "NULL"} continue
      lassign [$inst getLocation] x y
      set row [expr {$y / $row_band}]
      set first [string match *stage1* [$inst getName]]
      set group [[[$inst findITerm CLK] getNet] getName]
      dict lappend group_rows $group $row
      lappend flops [list [expr {!$first}] $group $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    if {![llength $flops]} {
      error "no scan flops on $clock for chain $chain"
    }
    # Groups come in the order of their mean row, so that the chain still climbs the band
    set group_order [dict create]
    dict for {group rows} $group_rows {
      dict set group_order $group [expr {int([tcl::mathop::+ {*}$rows] / [llength $rows])}]
    }
    set flops [lmap flop $flops {linsert $flop 1 [dict get $group_order [lindex $flop 1]]}]
    # Stable sorts: synchroniser first stages lead, then groups by mean row and name, then rows, then position
    # along the row
    set flops [lsort -integer -index 4 $flops]
    set flops [lsort -integer -index 3 $flops]
    set flops [lsort -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]

    set previous [top_scan_port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
      set inst [lindex $flop 5]
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }
    scan_connect_out $block "scan_out\[$chain\]" $previous
    puts "SCAN chain $chain on $clock: [llength $flops] flops"
    incr total [llength $flops]
  }

  # Every scan flop belongs to one of the clocks
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    error "$total of $scan_flops scan flops stitched: the others are on no chain's clock"
  }
  return $total
}

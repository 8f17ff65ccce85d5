foreach library {kit stage checks report scan ties} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
source flow/fta_top/scan.tcl
stage_begin 3_place

top_stage_load 2_pdn
kit_routing_layers $top_signal_layer

# Over the partitions TopMetal1 is the only layer left to the top, and the top's grid keeps off it there
set_global_routing_layer_adjustment TopMetal1 0.0

# PORT BUFFERS
# Every top port that switches gets its own buffer, placed in the side strip or the band next to its pin
buffer_ports -inputs -outputs

# SIDE STRIPS
# The strips beside the partitions and their channels hold the rx and iq port buffers and nothing else.
# Capped at a density of 15%, the strips still took the outer partitions' edge registers, whose nets then
# ran along the strips and across the partitions' ends, where no horizontal layer is open to the top (run
# top-groute-2). The global placer reads a region as its bounding box, so an exclusive region over both
# strips covered the die and kept 186 cells in them. Instead the port buffers are set in the strip's rows
# level with their pins and fixed, and hard blockages close the strips to global placement.
set block [ord::get_db_block]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set partition_boxes [lmap name {u_port0 u_port1 u_port2 u_port3} {[$block findInst $name] getBBox}]
set strip_west [[lindex $partition_boxes 0] xMin]
set strip_east [[lindex $partition_boxes 0] xMax]
set band_bottom [[lindex $partition_boxes 1] yMax]
set band_top [[lindex $partition_boxes 2] yMin]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [[lindex [$block getRows] 0] getBBox]
set row_pitch [$row_pitch dy]

# Rows of the strips by their lower edge, each with a free x on its west and east side
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $strip_west} {
    dict set strip_rows [$box yMin] west [$box xMin]
  }
  if {[$box xMax] > $strip_east} {
    dict set strip_rows [$box yMin] east [$box xMax]
  }
  dict set strip_rows [$box yMin] orient [$row getOrient]
}
proc nearest_row {rows y side} {
  set best ""
  foreach row_y [dict keys $rows] {
    if {![dict exists $rows $row_y $side]} continue
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}
set strip_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match {rx[0-9]_*} [$bterm getName]] && ![string match {iq[0-9]_*} [$bterm getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set side [expr {[$pin_box xMin] <= [$die_box xMin] ? "west" : "east"}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set width [[$inst getMaster] getWidth]
    set row_y [nearest_row $strip_rows [expr {$pin_y - $row_pitch / 2}] $side]
    if {$row_y eq ""} {
      error "no strip row on the $side for [$bterm getName]"
    }
    set free [dict get $strip_rows $row_y $side]
    if {$side eq "west"} {
      set x $free
      dict set strip_rows $row_y west [expr {$free + $width}]
      if {$x + $width > $strip_west} {
        error "the west strip's row at [expr {$row_y / $dbu}] um is full"
      }
    } else {
      set x [expr {$free - $width}]
      dict set strip_rows $row_y east $x
      if {$x < $strip_east} {
        error "the east strip's row at [expr {$row_y / $dbu}] um is full"
      }
    }
    $inst setOrient [dict get $strip_rows $row_y orient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend strip_buffers $inst
  }
}
stage_metric side_strip_port_buffers [llength $strip_buffers]
set strip_blockages {}
foreach {y1 y2} [list [$die_box yMin] $band_bottom $band_top [$die_box yMax]] {
  foreach {x1 x2} [list [$die_box xMin] $strip_west $strip_east [$die_box xMax]] {
    lappend strip_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
}

# GLOBAL PLACEMENT
# Only the band has rows open to it; the partitions, SRAMs and port buffers are fixed
global_placement -density $place_density -timing_driven -skip_io -pad_left 1 -pad_right 1

# TIES
# Each tie now serves up to 8 loads near each other (flow/lib/ties.tcl), at their centroid. A tie of partition
# pins lands on the partition's edge, where no row is open: two of them failed legalisation (DPL-0036, run
# make-signoff-9, second pass), so the ties are shared before the band's cells are brought to its rows below.
share_kit_ties

# Global placement leaves some cells over the partitions, and the legaliser took them to the nearest rows,
# the strips': 94 registers of the band ended there (run top-groute-2, run H). Each cell outside the band's
# rows is moved to the band's nearest edge at its own x, and legalised from there.
set halo [expr {round($partition_halo * $dbu)}]
set band_low [expr {$band_bottom + $halo}]
set band_high [expr {$band_top - $halo}]
set moved_to_band 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$y >= $band_low && $y + $height <= $band_high} continue
  set y [expr {$y < $band_low ? $band_low : $band_high - $height}]
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $y
  incr moved_to_band
}
stage_metric cells_moved_to_band $moved_to_band

detailed_placement -max_displacement {1000 250}

# The strips open again for repair and hold buffers, which detailed placement would otherwise push into
# the band past their displacement limit, and the port buffers may move to legal sites
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $strip_buffers {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Chain 16 on clk and chain 17 on samp_clk, as the interface numbers them
top_scan_stitch scan_en {clk 16 samp_clk 17}
estimate_parasitics -placement
check_constrained

# REPAIR
estimate_parasitics -placement
top_repair_design
detailed_placement -max_displacement {1000 250}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_last_gasp

# Repair can string dozens of single buffers on a side path and then fail on that path. Such chains are
# taken out and the paths repaired again by sizing and swapping alone.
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
stage_metric rebuffer_chain_cells_removed [llength $chained]
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin_ns -repair_tns 100 -skip_last_gasp -skip_buffering
}
detailed_placement -max_displacement {1000 250}
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
check_supplies $supply_nets

# REPORTS
estimate_parasitics -placement
report_stage_timing
report_stage_area

# The partitions' Liberty holds their own inner paths, so the top's own paths are reported apart from
# those that start or end at a partition pin
set worst [dict create own 1e30 partition 1e30]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max 1.0 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set kind own
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $partition} {
      set kind partition
    }
  }
  if {[$path_end slack] < [dict get $worst $kind]} {
    dict set worst $kind [$path_end slack]
  }
}
dict for {kind slack} $worst {
  stage_metric setup_wns_${kind}_paths_ns [expr {$slack > 1e29 ? "none_under_1ns" : [format %.3f [sta::time_sta_ui $slack]]}]
}

# Band and side strips: cells over the rows that placement may use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked_area [expr {$blocked_area + double($dx) * $dy / $dbu / $dbu}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
stage_metric row_utilization_pct [format %.2f [expr {100.0 * $cell_area / ($row_area - $blocked_area)}]]

# CONGESTION
# A short global route, kept only for its overflow; the report lists each overflowing gcell, at most 10,000 a direction
set congestion_file $build_dir/reports/3_place.congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion_file
set report [open $congestion_file r]
set gcells 0
set overflow 0
while {[gets $report line] >= 0} {
  if {[regexp {overflow:([0-9]+)} $line -> value]} {
    incr gcells
    incr overflow $value
  }
}
close $report
stage_metric congested_gcells $gcells
stage_metric congestion_overflow $overflow

stage_save 3_place

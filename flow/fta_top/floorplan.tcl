foreach library {kit stage checks report scan} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl
stage_begin 2_floorplan

top_read_physical
top_read_timing
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_flow
kit_set_rc
kit_dont_use

# NETLIST CLEAN-UP
# Ties first, so that no tie is left driving a buffer that goes next
foreach {tie pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $tie] 0] library]]
  repair_tie_fanout -separation 5 $library/$tie/$pin
}
remove_buffers

# The top's own flops become scan flops before the grid is built: the swap fails on IHP once it exists
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace

# MACROS BY QUERY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc on_rows {value} {
  return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}]
}

proc on_sites {value} {
  return [expr {ceil($value / $::site_width - 1e-6) * $::site_width}]
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition} {
    dict set partitions [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
if {[lsort [dict keys $partitions]] ne [lsort [dict keys $partition_orient]]} {
  error "partitions found: [dict keys $partitions]; the floorplan places [dict keys $partition_orient]"
}
if {[llength $srams] != 2} {
  error "found [llength $srams] counter SRAMs, the band holds 2"
}
set partition_master [[lindex [dict values $partitions] 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

# BAND
# Tall enough for both SRAMs facing each other across their pin channel, and for the top's cells at the
# band's starting utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set band_width [expr {$partition_width + 2 * $side_strip}]
set sram_stack [expr {2 * $sram_height + $sram_channel + 2 * $partition_halo}]
set sram_keepout [expr {($sram_width + 2 * $partition_halo) * $sram_stack}]
set band_for_cells [expr {($cell_area / $band_utilization + $sram_keepout) / $band_width + 2 * $partition_halo}]
# Release 1.1's first synthesis sized the band at 415.80 um (110 rows); the band stays as it was then, since the
# die, the partitions' places and the top's pins are built around it, and a later netlist only has to fit it
set band_height 415.80
if {max($sram_stack + 2 * $partition_halo, $band_for_cells) > $band_height + 1e-6} {
  error [format "the band needs %.2f um for its SRAMs and cells, more than release 1.1's %.2f um" \
    [expr {max($sram_stack + 2 * $partition_halo, $band_for_cells)}] $band_height]
}
stage_metric band_needed_um [format "%.2f" [on_rows [expr {max($sram_stack + 2 * $partition_halo, $band_for_cells)}]]]

# OUTLINE
# One column, from the top: u_port3, u_port2, the band, u_port1, u_port0. The rows cover the whole die;
# macros and keep-outs then cut them.
set die_width [on_sites [expr {$partition_width + 2 * $side_strip}]]
set die_height [on_rows [expr {4 * $partition_height + 2 * $channel + $band_height + 2 * $end_margin}]]
set core_margin_x [expr {4 * $site_width}]
set core_margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
kit_make_tracks
kit_routing_layers $top_signal_layer

# PARTITIONS
set partition_x [on_sites [expr {($die_width - $partition_width) / 2}]]
set y_port0 [on_rows $end_margin]
set y_port1 [on_rows [expr {$y_port0 + $partition_height + $channel}]]
set band_bottom [expr {$y_port1 + $partition_height}]
set band_top [expr {$band_bottom + $band_height}]
set y_port2 $band_top
set y_port3 [on_rows [expr {$y_port2 + $partition_height + $channel}]]
set partition_y [dict create u_port0 $y_port0 u_port1 $y_port1 u_port2 $y_port2 u_port3 $y_port3]

foreach {name orient} $partition_orient {
  place_macro -macro_name $name -location [list $partition_x [dict get $partition_y $name]] -orientation $orient -exact
  [dict get $partitions $name] setPlacementStatus FIRM
}

# Metal5 over a partition is its own. The abstract leaves Metal5 open and this obstruction closes it, because
# the global router keeps only a sixth of TopMetal1 over a macro that obstructs Metal5 itself.
set metal5 [[ord::get_db_tech] findLayer Metal5]
dict for {name inst} $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# COUNTER SRAMS
# Stacked at the band's east end, where the event pins of the partitions are, pins facing each other
# across their own channel: the lower one mirrored, the upper one upright. The stack is centred in the
# band's height. The inner partitions' north pins beneath them leave the band's edge through
# the gap between partition and SRAM: at 15 um it overflowed by 361 (run top-groute-2), so each gap takes
# half of the band's height that the stack leaves.
set sram_x [on_sites [expr {$partition_x + $partition_width - $sram_width}]]
set sram_gap [expr {max(2 * $partition_halo, ($band_height - 2 * $sram_height - $sram_channel) / 2)}]
set sram_lower_y [on_rows [expr {$band_bottom + $sram_gap}]]
set sram_upper_y [expr {$sram_lower_y + [on_rows [expr {$sram_height + $sram_channel}]]}]
if {$sram_upper_y + $sram_height > $band_top - 2 * $partition_halo} {
  error "the counter SRAMs reach past the band's top"
}
set sram_sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
place_macro -macro_name [[lindex $sram_sorted 0] getName] -location [list $sram_x $sram_lower_y] -orientation MX -exact
place_macro -macro_name [[lindex $sram_sorted 1] getName] -location [list $sram_x $sram_upper_y] -orientation R0 -exact
foreach inst $srams {
  $inst setPlacementStatus FIRM
}
check_macros [expr {$partition_count + 2}]

stage_metric die_um [format "%.2f x %.2f" $die_width $die_height]
stage_metric partition_um [format "%.2f x %.2f" $partition_width $partition_height]
stage_metric band_um [format "%.2f x %.2f from y %.2f" $die_width $band_height $band_bottom]
stage_metric channel_um [format %.2f [expr {$y_port1 - $y_port0 - $partition_height}]]
stage_metric sram_gap_um [format %.2f [expr {$sram_lower_y - $band_bottom}]]
stage_metric top_cell_area_um2 [format %.0f $cell_area]

# KEEP-OUTS
# No rows under or beside a macro within its halo; the rows left are the band and the two side strips
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# The plain channels carry the outer partitions' north-edge signals up to TopMetal1: no cells there
foreach {lower upper} {u_port0 u_port1 u_port2 u_port3} {
  set box_lower [[dict get $partitions $lower] getBBox]
  set box_upper [[dict get $partitions $upper] getBBox]
  create_blockage -region [list [microns [$box_lower xMin]] [microns [$box_lower yMax]] \
                              [microns [$box_upper xMax]] [microns [$box_upper yMin]]]
}

# The SRAMs' pin channel has no blockage of its own: its rows are open to the counters' logic at the band's
# density, and the SRAM halo keeps the two rows in front of each pin edge free. Detailed placement takes a
# partial blockage for a full one (as the partition's flow found in its own pin channel): with one of 50%
# here the channel held 0 cells after placement, and the counters' logic stood in the gaps above and below
# the SRAMs, at their west end and in the strip east of them (404 cells in a column 28 um wide). Every SRAM
# net then left the channel sideways; the placement's trial global route overflowed by 95 in 82 gcells,
# most of them at the SRAMs' ends, and the detailed router of run top-route-5 took 500 um detours at the
# east end. Without the blockage the channel takes 624 cells and the trial global route overflows by 13 in
# 13 gcells, none at the SRAMs (run top-route-6, first and second tries).

# PINS
# rx{p} on the west edge level with partition p's ingress pins, iq{p} on the east edge level with its egress
# pins, each top pin at the height of the partition pin that it feeds
proc pin_centre_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set track_pitch 0.42
set pin_depth 1.0
set edge_pins 0
foreach {name orient} $partition_orient {
  if {![regexp {([0-9]+)$} $name -> number]} continue
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match rx${number}_* $port]} {
      set x 0
    } elseif {[string match iq${number}_* $port]} {
      set x $die_width
    } else {
      continue
    }
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getName] eq $name} {
        set target $iterm
      }
    }
    if {$target eq ""} {
      error "top port $port reaches no pin of $name"
    }
    set y [expr {round([microns [pin_centre_y $target]] / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer Metal3 -location [list $x $y] -pin_size [list $pin_depth 0.2] -force_to_die_boundary
    incr edge_pins
  }
}

# Clocks, reset, epoch, the configuration response and scan on the band's west edge
set band_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend band_ports [$bterm getName]
  }
}
foreach port $band_ports {
  if {![string match {clk} $port] && ![string match {samp_clk} $port] && ![string match {rst_n} $port] &&
      ![string match {epoch_*} $port] && ![string match {cfg_tx_*} $port] && ![string match {scan_*} $port] &&
      ![string match {test_mode} $port]} {
    error "port $port has no edge in the top floorplan"
  }
}
set_io_pin_constraint -pin_names $band_ports \
  -region left:[expr {$band_bottom + $partition_halo}]-[expr {$band_top - $partition_halo}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
stage_metric edge_pins $edge_pins
stage_metric band_pins [llength $band_ports]

stage_save 2_floorplan

source flow/fta_port/setup.tcl
stage_begin 2_floorplan

kit_read_physical $macros
kit_read_timing $macros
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

# Scan flops go in before the grid is built: the swap fails on IHP once it exists
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

# OUTLINE
# 2.5:1. Release 1.1's first synthesis sized it so that cells and SRAMs filled 56% of the core; the outline stays
# as it was then, since the top's floorplan and pins are built around it, and later netlists only fill it
set die_width 2154.72
set die_height 861.84
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
kit_make_tracks
kit_routing_layers $top_signal_layer

stage_metric cell_area_um2 [format %.0f $cell_area]
stage_metric macro_area_um2 [format %.0f $macro_area]
stage_metric die_um [format "%.2f x %.2f" $die_width $die_height]
stage_metric core_um [format "%.2f x %.2f" $core_width $core_height]
stage_metric start_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# BANKS
# A 2 x 2 block on the south edge, centred: the lower pair mirrored so that all pins face one
# horizontal channel, and a vertical channel between the columns
set pin_channel 150.0
set column_channel 60.0
set halo 10.0

proc bank_number {inst} {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> number]} {
    error "SRAM [$inst getName] names no bank"
  }
  return $number
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [bank_number $inst] $inst
  }
}
if {[dict size $banks] != $bank_count} {
  error "found [dict size $banks] bank SRAMs, expected $bank_count"
}
set sram_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set sram_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]

set core_x $margin_x
set core_y $margin_y
set block_width [expr {2 * $sram_width + $column_channel}]
set west_x [expr {round(($core_x + ($core_width - $block_width) / 2) / $site_width) * $site_width}]
set east_x [expr {ceil(($west_x + $sram_width + $column_channel) / $site_width) * $site_width}]
set lower_y $core_y
set upper_y [expr {$core_y + ceil(($sram_height + $pin_channel) / $row_height) * $row_height}]

# Bank b sits in column b mod 2, banks 0 and 1 in the lower row
foreach {number inst} $banks {
  set x [expr {$number % 2 ? $east_x : $west_x}]
  if {$number < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}
check_macros $bank_count

set channel_bottom [expr {$lower_y + $sram_height}]
set channel_top $upper_y
set block_top [expr {$upper_y + $sram_height}]
stage_metric pin_channel_um [format %.2f [expr {$channel_top - $channel_bottom}]]
stage_metric column_channel_um [format %.2f [expr {$east_x - $west_x - $sram_width}]]

# BANK REGISTERS
# Each bank's request and capture registers, and the ties of its SRAM, must sit at its pins: in its
# column's half of the pin channel, the lower half for a lower bank. Left free, the placer drew them
# north of the upper banks and their nets crossed the banks, where no vertical layer is free.
set half_channel [expr {($channel_top - $channel_bottom) / 2.0}]
foreach {number inst} $banks {
  set bank_prefix [join [lrange [split [$inst getName] .] 0 end-2] .].
  set x [expr {$number % 2 ? $east_x : $west_x}]
  set y [expr {$number < 2 ? $channel_bottom : $channel_bottom + $half_channel}]
  set region [odb::dbRegion_create $block bank$number]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round(($y + ($number < 2 ? $halo : 0)) * $dbu)}] \
    [expr {round(($x + $sram_width) * $dbu)}] [expr {round(($y + $half_channel - ($number < 2 ? 0 : $halo)) * $dbu)}]
  set members 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [string first $bank_prefix [$cell getName]] == 0} {
      $region addInst $cell
      incr members
    }
  }
  stage_metric bank${number}_region_cells $members
}

# KEEP-OUTS
# No rows within the halo of a bank
cut_rows -halo_width_x $halo -halo_width_y $halo

# The column channel is the only way from the pin channel to the north logic: routing only,
# though repair buffers may still land there
create_blockage -soft -region [list [expr {$west_x + $sram_width}] $core_y $east_x $block_top]

# The pin channel keeps half its rows free under some 1,400 SRAM pins and the 256-bit buses
create_blockage -max_density 50 -region [list $west_x $channel_bottom [expr {$east_x + $sram_width}] $channel_top]

# PINS
# Ingress on the west edge and egress on the east edge, both level with the pin channel, placed by the
# pin placer. Every other port sits on the north edge at one even pitch, in groups ordered by the units
# that they serve. At the top the outer partitions' north nets cross the inner partitions on TopMetal1
# alone, and the shared buses (tg_*, reg_*) meet all four partitions at one x: the pin placer had packed
# each group at 0.96 um, 69 pins in 200 um against some 56 free TopMetal1 tracks there, and the top's
# global route overflowed by 677 (run top-groute-1). At an even pitch of about 8 um each north pin has
# some 2.5 TopMetal1 tracks over the inner partitions.
set channel_pins [list [expr {$channel_bottom + $halo}] [expr {$channel_top - $halo}]]
set north_groups {
  {rma_*}
  {port_id* reg_*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {tg_*}
  {ev_*}
}
set north_from 0.02
set north_to 0.98
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set placed_ports {}
set rx_ports [port_names {rx_*}]
set iq_ports [port_names {iq_*}]
set_io_pin_constraint -pin_names $rx_ports -region left:[join $channel_pins -]
set_io_pin_constraint -pin_names $iq_ports -region right:[join $channel_pins -]
lappend placed_ports {*}$rx_ports {*}$iq_ports

# Bus bits in index order within each group (dictionary order sorts [10] after [9])
set north_ports {}
foreach patterns $north_groups {
  lappend north_ports {*}[lsort -dictionary [port_names $patterns]]
}
if {[llength [lsort -unique $north_ports]] != [llength $north_ports]} {
  error "a port matches two north groups"
}
set north_pitch [expr {($north_to - $north_from) * $die_width / [llength $north_ports]}]
set north_first [expr {$north_from * $die_width + $north_pitch / 2}]
set pin_width 0.2
set pin_depth 0.72
set index 0
foreach port $north_ports {
  # Centred on a Metal2 track, whose grid starts at 0 with a pitch of one site
  set x [expr {round(($north_first + $index * $north_pitch) / $site_width) * $site_width}]
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  incr index
}
lappend placed_ports {*}$north_ports
stage_metric north_pin_pitch_um [format %.2f $north_pitch]
stage_metric north_pins [llength $north_ports]

set left_out {}
foreach port [port_names *] {
  if {$port ni $placed_ports} {
    lappend left_out $port
  }
}
if {[llength $left_out]} {
  error "ports with no edge: $left_out"
}
# The north pins are fixed by place_pin; the placer takes the west and east groups
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

stage_save 2_floorplan

# Settings and procedures of the partition's routing stages (route.tcl) and of its last limit
# repair on the routed database (limits.tcl)
source flow/lib/connectivity.tcl
source flow/lib/diodes.tcl

# The tree is built: port budgets count from the registers' mean arrival
set ::clock_tree_built 1

# Detailed routing starts only from a global route without overflow and with setup within this of
# met at the slow corner. Global-route parasitics misread setup by a few hundred ps either way; long
# nets into the bank fences read short (run port-route-1).
set setup_gate_ns -0.30
set diode sg13g2_antennanp
# A diode beside an SRAM input goes in the nearest free row within this reach of the pin: the rows stop 10 um
# short of a bank. The partition's ECO uses the same reach (flow/fta_port/eco.tcl).
set sram_diode_reach_um 20.0

# Hold is repaired to these margins at every corner, on global routes and again once extracted:
# 0.03 ns left nothing at sign-off on this kit. On the extracted wires the new hold buffers' nets have no
# parasitics until they are routed: a margin of 0.05 ns ended at +0.015 ns at fast once they were (run
# make-signoff-9, first pass), so the routed stage repairs to 0.10 ns.
set hold_margin_ns 0.12
set eco_hold_margin_ns 0.10

# Global routes read long nets short: nets into the bank fences came out of detailed routing with up
# to 1.1 ns more slew than the limit. Slew and capacitance are repaired with this margin in percent.
set slew_margin_pct 30
set long_net_buffer sg13g2_buf_4

# Clock buffers slower than this at their output after routing are sized up
set clock_slew_ns 0.125
# Flip-flop clock pins slower than this at slow get a clock buffer beside them: sign-off's 150 ps is at typical,
# where such a pin reads about 0.84 times its slow slew (257 against 306 ps, run make-signoff-7). The frozen
# design keeps margin for the kit update: on the gated RTL's first ECO build a leaf net of a bank's request gate
# gained 31% of capacitance (0.156 to 0.203 pF, rerouted on the new RC) and its pins' slew at typical 24% (129.6
# to 160.4 ps, over the 150 ps), so the frozen limit at slow is 0.125 ns, about 105 ps at typical
set clock_sink_slew_ns 0.125
set clock_sink_buffer sg13g2_buf_4
set clock_buffer_largest sg13g2_buf_16
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal2 keeps the most spare tracks for pin access; Metal4 and Metal5 carry the long wires
proc route_layers {} {
  kit_routing_layers $::top_signal_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::top_signal_layer 0.15
}

# Timing views, the database and the layers' RC. The SDC is read only once the wires have parasitics,
# so that the budgets' reference register is the one nearest the mean arrival on those wires, as
# sign-off picks it: the reference is fixed when the SDC is read.
proc route_load {name} {
  kit_read_timing $::macros
  read_db [stage_db $name]
  kit_set_rc
  kit_dont_use
}

proc route_constraints {} {
  read_constraints $::sdc_flow
  set_propagated_clock [all_clocks]
}

# Usage and overflow from the router's own congestion table
proc route_congestion {printed} {
  if {![regexp -line {^Total\s+([0-9]+)\s+([0-9]+)\s+([0-9.]+)%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)} $printed \
        -> resource demand usage max_horizontal max_vertical overflow]} {
    error "the global route printed no congestion table"
  }
  return [list $usage $overflow]
}

proc antenna_nets {{report ""}} {
  sta::redirect_string_begin
  if {$report eq ""} {
    check_antennas
  } else {
    check_antennas -report_file $report
  }
  set printed [sta::redirect_string_end]
  puts $printed
  if {![regexp -line {Found ([0-9]+) net violations} $printed -> nets]} {
    error "check_antennas printed no count"
  }
  return $nets
}

# Extraction with the kit's rules, which are nominal only: the slow corner takes their capacitance
# times 1.12 and the fast corner times 0.88, as sign-off does. One SPEF a corner, named PREFIX.CORNER.spef.
# The database must be saved first: extraction drops the router's patches.
proc route_extract {prefix} {
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $prefix.typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $prefix.slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $prefix.fast.spef
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# A new buffer of MASTER at X Y (dbu) takes the load pins LOADS off NET onto a net of its own. The
# net's name differs from the buffer's: in the Verilog netlist both share one name space.
proc buffer_loads {net master loads x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_out]
  $branch setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock buffers of the tree whose extracted load slows their edge past SLEW_NS at any corner take the
# largest buffer. A slow branch puts its registers late: on port paths they must stay within 0.5 ns
# of the mean arrival.
proc size_clock_buffers {slew_ns master} {
  set sized 0
  foreach pin [get_pins -quiet clkbuf_*/X] {
    if {[get_property $pin slew_max] <= $slew_ns} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst getMaster] eq $master} continue
    $inst swapMaster $master
    incr sized
  }
  stage_metric clock_buffers_sized $sized
  return $sized
}

# Flip-flop clock pins whose extracted slew at slow passes SLEW_NS. Sign-off holds every flip-flop's clock pin
# to 150 ps at typical; a flop left on an upper-level tree net far from its driver read 306 ps at slow and
# 257 ps at typical there, with its buffer's own output at 90 ps (g_bank[1].u_bank.sram_wdata[21] on
# clknet_6_8_0_clk_regs, 0.22 pF of wire, run make-signoff-7), so sizing the driver does not reach it.
proc slow_clock_sinks {slew_ns} {
  set sinks {}
  foreach cell [all_registers -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      if {[get_property $pin slew_max] > $slew_ns} {
        lappend sinks [sta::sta_to_db_pin $pin]
      }
    }
  }
  return $sinks
}

# Each net's slow clock sinks move to clock buffers of MASTER of their own, one for each group of sinks that lie
# within SINK_REACH_UM of the group's first sink, at the group's centre, so that the long wire ends at that
# buffer's input and the flops see a short one. The buffer adds its delay to those flops' clock; the setup and
# hold repairs that follow time it. One buffer for all of a net's slow sinks failed on the repaired RTL's first
# build (run defects-build-1, pass 1): four flops of u_parse at x 291 to 382 um and u_parse.carrier_pick_q at x
# 1,471 um shared clkbuf_sink_7 at their centre, x 560 um, and the far flop read 247.5 ps at typical against 150.
set sink_reach_um 100

proc sink_groups {loads reach} {
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock pin [[$iterm getInst] getName] has no place"
    }
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $reach} {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 1}]
}

proc buffer_clock_sinks {slew_ns master} {
  set reach [expr {round($::sink_reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set nets [dict create]
  foreach iterm [slow_clock_sinks $slew_ns] {
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {name sinks} $nets {
    set net [[ord::get_db_block] findNet $name]
    foreach loads [sink_groups $sinks $reach] {
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
      }
      set n [llength $loads]
      buffer_loads $net $master $loads [expr {$x / $n}] [expr {$y / $n}] clkbuf_sink_$count
      incr count
    }
  }
  stage_metric clock_sink_buffers $count
  return $count
}

# Nets whose extracted slew or capacitance breaks a limit at the slow corner: a buffer at the driver
# takes every load. These are long nets that global routes read short.
proc buffer_long_nets {master} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set printed [sta::redirect_string_end]
  set nets {}
  foreach line [split $printed \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_check_types names $name, which is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  set count 0
  foreach net [dict values $nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} continue
    lassign [[$driver getInst] getLocation] x y
    buffer_loads $net $master $loads $x $y long_net_buffer_$count
    incr count
  }
  stage_metric long_net_buffers $count
  return $count
}

# ANTENNA DIODES AT THE INPUTS
# The abstract carries no antenna figures, so the top's router can't see the gates behind an input pin.
# The top puts a diode beside each input from outside where a row lies within reach, but the outer
# partitions' north pins face a channel without rows: make-signoff-3's strict antenna check of the top
# found 69 nets over a ratio of 220 (worst 2,680.7) on gates just inside those edges. A diode inside the
# partition, in the row nearest each input pin, covers every input wherever the top puts the partition.
# Detailed placement then legalises them.
proc place_input_diodes {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no $master_name in the libraries"
  }
  set core [$block getCoreArea]
  set rows [lmap row [$block getRows] {[$row getBBox] yMin}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [lindex [lsort -integer -index 1 [lmap row_y $rows {list $row_y [expr {abs($row_y - $y)}]}]] 0 0]
    set diode [odb::dbInst_create $block $master antenna_port_in_$count]
    [$diode findITerm A] connect $net
    $diode setLocation $x $row_y
    $diode setPlacementStatus PLACED
    incr count
  }
  if {$count == 0} {
    error "no input pin got a diode"
  }
  stage_metric antenna_cells_inputs $count
  return $count
}

# Diodes beside the SRAMs' inputs and the gates that they drive, where missing (flow/lib/diodes.tcl)
proc place_sram_diodes {when} {
  place_block_diodes_counted $when $::diode $::sram_diode_reach_um $::gate_diode_reach_um antenna_sram_$when
}

# A detailed route of every net without wires; returns the router's violations
proc route_detail {pass} {
  set drc_file $::build_dir/reports/$::stage_name.drc.rpt
  detailed_route -output_drc $drc_file -verbose 1
  set violations 0
  if {[file exists $drc_file]} {
    set report [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  stage_metric router_violations_pass$pass $violations
  return $violations
}

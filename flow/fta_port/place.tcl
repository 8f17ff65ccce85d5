source flow/fta_port/setup.tcl

# PLACE_STEP=global stops after global placement, which is as far as CI goes
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "detail"}]

if {$step eq "global"} {
  stage_begin 4_global_place
  stage_load 3_pdn

  # GLOBAL PLACEMENT
  # Cells take 33% of the rows beside the banks; 0.6 keeps each unit compact without crowding
  global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

  # TIES
  # Each tie now serves up to 8 loads near each other (flow/lib/ties.tcl)
  share_kit_ties

  # SCAN CHAINS
  scan_stitch 4 scan_en {scan_in[%d]} {scan_out[%d]}

  # PORT BUFFERS
  # Every switching port, the scan ports too once stitched, gets a buffer of its own at its pin
  buffer_ports -inputs -outputs
  estimate_parasitics -placement

  check_constrained
  report_stage_timing
  report_stage_area
  stage_save 4_global_place
  exit
}

stage_begin 5_place
stage_load 4_global_place

# CLOCK GATES' TEST ENABLE
# A clock gate's SCE is checked against the ungated clock, which reaches the gate about 1 ns before the
# flops that it clocks. At the end of the 4,200-load tree that repair_design builds for scan_en, the
# gates missed setup by 0.132 ns in sign-off (run port-route-3). They get a branch of their own from the
# port buffer, which repair_design then buffers as its loads need.
set block [ord::get_db_block]
set scan_en_port_net [[$block findBTerm scan_en] getNet]
set scan_en_buffer ""
foreach iterm [$scan_en_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_en_buffer [$iterm getInst]
  }
}
if {$scan_en_buffer eq ""} {
  error "scan_en has no port buffer"
}
set scan_en_trunk [[$scan_en_buffer findITerm X] getNet]

# A gate's SCE is on the trunk, or behind buffers on it
proc behind_buffers_on {net trunk} {
  while {$net ne $trunk} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set gate_pins {}
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gate_count
  set iterm [$inst findITerm SCE]
  if {[behind_buffers_on [$iterm getNet] $scan_en_trunk]} {
    lappend gate_pins $iterm
  }
}
if {[llength $gate_pins] != $gate_count} {
  error "[llength $gate_pins] of $gate_count clock gates take scan_en through buffers alone"
}
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_gates_buffer]
set gate_branch [odb::dbNet_create $block scan_en_gates]
$gate_branch setSigType SIGNAL
[$gate_buffer findITerm A] connect $scan_en_trunk
[$gate_buffer findITerm X] connect $gate_branch
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $gate_branch
}
$gate_buffer setLocation {*}[$scan_en_buffer getLocation]
$gate_buffer setPlacementStatus PLACED
stage_metric scan_en_gate_branch_loads [llength $gate_pins]

estimate_parasitics -placement

# The pin channel's partial blockage only steers global placement: detailed placement takes it for
# a full one and moved the banks' registers out of the channel, 32 um on average and up to 584 um
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ELECTRICAL REPAIR
# Slew to the flow's 1.0 ns with 20% to spare, capacitance and the kit's fanout limit of 8
repair_design -slew_margin $repair_slew_margin_pct
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup only: hold waits for the clock tree
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# New buffers join the supply nets by the grid's connection rules
global_connect
check_supplies $supply_nets
report_stage_timing
report_stage_area
stage_save 5_place
report_stage_congestion

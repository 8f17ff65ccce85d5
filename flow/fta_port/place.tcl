source flow/fta_port/setup.tcl
source eco/scan_enable_tree.tcl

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

# SCAN-ENABLE TREE
# scan_en reaches some 4,200 SCE pins. A clock gate's SCE is checked against the ungated clock, which reaches the
# gate about 1 ns before the flops that it clocks: at the end of the tree that repair_design builds the gates
# missed setup by 0.132 ns in sign-off (run port-route-3), and with the flow's 1.0 ns transition limit its chains
# of sg13g2_buf_1 took the banks' read-data registers 0.068 ns short (run make-signoff-9, first pass). The tree is
# built for arrival instead (eco/scan_enable_tree.tcl): the gates on a branch of their own off the port buffer,
# the flops in groups of at most 8 by bisection, each buffer at its loads' centroid, sized by its load.
set scan_tree_buffers $scan_tree_buffers_by_load
scan_tree_rebuild scan_en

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

# Trial (run power-slew-margin-1): the partition placement stage's electrical repair with another slew margin.
# It is a third attempt at a power target of release 1.1 (the partition's power not above 1.0's); the
# flow does not use it. From the global placement's database it builds the scan-enable tree and repairs
# slew, capacitance and fanout as flow/fta_port/place.tcl does, with TRIAL_SLEW_MARGIN_PCT in place of the
# flow's 20%, then prints the total power at typ (OpenSTA's default activity, not sign-off's), the worst setup
# slack at slow, the pins over the 1.0 ns limit at slow on placement estimates with the worst of them, and the
# cells and buffer area that the repair added. No timing repair, no detailed placement, no database written.
# Environment: TRIAL_DB (4_global_place.odb), TRIAL_OUT (a folder of its own), TRIAL_SLEW_MARGIN_PCT.
source flow/fta_port/setup.tcl
source eco/scan_enable_tree.tcl
set build_dir $::env(TRIAL_OUT)
set ::clock_tree_built 0
file mkdir $build_dir
stage_begin slew_margin_trial
kit_read_timing $::macros
read_db $::env(TRIAL_DB)
read_constraints $::sdc_flow
kit_set_rc
kit_dont_use

# Cells and their area, to count what the repair adds
proc cell_totals {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

proc measure {label} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_power -corner typ -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    puts "TRIAL FAIL: report_power printed no Total line"
    exit 1
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set slews [sta::redirect_string_end]
  set over 0
  set worst 0.0
  foreach line [split $slews \n] {
    if {[regexp {^\s*\S+\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> slew]} {
      incr over
      if {$slew > $worst} { set worst $slew }
    }
  }
  lassign [cell_totals] count area
  puts [format "TRIAL %s margin_pct %s power_typ_mw %.4f setup_slow_ns %.4f slew_over_1ns %d worst_over_ns %.3f cells %d cell_area_um2 %.0f" \
          $label $::env(TRIAL_SLEW_MARGIN_PCT) [expr {$total * 1000.0}] [worst_slack -max -corner slow] $over $worst \
          $count $area]
}

scan_tree_rebuild scan_en
# As the stage does: the pin channel's partial blockage steers global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
measure tree
repair_design -slew_margin $::env(TRIAL_SLEW_MARGIN_PCT)
measure repaired

# Trial (run power-recover-1): repair_timing -recover_power on the frozen partition, in memory, without
# rerouting. It is a second attempt at a power target of release 1.1 (the partition's power not
# above 1.0's); the flow does not use it. Before, after the recovery and, on a placed database, after a slew
# repair to the flow's 1.0 ns limit, it prints the total power at typ (OpenSTA's default activity, not
# sign-off's), the worst setup slack at slow, the worst hold slack at fast, the pins over the 1.0 ns limit at
# slow with the worst of them, and the cells that changed master. Writes no database. Environment:
# TRIAL_PREFIX (the database without .odb; its SPEFs are PREFIX.CORNER.spef), TRIAL_PARASITICS (spef or
# placement), TRIAL_OUT (a folder of its own), TRIAL_SETUP_MARGIN_NS.
source flow/fta_port/setup.tcl
set build_dir $::env(TRIAL_OUT)
set ::clock_tree_built 1
file mkdir $build_dir
stage_begin power_trial
kit_read_timing $::macros
read_db $::env(TRIAL_PREFIX).odb
read_constraints $::sdc_flow
set_propagated_clock [all_clocks]
kit_dont_use
# TRIAL_PARASITICS: "spef" reads the database's extracted SPEF of each corner (a routed database), "placement"
# estimates every net from placement (a placed database, where the flow would run the recovery).
# On a routed database the resizer's edits mark nets for the global router, which must be set up first, as the
# ECO rounds do (flow/lib/eco.tcl), or swapMaster crashes in the router's addDirtyNet; repair_design there
# stops on a net whose guides miss a pin (RSZ-0074), so the slew repair runs on placed databases only.
set parasitics $::env(TRIAL_PARASITICS)
kit_set_rc
if {$parasitics eq "spef"} {
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    set spef $::env(TRIAL_PREFIX).$corner.spef
    if {![file readable $spef]} {
      puts "TRIAL FAIL: no $spef"
      exit 1
    }
    read_spef -corner $corner $spef
  }
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  puts "TRIAL FAIL: TRIAL_PARASITICS is '$parasitics', not spef or placement"
  exit 1
}

# Masters of every instance, to count the cells that the recovery resized
proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# Pins over the flow's transition limit at slow, and the worst of them
proc slew_over {} {
  set over 0
  set worst 0.0
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      incr over
      if {$slew > $worst} { set worst $slew }
    }
  }
  return [list $over $worst]
}

proc measure {label} {
  sta::redirect_string_begin
  report_power -corner typ -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    puts "TRIAL FAIL: report_power printed no Total line"
    puts $text
    exit 1
  }
  lassign [slew_over] over worst
  puts [format "TRIAL %s power_typ_mw %.4f setup_slow_ns %.4f hold_fast_ns %.4f slew_over_1ns %d worst_over_ns %.3f" \
          $label [expr {$total * 1000.0}] [worst_slack -max -corner slow] [worst_slack -min -corner fast] $over $worst]
}

measure before
set before [masters]
repair_timing -recover_power 100 -setup_margin $::env(TRIAL_SETUP_MARGIN_NS)
set changed 0
dict for {name master} [masters] {
  if {[dict exists $before $name] && [dict get $before $name] ne $master} { incr changed }
}
puts "TRIAL cells_resized $changed"
measure recovered
if {$parasitics eq "spef"} {
  puts "TRIAL slew repair not run on a routed database"
  exit 0
}
# The recovery downsizes drivers past the 1.0 ns limit; repair_design with the placement's margin takes them back
# up, as the placement stage's repair does.
repair_design -slew_margin $::repair_slew_margin_pct
estimate_parasitics -placement
measure repaired

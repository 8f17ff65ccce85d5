# Test of place_block_diodes (flow/lib/diodes.tcl) on a placed partition database (ODB), in openroad.
# It compares:
# - the diodes added beside SRAM inputs with the SRAM input pins that no tie cell holds, counted here;
# - the diodes added beside gates with the gate pins that the SRAMs drive, counted here;
# - each such pin with the diodes on its net: one must stand within the reach after the call;
# - a second call's additions with none;
# - a call with a reach of 5 um, shorter than the 10 um between a bank and its rows, with a stop.
# Each check prints BLOCK_DIODES pass or FAIL; any FAIL exits with status 1.
source flow/lib/diodes.tcl
proc stage_metric {key value} {
  puts "METRIC $key $value"
}

set failures 0
proc check {ok text} {
  if {$ok} {
    puts "BLOCK_DIODES pass: $text"
  } else {
    puts "BLOCK_DIODES FAIL: $text"
    incr ::failures
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_reach 20.0

# The pins that need a diode, counted before the call
proc block_pins {block} {
  set inputs {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend inputs $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend gates $sink
          }
        }
      }
    }
  }
  return [list $inputs $gates]
}

# True when an sg13g2_antennanp on net stands within reach (database units) of x y; the test's own walk, not the
# library's
proc antennanp_within {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] dx dy
    if {hypot($dx - $x, $dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Pins of the list without a diode on their net within reach (um) of the pin's cell or shape
proc uncovered {pins reach use_shape} {
  set missing 0
  foreach iterm $pins {
    if {$use_shape} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {![antennanp_within [$iterm getNet] $x $y [expr {$reach * $::dbu}]]} {
      incr missing
    }
  }
  return $missing
}

lassign [block_pins $block] inputs gates
check [expr {[llength $inputs] > 0 && [llength $gates] > 0}] \
  "the database has [llength $inputs] untied SRAM input pins and [llength $gates] gate pins that SRAMs drive"

set first [place_block_diodes sg13g2_antennanp $pin_reach $::gate_diode_reach_um antenna_test]
check [expr {[dict get $first inputs] == [llength $inputs]}] \
  "diodes beside inputs [dict get $first inputs] against [llength $inputs] untied input pins"
check [expr {[dict get $first gates] == [llength $gates]}] \
  "diodes beside gates [dict get $first gates] against [llength $gates] driven gate pins"
set missing_inputs [uncovered $inputs $pin_reach 1]
set missing_gates [uncovered $gates $::gate_diode_reach_um 0]
check [expr {$missing_inputs == 0 && $missing_gates == 0}] \
  "pins without a diode within reach after the call: $missing_inputs inputs, $missing_gates gates"

set second [place_block_diodes sg13g2_antennanp $pin_reach $::gate_diode_reach_um antenna_test]
check [expr {[dict get $second inputs] == 0 && [dict get $second gates] == 0}] \
  "a second call added [dict get $second inputs] input and [dict get $second gates] gate diodes, against none"

# A bad input: no row lies within 5 um of a bank's pins, so the call must stop on the first pin
set stopped [catch {place_block_diodes sg13g2_antennanp 5.0 $::gate_diode_reach_um antenna_short} message]
check [expr {$stopped && [string match "no free row within 5.0 um of *" $message]}] \
  "a reach of 5 um stops with: $message"

if {$failures > 0} {
  puts "BLOCK_DIODES FAIL: $failures checks failed"
  exit 1
}
puts "BLOCK_DIODES PASS"

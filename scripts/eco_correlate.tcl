# Setup slack at slow of every endpoint of an ECO build, read the way the ECO's own measure reads it, or with
# one of sign-off's inputs put in its place. The settings, each from the environment:
#   LEVEL          fta_port or fta_top
#   DB             the ECO's routed database
#   SPEF_PREFIX    the ECO's extraction, PREFIX.CORNER.spef for slow, typ and fast
#   SLOW_SPEF      another slow SPEF in place of PREFIX.slow.spef (sign-off's extraction)
#   CORNERS        all: slow, typ and fast in one session, as eco_measure; slow: the slow corner alone
#   CHECKS         flow: the session's own analysis settings; signoff: on-chip variation, recovery and removal,
#                  and clock-gating checks switched on, as sign-off's timing session does
#   CELL_LIBERTY   another slow Liberty of the standard cells
#   PARTITION_VIEWS  the partition's views (top only), as make eco-top gives them
#   SDC            the functional SDC of the build's commit, in place of the level's own
#   OUT            TSV of every setup endpoint: pin, check, slack, start
#   DETAIL         optional TSV of endpoint pins whose worst path is written in full to DETAIL_OUT
# It prints the worst setup slack at slow over every check, as the ECO's setup_wns figure gives it.
proc fail {message} {
  puts "ECO_CORRELATE FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "REQUIRED"} {
    fail "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
  return $path
}

set level [setting LEVEL REQUIRED]
if {$level ni {fta_port fta_top}} {
  fail "LEVEL is $level: fta_port or fta_top"
}
set db [require_file [setting DB REQUIRED]]
set prefix [setting SPEF_PREFIX REQUIRED]
set corners_setting [setting CORNERS all]
if {$corners_setting ni {all slow}} {
  fail "CORNERS is $corners_setting: all or slow"
}
set checks [setting CHECKS flow]
if {$checks ni {flow signoff}} {
  fail "CHECKS is $checks: flow or signoff"
}
set out [setting OUT REQUIRED]

foreach library {kit stage} {
  source flow/lib/$library.tcl
}
source flow/$level/setup.tcl
set sdc_flow [require_file [setting SDC $sdc_flow]]

set cell_liberty [setting CELL_LIBERTY ""]
if {$cell_liberty ne ""} {
  require_file $cell_liberty
  # The standard cells' file is the first that kit_liberty gives
  rename kit_liberty kit_liberty_installed
  proc kit_liberty {corner macros} {
    set files [kit_liberty_installed $corner $macros]
    if {$corner eq "slow"} {
      lset files 0 $::cell_liberty
    }
    return $files
  }
}

# LIBERTY
# Slow first, as kit_read_timing defines them; the top adds the partition's view of each corner
set corners [expr {$corners_setting eq "all" ? [dict keys $kit_corners] : {slow}}]
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty $corner $macros] {
    read_liberty -corner $corner [require_file $file]
  }
  if {$level eq "fta_top"} {
    read_liberty -corner $corner [require_file [top_partition_liberty $corner]]
  }
}
read_db $db

# CONSTRAINTS AND PARASITICS
# As eco_measure: the SDC with propagated clocks, the SPEFs, then the SDC again, so that the port budgets'
# reference register is picked on extracted wires
proc read_level_constraints {} {
  read_constraints $::sdc_flow
  set_propagated_clock [all_clocks]
}

set ::clock_tree_built 1
read_level_constraints
foreach corner $corners {
  set spef $prefix.$corner.spef
  if {$corner eq "slow"} {
    set spef [setting SLOW_SPEF $spef]
  }
  read_spef -corner $corner [require_file $spef]
  puts "ECO_CORRELATE $corner parasitics $spef"
}
read_level_constraints
if {$checks eq "signoff"} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# EVERY ENDPOINT
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ECO_CORRELATE worst setup slack at slow %.4f ns (%s, corners %s, checks %s)" $worst $level \
        [join $corners ,] $checks]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 -endpoint_path_count 1]
set handle [open $out w]
puts $handle [join {endpoint check slack_ns start} \t]
set count 0
foreach path_end $ends {
  set pins [[$path_end path] pins]
  set start [get_full_name [lindex $pins end]]
  puts $handle [join [list [get_full_name [$path_end pin]] [$path_end check_role] \
                        [format %.6f [sta::time_sta_ui [$path_end slack]]] $start] \t]
  incr count
}
close $handle
puts "ECO_CORRELATE $count endpoints into $out"

# WORST PATHS IN FULL
# Each pin of DETAIL: its worst path with every pin's load and slew, and the clock paths expanded
set detail [setting DETAIL ""]
if {$detail ne ""} {
  set detail_out [setting DETAIL_OUT REQUIRED]
  set handle [open [require_file $detail]]
  set names [lsearch -all -inline -not -exact [split [string trim [read $handle]] \n] ""]
  close $handle
  file delete $detail_out
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$name is no pin of $level"
    }
    report_checks -path_delay max -corner slow -to $pin -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 4 >> $detail_out
  }
  puts "ECO_CORRELATE [llength $names] paths in full into $detail_out"
}

# One hand-off Liberty view of a level at one corner, alone in its session. VIEW_LEVEL is fta_port or fta_top,
# VIEW_CORNER the corner, VIEW_DB the final database, VIEW_SPEF that corner's SPEF, VIEW_OUT the Liberty file
# to write. The top also needs VIEW_BLOCK, the partition's hand-off view of the same corner and build.
# VIEW_SDC replaces the level's functional SDC, for a database built at another commit.
proc fail {message} {
  puts "VIEW FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set level [setting VIEW_LEVEL]
if {$level eq "fta_port"} {
  source flow/fta_port/setup.tcl
  set clocks {clk}
} elseif {$level eq "fta_top"} {
  foreach library {kit stage checks report} {
    source flow/lib/$library.tcl
  }
  source flow/fta_top/setup.tcl
  set clocks {clk samp_clk}
} else {
  fail "VIEW_LEVEL is '$level': fta_port or fta_top"
}
source flow/lib/view.tcl
source flow/handoff/liberty.tcl

set corner [setting VIEW_CORNER]
if {![dict exists $kit_corners $corner]} {
  fail "VIEW_CORNER is '$corner', not one of [dict keys $kit_corners]"
}
set view_db [setting VIEW_DB]
set spef [setting VIEW_SPEF]
set out [setting VIEW_OUT]
set sdc [setting VIEW_SDC $sdc_flow]
set inputs [list $view_db $spef $sdc]
if {$level eq "fta_top"} {
  set block_view [setting VIEW_BLOCK]
  lappend inputs $block_view
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file can't be read"
  }
}
file mkdir [file dirname $out]

# LOADING
foreach file [kit_liberty $corner $macros] {
  read_liberty $file
}
set nested {}
if {$level eq "fta_top"} {
  read_liberty $block_view
  # The partitions' registers count in clk's insertion through their own view's clock tree paths
  set handle [open $block_view]
  set partition_trees [view_clock_tree_paths [read $handle] clk]
  close $handle
  set nested [dict create $partition [dict create default [dict create clk $partition_trees]]]
}
read_db $view_db
read_spef $spef
set ::clock_tree_built 1
view_read_constraints $sdc

handoff_view_write ${design}_$corner $design $out $clocks $spef $nested
puts "VIEW $out: $level at $corner from $view_db, $spef and $sdc"

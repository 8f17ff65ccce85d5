# Whether a level's hand-off Liberty view was written from the netlist and SPEF that a boundary comparison reads.
# write_timing_model gives every input pin of the view the load of its net, pins and extracted wire, in the
# session that wrote it. Here the netlist and SPEF named are linked alone and the same loads are computed; every
# input pin must agree within the view's rounding. Run by OpenSTA (sta), one level and one corner a session:
#   LEVEL          fta_port or fta_top
#   CORNER         slow, fast or typ
#   VIEW           the level's view at that corner
#   NETLIST, SPEF  the level's netlist and that corner's SPEF
#   PARTITION_LIB  for fta_top: the partition's view, which the top's view was written over
#   OUT_DIR        gets pairing_LEVEL_CORNER.txt: the md5 of each file read, the netlist's fingerprint and the
#                  verdict, which scripts/view_boundary.tcl requires before it times anything
source flow/lib/kit.tcl

proc fail {message} {
  puts "PAIRING FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc md5 {file} {
  return [lindex [exec md5sum $file] 0]
}

set level [setting LEVEL]
set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set view [setting VIEW]
set netlist [setting NETLIST]
set spef [setting SPEF]
if {$level ni {fta_port fta_top}} {
  fail "LEVEL is $level: fta_port or fta_top"
}
if {![dict exists $kit_corners $corner]} {
  fail "CORNER is $corner, not one of [dict keys $kit_corners]"
}
set files [list view $view netlist $netlist spef $spef]
if {$level eq "fta_top"} {
  lappend files partition_view [setting PARTITION_LIB]
}
foreach {role file} $files {
  if {![file readable $file]} {
    fail "$role $file can't be read"
  }
}

# Runs a command and fails on any warning or error that it prints: a SPEF of another netlist names instances
# and pins that this one lacks
proc strictly {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set printed [sta::redirect_string_end]
  if {$failed} {
    fail "$what: $message"
  }
  set warnings [regexp -all -inline -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $printed]
  if {[llength $warnings]} {
    fail "$what printed [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# LOADING
foreach file [kit_liberty $corner {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}] {
  read_liberty $file
}
if {$level eq "fta_top"} {
  read_liberty [dict get $files partition_view]
}
strictly "reading $netlist" read_verilog $netlist
strictly "linking $level" link_design $level
strictly "reading $spef" read_spef $spef

# NETLIST FINGERPRINT
# The instance count and the md5 of the sorted instance names with their masters, for the record
set masters [lsort [lmap cell [get_cells *] {string cat [get_full_name $cell] " " [get_property $cell ref_name]}]]
set fingerprint [lindex [exec md5sum << [join $masters \n]] 0]

# VIEW PINS
# Each pin's direction and capacitance, from the lines that open its group
set handle [open $view]
set text [read $handle]
close $handle
set view_pins [dict create]
foreach {range name_range} [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\) \{} $text] {
  set name [string range $text {*}$name_range]
  set start [expr {[lindex $range 1] + 1}]
  set head [string range $text $start [expr {$start + 300}]]
  set head [string range $head 0 [expr {[string first "timing()" "$head timing()"] - 1}]]
  if {![regexp {direction : (\w+);} $head -> direction] || ![regexp {capacitance : ([-0-9.eE]+);} $head -> capacitance]} {
    fail "$view: pin $name has no direction or capacitance before its arcs"
  }
  dict set view_pins $name [list $direction $capacitance]
}
if {![dict size $view_pins]} {
  fail "$view holds no pins"
}

# LOADS
# The netlists are written without supply ports, and the view, from the database, has them
set supplies {VDD VSS}
# The view writes 4 decimals in pF: 0.05 fF of rounding, and 0.01 fF beside it
set tolerance 0.00006
set scene [sta::cmd_scene]
set compared 0
set differing {}
set unmatched {}
dict for {name entry} $view_pins {
  lassign $entry direction view_cap
  if {$direction ne "input"} continue
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    if {$name ni $supplies} {
      lappend unmatched "$name (view only)"
    }
    continue
  }
  set net [sta::find_net $name]
  set load [expr {$net eq "NULL" ? 0.0 : [sta::capacitance_sta_ui [$net capacitance $scene max]]}]
  incr compared
  if {abs($load - $view_cap) > $tolerance} {
    lappend differing [list $name $view_cap $load [expr {abs($load - $view_cap)}]]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $view_pins $name] || [lindex [dict get $view_pins $name] 0] ne "input"} {
    lappend unmatched "$name (netlist only)"
  }
}

# RECORD
set verdict [expr {[llength $differing] || [llength $unmatched] ? "fail" : "pass"}]
set lines {}
foreach {role file} $files {
  lappend lines "$role [md5 $file] $file"
}
lappend lines "instances [llength $masters] $fingerprint" "pins $compared [llength $differing] [llength $unmatched]" \
  "result $verdict"
file mkdir $out_dir
set record $out_dir/pairing_${level}_$corner.txt
set handle [open $record w]
puts $handle [join $lines \n]
close $handle

set label "$corner $level $view on $netlist"
puts "PAIRING $label: [llength $masters] instances, fingerprint $fingerprint"
foreach entry [lrange [lsort -real -decreasing -index 3 $differing] 0 4] {
  lassign $entry name view_cap load difference
  puts [format "PAIRING %s %s %s: view %.4f pF, netlist and SPEF %.6f pF" $corner $level $name $view_cap $load]
}
foreach name [lrange $unmatched 0 4] {
  puts "PAIRING $corner $level $name: no pin of that name on the other side"
}
if {$verdict eq "fail"} {
  fail [format "%s: %d of %d input pins' loads differ from the view by more than %.2f fF and %d pins are\
    unmatched, so the view was not written from this netlist and SPEF (record %s)" $label [llength $differing]\
    $compared [expr {$tolerance * 1000}] [llength $unmatched] $record]
}
puts [format "PAIRING %s: pass, all %d input pins' loads within %.2f fF of the view (record %s)" $label $compared\
        [expr {$tolerance * 1000}] $record]
exit 0

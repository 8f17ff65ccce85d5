# Cells whose origin lies in a box, counted by owner: a diagnostic of where placement put a block's logic.
# ODB: the database; BOX: "x0 y0 x1 y1" in um. Prints "REGION cells N", then one line an owner (the first
# two levels of a hierarchical name, or a flat name without its number), most cells first.
if {![info exists ::env(ODB)] || ![info exists ::env(BOX)] || [llength $::env(BOX)] != 4} {
  puts "REGION FAIL: ODB and BOX (x0 y0 x1 y1 in um) are needed"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(BOX) x0 y0 x1 y1
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
  set parts [split [$inst getName] .]
  if {[llength $parts] == 1} {
    regsub {[0-9_]+$} [$inst getName] {} owner
    if {$owner eq "" || $owner eq "_"} { set owner "(unnamed)" }
  } else {
    set owner [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  }
  dict incr counts $owner
  incr total
}
puts "REGION cells $total in $x0 $y0 $x1 $y1 um"
foreach {owner count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts "REGION $owner: $count"
}

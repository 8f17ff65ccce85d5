# Writes every block pin shape of the database ODB to the tab-separated file OUT, one line a shape:
# pin, direction, signal type, layer, x1, y1, x2, y2 in um. A first line DIE gives the die box.
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    error "DUMP_PINS FAIL: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

set die [$block getDieArea]
set lines [list [join [list DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]]

# PIN SHAPES
set shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [join [list PIN [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                             [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
                             [um [$box xMax]] [um [$box yMax]]] \t]
      incr shapes
    }
  }
}

# A database without pins has nothing to tabulate
if {$shapes == 0} {
  error "DUMP_PINS FAIL: no pin shape in $::env(ODB)"
}
set handle [open $::env(OUT) w]
puts $handle [join $lines \n]
close $handle
puts "DUMP_PINS [llength [$block getBTerms]] pins, $shapes shapes into $::env(OUT)"

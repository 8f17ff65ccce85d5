# The net of one port of a level's final database: the pin's place, and each instance pin on the net with its
# master and place. Run by OpenROAD: ODB (the database), PORT (the port's name). Used in run views-6 to read the
# partition's clk port net, which the hand-off views lump into the pin.
read_db $::env(ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PORT)]
if {$bterm eq "NULL"} {
  puts "PORT_NET FAIL: no port $::env(PORT)"
  exit 1
}
set net [$bterm getNet]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    puts [format "PORT_NET pin at %.2f %.2f um" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "PORT_NET load %s/%s %s at %.2f %.2f um" [$inst getName] [[$iterm getMTerm] getName] \
          [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The instance pins of named nets in a final database, each with its master and place. Run by OpenROAD: ODB (the
# database), NETS (net names). Used in run views-8 to compare the top's partition clock nets of releases 1.0
# and 1.1.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "NET_LOADS FAIL: no net $name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "NET_LOADS %s %s/%s %s at %.1f %.1f um" $name [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

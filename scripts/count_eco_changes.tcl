# Every instance of one database: name, master, master type, location in um and orientation, one a line
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(COUNT_OUT) w]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $handle [join [list [$inst getName] [$master getName] [$master getType] \
    [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]] [$inst getOrient]] \t]
  incr instances
}
close $handle
if {$instances == 0} {
  error "COUNT FAIL: $::env(COUNT_DB) holds no instance"
}
puts "COUNT $instances instances of $::env(COUNT_DB) into $::env(COUNT_OUT)"

# openroad -gui (with QT_QPA_PLATFORM=offscreen) writes a PNG of an area of a database with the cells drawn and
# one net highlighted, the net that drives or loads a given pin:
# AREA_DB=build/.../N.odb AREA_PNG=picture.png AREA_UM="x1 y1 x2 y2" NET_PIN="instance/PIN"; AREA_WIDTH_PX sets
# the width. A missing instance, pin or net fails.
read_db $::env(AREA_DB)

set block [ord::get_db_block]
set area $::env(AREA_UM)
set width_px [expr {[info exists ::env(AREA_WIDTH_PX)] ? $::env(AREA_WIDTH_PX) : 1000}]
set area_width [expr {[lindex $area 2] - [lindex $area 0]}]

set split [string last / $::env(NET_PIN)]
set inst [$block findInst [string range $::env(NET_PIN) 0 [expr {$split - 1}]]]
if {$inst eq "NULL"} {
  error "PICTURE FAIL: no instance in $::env(NET_PIN)"
}
set iterm [$inst findITerm [string range $::env(NET_PIN) [expr {$split + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "PICTURE FAIL: no pin or no net at $::env(NET_PIN)"
}
set net [$iterm getNet]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Net -name [$net getName] -highlight 0

save_image -area $area -resolution [expr {double($area_width) / $width_px}] $::env(AREA_PNG)
puts "PICTURE $::env(AREA_PNG): net [$net getName], x [lindex $area 0] to [lindex $area 2] um, y [lindex $area 1] to\
      [lindex $area 3] um"

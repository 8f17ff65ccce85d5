# openroad -gui (with QT_QPA_PLATFORM=offscreen) writes a PNG of an area of a database, with the chosen
# layers and the router's markers kept in the database:
# AREA_DB=build/.../N.odb AREA_PNG=picture.png AREA_UM="x1 y1 x2 y2" AREA_LAYERS="Metal5 TopVia1 TopMetal1";
# AREA_WIDTH_PX sets the width
read_db $::env(AREA_DB)

set block [ord::get_db_block]
set area $::env(AREA_UM)
set width_px [expr {[info exists ::env(AREA_WIDTH_PX)] ? $::env(AREA_WIDTH_PX) : 1200}]
set area_width [expr {[lindex $area 2] - [lindex $area 0]}]

gui::set_display_controls "*" visible false
foreach layer $::env(AREA_LAYERS) {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    error "no layer $layer in [ord::get_db_tech]"
  }
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
# A block's pins, such as a partition's supply straps, are drawn only with this control
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The detailed router keeps its last markers in the database under the category DRC
if {[$block findMarkerCategory DRC] ne "NULL"} {
  gui::select_marker_category [$block findMarkerCategory DRC]
  puts "PICTURE markers: [[$block findMarkerCategory DRC] getMarkerCount]"
} else {
  puts "PICTURE markers: no DRC category"
}

save_image -area $area -resolution [expr {double($area_width) / $width_px}] $::env(AREA_PNG)
puts "PICTURE $::env(AREA_PNG): x [lindex $area 0] to [lindex $area 2] um, y [lindex $area 1] to [lindex $area 3] um"

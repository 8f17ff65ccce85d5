# Read-back of one level's abstract and Liberty views, as an integrator reads them: the abstract in OpenROAD
# over the kit's technology LEF, each Liberty view in OpenSTA. The macro must be a block of the frozen outline,
# and each Liberty cell must carry exactly the abstract's pins. Every fault is printed as a HANDOFF READ
# FAIL line and the session exits 1; a message of the tool's own at warning level or above is a fault too.
set design $::env(HANDOFF_DESIGN)
lassign $::env(HANDOFF_OUTLINE) outline_width outline_height
set faults 0

proc fault {text} {
  puts "HANDOFF READ FAIL: $text"
  incr ::faults
}

# A command whose own messages hold a warning or an error fails
proc read_quiet {what command} {
  if {[catch {tee -variable printed $command} message]} {
    fault "$what: $message"
    return 0
  }
  set bad [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $printed]
  if {[llength $bad]} {
    fault "$what: [lindex $bad 0]"
    return 0
  }
  return 1
}

# ABSTRACT
read_quiet "technology LEF" [list read_lef -tech $::env(HANDOFF_TECH_LEF)]
read_quiet "abstract $::env(HANDOFF_VIEW_LEF)" [list read_lef -library $::env(HANDOFF_VIEW_LEF)]
set master [[ord::get_db] findMaster $design]
set lef_pins {}
set supply_pins {}
if {$master eq "NULL"} {
  fault "abstract $::env(HANDOFF_VIEW_LEF) holds no macro $design"
} else {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {[$master getType] ne "BLOCK"} {
    fault "abstract: $design is of class [$master getType], not BLOCK"
  }
  if {abs($width - $outline_width) > 0.001 || abs($height - $outline_height) > 0.001} {
    fault "abstract: $design is $width x $height um, not the outline $outline_width x $outline_height um"
  }
  foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
      fault "abstract: pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  if {[llength $supply_pins] == 0} {
    fault "abstract: $design has no supply pin"
  }
  if {[llength $lef_pins] == 0} {
    fault "abstract: $design has no signal pin"
  }
  puts "HANDOFF READ abstract $design: BLOCK $width x $height um, [llength $lef_pins] signal pins,\
    supply pins [lsort $supply_pins]"
}
set all_pins [lsort [concat $lef_pins $supply_pins]]

# LIBERTY, ONE VIEW A CORNER
foreach {corner file} $::env(HANDOFF_VIEW_LIBS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  if {![read_quiet "Liberty $corner $file" [list read_liberty $file]]} continue
  set library [lmap library [get_libs -quiet *] {expr {[get_name $library] in $known ? [continue] : [get_name $library]}}]
  if {[llength $library] != 1} {
    fault "Liberty $corner: $file added [llength $library] libraries"
    continue
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    fault "Liberty $corner: [llength $cell] cells named $design"
    continue
  }
  # Bits, not buses, as the abstract names them; the timing model writes the supplies as plain inputs
  set lib_pins {}
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    if {[$pin is_bus]} continue
    lappend lib_pins [get_name $pin]
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $all_pins} {
    set only_lib [lmap pin $lib_pins {expr {$pin in $all_pins ? [continue] : $pin}}]
    set only_lef [lmap pin $all_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    fault "Liberty $corner: pins differ from the abstract's: only in Liberty [lrange $only_lib 0 4],\
      only in the abstract [lrange $only_lef 0 4]"
    continue
  }
  puts "HANDOFF READ Liberty $corner $design: [llength $lib_pins] pins, the abstract's"
}

# PINS, FOR THE NETLIST'S PORTS
if {[info exists ::env(HANDOFF_PINS_OUT)]} {
  set handle [open $::env(HANDOFF_PINS_OUT) w]
  puts $handle [join $lef_pins \n]
  close $handle
}

if {$faults} {
  puts "HANDOFF READ FAIL: $faults faults in the views of $design"
  exit 1
}
puts "HANDOFF READ pass: abstract and Liberty views of $design"

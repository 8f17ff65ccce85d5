# The clock path of a level's final database from its clock port to named instance pins: for each net on the
# way, back from the pin, its driver with master and place, its fanout, and its routed wire length by layer.
# Run by OpenROAD: ODB (the database), PINS (instance/pin names). Used in run views-9 to compare the top's
# path from clk to the partitions' clk pins in releases 1.0 and 1.1.
read_db $::env(ODB)
set block [ord::get_db_block]

proc fail {message} {
  puts "CLOCK_PATH FAIL: $message"
  exit 1
}

# Routed length of a net by layer, in um, from its wire's shapes
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        dict incr lengths via
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      # A segment's length is its long side less its width, between the centres of its ends
      set length [ord::dbu_to_microns [expr {max($width, $height) - min($width, $height)}]]
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    }
  }
  return $lengths
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "%.1f %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

foreach name $::env(PINS) {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    fail "$name is not instance/pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set depth 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set lengths [wire_lengths $net]
    set total 0.0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
      if {$layer eq "via"} continue
      set total [expr {$total + [dict get $lengths $layer]}]
      lappend layers [format "%s %.1f" $layer [dict get $lengths $layer]]
    }
    set vias [expr {[dict exists $lengths via] ? [dict get $lengths via] : 0}]
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set load "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName] at [location $inst])"
    if {$driver eq ""} {
      set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
      puts [format "CLOCK_PATH %s %d net %s from port %s to %s: fanout %d, %.1f um (%s), %d vias" $name $depth \
              [$net getName] [join $bterms ,] $load $fanout $total [join $layers {, }] $vias]
      break
    }
    set inst [$driver getInst]
    puts [format "CLOCK_PATH %s %d net %s from %s/%s (%s at %s) to %s: fanout %d, %.1f um (%s), %d vias" $name $depth \
            [$net getName] [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName] [location $inst] \
            $load $fanout $total [join $layers {, }] $vias]
    # Back through the driver's first signal input
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      fail "[$inst getName] has no connected input"
    }
    incr depth
    if {$depth > 40} {
      fail "$name: no port within 40 stages"
    }
  }
}

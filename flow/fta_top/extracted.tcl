# Extraction runs in a session of its own (flow/fta_top/extract.tcl), since it changes the loaded database's
# wires; its SPEFs are read here, one a corner
proc top_extract {db prefix} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_PREFIX) $prefix
  set log $prefix.extract.log
  if {[catch {exec openroad -no_splash -threads $::threads -exit flow/fta_top/extract.tcl >& $log} message]} {
    error "extraction of $db failed: $message (log $log)"
  }
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# Stage databases live in build_dir, one for each stage, named N_stage.odb
proc stage_db {name} {
  return $::build_dir/$name.odb
}

proc stage_begin {name} {
  set ::stage_name $name
  set ::stage_start [clock milliseconds]
  file mkdir $::build_dir/reports
  puts "STAGE $name"
}

# Timing views come first, so that the database links against every corner
proc stage_load {name} {
  kit_read_timing $::macros
  read_db [stage_db $name]
  read_constraints $::sdc_flow
  kit_set_rc
  kit_dont_use
}

proc stage_save {name} {
  write_db [stage_db $name]
  stage_metric runtime_s [format %.1f [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  puts "STAGE $name saved [stage_db $name]"
}

# One line a figure, appended; the last line of a key wins
proc stage_metric {key value} {
  set file [open $::build_dir/reports/$::stage_name.metrics a]
  puts $file "$key $value"
  close $file
  puts "METRIC $::stage_name $key $value"
}

# CONSTRAINTS
# An SDC line that matches nothing is an error here, not a warning
proc read_constraints {sdc {flow_limits 1}} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set printed [sta::redirect_string_end]
  puts -nonewline $printed
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $printed]
  if {[llength $warnings]} {
    error "CHECK constraints FAIL: $sdc gave [llength $warnings] warnings, such as a name that matches nothing"
  }
  puts "CHECK constraints pass: $sdc read without a warning"
  # A level's flow may hold transitions below the kit's limit (flow_max_transition_ns in its setup): its
  # repairs then work to that limit, on data and clock nets alike. Sign-off reads the SDC alone, and so do the
  # hand-off views (flow_limits 0).
  if {$flow_limits && [info exists ::flow_max_transition_ns]} {
    set_max_transition $::flow_max_transition_ns [current_design]
  }
}

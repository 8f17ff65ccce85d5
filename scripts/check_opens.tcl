# Opens on a routed database: its SPEF read onto it, and every driver's wire must reach all its loads
# (require_connected_parasitics in flow/lib/connectivity.tcl, the check that the top's repair and the ECO
# measures make). Environment: CHECK_DB, CHECK_SPEF, CHECK_LIBS (Liberty files, read first), CHECK_OUT (a
# folder for the metric). Exits non-zero on an open or an unread report.
source flow/lib/stage.tcl
source flow/lib/connectivity.tcl
set ::build_dir $::env(CHECK_OUT)
stage_begin check_opens
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
if {[catch {require_connected_parasitics [file tail $::env(CHECK_DB)]} message]} {
  puts $message
  exit 1
}

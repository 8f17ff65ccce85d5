# KIT AND PLATFORM PATHS
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corner name, then the Liberty suffix of the standard cells and of the SRAMs
set kit_corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
}

# Platform's list, without the gate cells that only the wrappers instantiate
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The cells' Liberty is the platform's copy, which sign-off reads. The kit's own (revision 0.1.4 against
# 0.1.3) gives each input a capacitance range, which OpenSTA reads as a larger load on late paths and a
# smaller one on early paths: the top's flow read 0.24 ns less setup slack than sign-off on one counter path
# (run make-signoff-5).
proc kit_liberty {corner macros} {
  global kit_root kit_platform kit_corners
  lassign [dict get $kit_corners $corner] cell_suffix macro_suffix
  set files [list $kit_platform/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach macro $macros {
    lappend files $kit_root/sg13g2_sram/lib/${macro}_$macro_suffix.lib
  }
  return $files
}

proc kit_read_physical {macros} {
  global kit_root
  read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit_root/sg13g2_sram/lef/$macro.lef
  }
}

# Slow first: reports and repairs that name no corner use it
proc kit_read_timing {macros} {
  global kit_corners
  define_corners {*}[dict keys $kit_corners]
  foreach corner [dict keys $kit_corners] {
    foreach file [kit_liberty $corner $macros] {
      read_liberty -corner $corner $file
    }
  }
}

proc kit_set_rc {} {
  global kit_platform
  source $kit_platform/setRC.tcl
}

# TRACKS AND ROUTING LAYERS
# The platform's own tracks miss the cells' pin grid; these pitches match it
proc kit_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Partition signals stay on Metal2 to Metal5; Metal1 is left to the cells
proc kit_routing_layers {top_signal_layer} {
  set_routing_layers -signal Metal2-$top_signal_layer
  set_global_routing_layer_adjustment Metal2-$top_signal_layer 0.3
}

proc kit_dont_use {} {
  global kit_dont_use
  set_dont_use $kit_dont_use
}

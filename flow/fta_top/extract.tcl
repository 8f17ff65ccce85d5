foreach library {kit stage} {
  source flow/lib/$library.tcl
}
source flow/fta_top/setup.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# EXTRACT_DB is read and extracted with the kit's rules, which are nominal only: the slow corner takes
# their capacitance times 1.12 and the fast corner times 0.88, as sign-off does. One SPEF a corner, named
# EXTRACT_PREFIX.CORNER.spef. Extraction changes the loaded database's wires, so a stage that goes on
# routing has its wires extracted here, apart.
foreach name {EXTRACT_DB EXTRACT_PREFIX} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(EXTRACT_DB)

# Each cut layer takes the resistance that the kit's technology LEF gives it (20 ohm on Via1 to Via4): the
# platform's RC script sets 2 ohm for estimates, and the stored database may hold that
set lef [open $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set type ""
set cuts 0
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "EXTRACT $layer at $ohms ohm a cut"
    incr cuts
  } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
if {$cuts < 6} {
  error "the technology LEF gave resistances for $cuts cut layers, not 6 or more"
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
set prefix $::env(EXTRACT_PREFIX)
write_spef $prefix.typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $prefix.slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $prefix.fast.spef
puts "EXTRACT $::env(EXTRACT_DB) into $prefix.{typ,slow,fast}.spef"

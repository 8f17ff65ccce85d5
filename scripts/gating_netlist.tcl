yosys -import

# READ
# As flow/synth/synth.tcl reads the RTL, so that the flops take the names that the final netlist gives them
set top $::env(GATING_TOP)
set out $::env(GATING_OUT)
foreach liberty $::env(GATING_LIBERTY) {
  read_liberty -lib $liberty
}
set blackboxes {}
foreach module $::env(GATING_BLACKBOX) {
  lappend blackboxes --blackboxed-module $module
}
read_slang --top $top --ignore-assertions {*}$blackboxes {*}$::env(GATING_FILES)
hierarchy -check -top $top

# REGISTERS BY SCOPE
# Word level: each register is one cell named after its declaration, with every wire that aliases its bits
yosys proc
opt_clean
memory -nomap
memory_map
opt_clean
write_json $out.words.json

# GENERIC FLOPS
# The synthesis steps up to the flop names, without mapping, so that each bit is one flop
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
opt_clean -purge
splitnets
yosys rename -wire {t:$*DFF*}
write_json $out.flops.json

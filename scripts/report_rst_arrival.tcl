# Reads, in flat timing at one corner (scripts/flat_load.tcl's inputs), the worst path through each partition's
# rst_n pin and writes it to $REPORT_DIR/rst_<partition>.rpt with every cell's input pin, so that the arrival at
# the partition's first reset buffer and at its first clock buffer can be read off. A reading script; it judges
# nothing.
source scripts/flat_load.tcl
set ::clock_tree_built 1
source constraints/fta_top.func.sdc
set_propagated_clock [all_clocks]
set out [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "."}]
foreach partition $partitions {
  report_checks -through [get_pins $partition/rst_n] -path_delay max -format full_clock_expanded \
    -fields {input_pin} -digits 3 > $out/rst_$partition.rpt
  puts "RST_ARRIVAL $partition: $out/rst_$partition.rpt"
}

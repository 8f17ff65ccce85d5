`verilator_config

// The package serves both levels, so one level alone leaves some of its constants unused
lint_off -rule UNUSEDPARAM -file "*fta_pkg.sv"

// Kit cell and SRAM models, and the bench model of the clock gate cell
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*icg_cell_model.sv"

// The top's own two scan chains are stitched in the flow, so their inputs drive nothing in RTL
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fta_top.sv" -match "*scan_in*"

// Assertions start once their unit has been in reset; the flag starts at 0 in simulation only
lint_off -rule PROCASSINIT -file "*rtl/top/*.sv" -match "*reset_seen*"

`verilator_config

// The package serves both levels, so one level alone leaves some of its constants unused
lint_off -rule UNUSEDPARAM -file "*fta_pkg.sv"

// Kit cell and SRAM models, read for the clock gate and the banks
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"

// Scan chains are stitched in the flow, so the RTL reads neither scan_in nor test_mode
lint_off -rule UNUSEDSIGNAL -file "*fta_port.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*fta_port.sv" -match "*test_mode*"

// No partition register is wider than 16 bits
lint_off -rule UNUSEDSIGNAL -file "*fta_port.sv" -match "*reg_wdata*"

// release is a keyword, so the module in release.sv is symbol_release
lint_off -rule DECLFILENAME -file "*release.sv" -match "*symbol_release*"

// The last 16 bits of a record are 0 and are not stored
lint_off -rule UNUSEDSIGNAL -file "*wq.sv" -match "*rec_data*"

// Each place of the record queue is written on its own gated clock
lint_off -rule MULTIDRIVEN -file "*wq.sv" -match "*entry_*"

// The fraction bits below the rounding point are dropped by design
lint_off -rule UNUSEDSIGNAL -file "*shift_round_saturate.sv" -match "*rounded*"

// rst_n also disables the units' assertions
lint_off -rule SYNCASYNCNET -file "*fta_port.sv" -match "*rst_n*"

// The configuration bank's clock gate also opens while rst_n is 0
lint_off -rule SYNCASYNCNET -file "*port_regs.sv" -match "*rst_n*"

// Each entry, buffer, word or tag of these arrays is written on its own gated clock
lint_off -rule MULTIDRIVEN -file "*rx_parse.sv" -match "*hold_*"
lint_off -rule MULTIDRIVEN -file "*realign.sv" -match "*prb_buffer*"
lint_off -rule MULTIDRIVEN -file "*realign.sv" -match "*strobe_tag*"
lint_off -rule MULTIDRIVEN -file "*release.sv" -match "*record_stream*"

// The assertions' reset flag starts at 0 in simulation, so that a random start is not checked before a reset
lint_off -rule PROCASSINIT -file "*.sv" -match "*reset_seen*"

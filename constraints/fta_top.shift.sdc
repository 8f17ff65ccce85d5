# CLOCKS
# The tester runs both clock pins at 25 MHz in scan shift
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name samp_clk -period 40.0 [get_ports samp_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan: scan_en is left free, so that its own paths are timed at the shift period against its 12.0 ns budget
# below: from the port through its buffer tree to every scan flop's SE pin, the clock gates' test enables and
# the partitions' scan_en pins. These are the paths that settle between the last shift edge and the capture
# edge, and between the capture edge and the first shift edge. With scan_en free, each scan flop is timed on
# both its inputs: the scan input (shift) and the functional input (capture).
# Both synchronised resets are held inactive after their last stage
set_case_analysis 1 [get_ports test_mode]

# PARTITION OUTPUTS
# The partition's registers are 16 bits wide at most, so it drives reg_rdata[31:16] from tie cells and its
# timing view has no arc to them. Case analysis gives the top's capture registers that constant.
set upper_rdata {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend upper_rdata u_port*/reg_rdata\[$bit\]
}
set_case_analysis 0 [get_pins $upper_rdata]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports iq*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set samp_outside [at_mean_arrival samp_clk]

# Chain 17 and the epoch inputs belong to the sample clock, every other port to the core clock
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_chain_in scan_in\[$chain\]
  lappend core_chain_out scan_out\[$chain\]
}
set samp_in [get_ports {epoch_* scan_in[17]}]
set_input_delay {*}$samp_outside -max 12.0 $samp_in
set_input_delay {*}$samp_outside -min 0.0 $samp_in
set_output_delay {*}$samp_outside -max 12.0 [get_ports scan_out\[17\]]
set_output_delay {*}$samp_outside -min 0.0 [get_ports scan_out\[17\]]

set clk_in [get_ports [concat {rx*_tdata* rx*_tkeep* rx*_tvalid rx*_tlast cfg_tx_tready rst_n scan_en test_mode} $core_chain_in]]
set_input_delay {*}$clk_outside -max 12.0 $clk_in
set_input_delay {*}$clk_outside -min 0.0 $clk_in
set clk_out [get_ports [concat {rx*_tready iq* cfg_tx_tdata* cfg_tx_tkeep* cfg_tx_tvalid cfg_tx_tlast} $core_chain_out]]
set_output_delay {*}$clk_outside -max 12.0 $clk_out
set_output_delay {*}$clk_outside -min 0.0 $clk_out

# CROSSINGS
# Each crossing from the sample clock keeps a bound of one core-clock period, clock latency aside. The
# sample-clock side is named by its clock: only the Gray count, the flag and the held pair reach these flops.

# The Gray count changes one bit per sample, so a bit that the first stage misses is taken a cycle later
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks samp_clk] -to [get_cells u_tgrid.u_capture.u_gray_sync.stage1*]
# Hold has no meaning between asynchronous clocks; the synchroniser resolves the sample
set_false_path -hold -from [get_clocks samp_clk] -to [get_cells u_tgrid.u_capture.u_gray_sync.stage1*]

# The epoch flag toggles once per load and passes its own synchroniser
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks samp_clk] -to [get_cells u_tgrid.u_capture.u_flag_sync.stage1*]
# Hold has no meaning between asynchronous clocks; the synchroniser resolves the sample
set_false_path -hold -from [get_clocks samp_clk] -to [get_cells u_tgrid.u_capture.u_flag_sync.stage1*]

# The held epoch pair is stable from one sample before the flag toggles until the next load, and its capture
# flops are clocked only after the synchronised flag opens their clock gate
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks samp_clk] -to [get_cells {u_tgrid.loaded_sample* u_tgrid.loaded_count*}]
# Hold has no meaning for data that is stable at every capture edge
set_false_path -hold -from [get_clocks samp_clk] -to [get_cells {u_tgrid.loaded_sample* u_tgrid.loaded_count*}]

# rst_n is held high by the tester through scan shift: the reset synchronisers' own flops stand in the chains
# with rst_n at their reset pins, so a reset in shift would clear the data being shifted. The mode holds it
# inactive, as it holds test_mode, and no path starts at rst_n in shift. A bound of its own in
# shift could not meet the 8.5 ns limit on an asynchronous input: the tester drives every input 12.0 ns after
# the core clock (recovery -7.490 ns at slow with 8.5 ns, run top-route-4).
set_case_analysis 1 [get_ports rst_n]

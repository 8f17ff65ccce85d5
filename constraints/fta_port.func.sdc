# CLOCK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# Each output is loaded with what the top hangs on it (doc/constraints.rst, Partition output loads), so that
# the partition sizes its own drivers. North and scan outputs: the top's worst measured load, 0.5388 pF on
# u_port0/rma_tvalid (run output-loads-1, make-signoff-7's top), times 1.12 for the kit update's Metal2 to
# Metal5: 0.61 pF. East and west outputs: the top's port load and 37 um of side strip to the die edge.
set_load 0.025 [all_outputs]
set_load 0.035 [get_ports {iq_*}]
set_load 0.610 [get_ports {reg_ack reg_rdata[*] ev_* rma_* scan_out[*]}]

# Budgets count from the mean clock arrival at the partition's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INGRESS FROM THE MAC, WEST EDGE
set ingress [get_ports {rx_tdata[*] rx_tkeep[*] rx_tvalid rx_tlast}]
set_input_delay {*}$outside -max 3.7 $ingress
set_input_delay {*}$outside -min 0.0 $ingress
set_output_delay {*}$outside -max 3.7 [get_ports rx_tready]
set_output_delay {*}$outside -min 0.0 [get_ports rx_tready]

# EGRESS TO THE MODULATOR, EAST EDGE
set egress [get_ports {iq_*}]
set_output_delay {*}$outside -max 4.9 $egress
set_output_delay {*}$outside -min 0.0 $egress

# NORTH EDGE, REGISTERED ON BOTH SIDES
set north_inputs [get_ports {tg_* reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 5.0 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set north_outputs [get_ports {reg_ack reg_rdata[*] ev_* rma_*}]
set_output_delay {*}$outside -max 5.0 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# RESET
# The top's synchroniser drives rst_n without a register between: a synchronous input, so
# recovery and removal are timed against its budget. One flop at the top drives it, and the partition's clock
# gates take it into their enables, whose clock pins lie ahead of their registers: the top keeps 4.0 ns of the
# north edge's 8.25 ns for it and the partition 4.25 ns (doc/constraints.rst, Port budgets in func)
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# STRAP
# port_id is tied at the top; it keeps the north-edge budget so that no input goes untimed
set_input_delay {*}$outside -max 5.0 [get_ports {port_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {port_id[*]}]

# SCAN, UNREGISTERED
# Free in this mode, so that the flow also times and repairs the shift paths at this period
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 5.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

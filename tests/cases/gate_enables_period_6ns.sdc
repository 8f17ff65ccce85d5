# The core clock at 6.0 ns in place of 8.51 ns: read after the func SDC, every setup slack at a clock gate
# loses 2.51 ns, so the gate-enable report must fail
create_clock -name clk -period 6.0 [get_ports clk]

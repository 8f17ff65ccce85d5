// Runs the top bench with a scan shift in mid-traffic, as the integration notes leave the aligner: test_mode high,
// 2 cycles later scan_en high for +scan_cycles cycles, scan_en low, 5 cycles later test_mode low and 3 cycles later
// rst_n low for 20 cycles. The run goes on after the reset; every assertion of the design is on.
module scan_assert_tb;

  fta_top_tb bench ();

  real start_ns;
  int  cycles;

  initial begin
    if (!$value$plusargs("scan_start_ns=%f", start_ns)) start_ns = 60000.0;
    if (!$value$plusargs("scan_cycles=%d", cycles)) cycles = 700;
    #(start_ns);
    @(negedge bench.clk);
    $display("test_mode raised at %0.3f ns", $realtime);
    force bench.test_mode = 1'b1;
    repeat (2) @(negedge bench.clk);
    $display("scan shift from %0.3f ns for %0d cycles", $realtime, cycles);
    force bench.dut.scan_en = 1'b1;
    repeat (cycles) @(negedge bench.clk);
    force bench.dut.scan_en = 1'b0;
    repeat (5) @(negedge bench.clk);
    // the bench's reset and test_mode are variables, which keep a forced value once released
    force bench.test_mode = 1'b0;
    release bench.test_mode;
    repeat (3) @(negedge bench.clk);
    $display("reset after shift asserted at %0.3f ns", $realtime);
    force bench.rst_n = 1'b0;
    repeat (20) @(negedge bench.clk);
    force bench.rst_n = 1'b1;
    release bench.rst_n;
    $display("reset after shift released at %0.3f ns", $realtime);
  end

endmodule

// Runs the partition bench with a scan shift in mid-traffic, as the integration notes leave the partition: scan_en
// high for +scan_cycles cycles, then 8 cycles later rst_n low for 20 cycles. No assertion may fire from the shift's
// start to the end of that reset. With +fault=NAME, one assertion's failing condition is forced after the reset,
// and that assertion must fire.
module scan_assert_tb;
  import fta_pkg::*;

  fta_port_tb bench ();

  string fault;
  int    start;
  int    cycles;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("scan_start=%d", start)) start = 3000;
    if (!$value$plusargs("scan_cycles=%d", cycles)) cycles = 700;

    wait (bench.rst_n == 1'b1);
    wait (bench.cycle >= start);
    @(negedge bench.clk);
    $display("scan shift from cycle %0d for %0d cycles, %0d records in the queue", bench.cycle, cycles,
             $countones(bench.dut.u_queue.valid));
    force bench.dut.scan_en = 1'b1;
    repeat (cycles) @(negedge bench.clk);
    force bench.dut.scan_en = 1'b0;
    repeat (8) @(negedge bench.clk);
    $display("reset after shift asserted in cycle %0d", bench.cycle);
    force bench.rst_n = 1'b0;
    repeat (20) @(negedge bench.clk);
    release bench.rst_n;
    @(negedge bench.clk);
    $display("reset after shift released in cycle %0d", bench.cycle);
    repeat (300) @(negedge bench.clk);

    case (fault)
      "one_head": begin
        $display("fault %s forced in cycle %0d", fault, bench.cycle);
        force bench.dut.u_queue.head[2] = '1;
        @(negedge bench.clk);
        release bench.dut.u_queue.head[2];
      end
      "pulse_once": begin
        $display("fault %s forced in cycle %0d", fault, bench.cycle);
        force bench.dut.ev_released = 2'b01;
        repeat (2) @(negedge bench.clk);
        release bench.dut.ev_released;
      end
      "egress_idle": begin
        do @(negedge bench.clk);
        while (bench.dut.u_release.iq_valid);
        $display("fault %s forced in cycle %0d", fault, bench.cycle);
        force bench.dut.u_release.iq_i = 16'd1;
        @(negedge bench.clk);
        release bench.dut.u_release.iq_i;
      end
      default: begin
      end
    endcase
  end

endmodule

// Runs the partition bench and forces one clock-gating assertion's failing condition for one or two cycles.
module assert_live_tb;
  import fta_pkg::*;

  fta_port_tb bench ();

  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";

    // every fault comes after the first reset has been released
    wait (bench.rst_n == 1'b1);
    $display("reset released at %0.3f ns", $realtime);

    case (fault)
      // bank 1 raises A_MEN in the cycle after one without a granted access
      "men_granted": begin
        wait (bench.dut.sweep_done == 1'b1);
        do @(negedge bench.clk);
        while (bench.dut.g_bank[1].u_bank.rel_en | bench.dut.g_bank[1].u_bank.sweep_write
               | bench.dut.g_bank[1].u_bank.queue_write);
        @(negedge bench.clk);
        $display("fault %s forced at %0.3f ns", fault, $realtime);
        force bench.dut.g_bank[1].u_bank.sram_men = 1'b1;
        @(negedge bench.clk);
        release bench.dut.g_bank[1].u_bank.sram_men;
      end

      // bank 2's sweep writes one word 0 with data other than the empty tag
      "sweep_complete": begin
        repeat (20) @(negedge bench.clk);
        $display("fault %s forced at %0.3f ns", fault, $realtime);
        force bench.dut.g_bank[2].u_bank.sram_wdata = '0;
        @(negedge bench.clk);
        release bench.dut.g_bank[2].u_bank.sram_wdata;
      end

      // carrier 0's release pulse stays high for a second cycle
      "pulse_once": begin
        repeat (400) @(negedge bench.clk);
        $display("fault %s forced at %0.3f ns", fault, $realtime);
        force bench.dut.ev_released = 2'b01;
        repeat (2) @(negedge bench.clk);
        release bench.dut.ev_released;
      end

      // ev_frame_drop rises with no drop in the cycle before
      "frame_drop_follows": begin
        do @(negedge bench.clk);
        while (bench.dut.parse_frame_drop);
        @(negedge bench.clk);
        $display("fault %s forced at %0.3f ns", fault, $realtime);
        force bench.dut.ev_frame_drop = 1'b1;
        @(negedge bench.clk);
        release bench.dut.ev_frame_drop;
      end

      // iq_valid stays high in the cycle after a release's last element
      "valid_falls": begin
        do @(negedge bench.clk);
        while (!(bench.dut.u_release.iq_valid
                 & (bench.dut.u_release.shown == 12'(RE_PER_SYMBOL / LANES))));
        $display("fault %s forced at %0.3f ns", fault, $realtime);
        force bench.dut.u_release.iq_valid = 1'b1;
        @(negedge bench.clk);
        release bench.dut.u_release.iq_valid;
      end

      // an egress element is not 0 while iq_valid is 0
      "egress_idle": begin
        repeat (400) @(negedge bench.clk);
        do @(negedge bench.clk);
        while (bench.dut.u_release.iq_valid);
        $display("fault %s forced at %0.3f ns", fault, $realtime);
        force bench.dut.u_release.iq_i = 16'd1;
        @(negedge bench.clk);
        release bench.dut.u_release.iq_i;
      end

      default: $display("fault %s: nothing forced", fault);
    endcase
  end

endmodule

// Runs the top bench and forces one assertion's failing condition after reset, for one or two cycles.
module assert_live_tb;

  fta_top_tb bench ();

  string fault;

  task automatic release_all();
    release bench.dut.u_port1.u_queue.head[2];
    release bench.dut.u_port2.u_align.decode_valid;
    release bench.dut.u_port2.u_align.sec_valid;
    release bench.dut.u_port2.u_align.prb_end;
    release bench.dut.u_tgrid.g_carrier[0].u_carrier.strobe;
    release bench.dut.u_tgrid.state;
    release bench.dut.u_tgrid.wait_samples;
    release bench.dut.u_tgrid.apply_load;
    release bench.dut.u_tgrid.tick;
    release bench.dut.u_cfg_agent.u_serve.ev_served;
    release bench.dut.g_edge[1].u_edge.ev_released;
    release bench.dut.rma_tvalid;
    release bench.dut.u_cfg_agent.u_tx.cfg_tx_tvalid;
    release bench.dut.u_cfg_agent.u_tx.cfg_tx_tready;
    release bench.dut.u_cfg_agent.u_tx.cfg_tx_tdata;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    #1000;
    @(negedge bench.clk);
    $display("fault %s forced at %0.3f ns", fault, $realtime);
    case (fault)
      // PARTITION
      "one_head": force bench.dut.u_port1.u_queue.head[2] = '1;
      "decode_apart": begin
        force bench.dut.u_port2.u_align.decode_valid = 1'b1;
        force bench.dut.u_port2.u_align.sec_valid = 1'b1;
        force bench.dut.u_port2.u_align.prb_end = 1'b1;
      end
      // TOP: a pulse held for two cycles, an event with no partition event, an RMA valid with none at
      // port 0, and a waiting response beat that changes
      "strobe_single": force bench.dut.u_tgrid.g_carrier[0].u_carrier.strobe = 1'b1;
      // a conversion whose load delay has run out, and a load taking effect with a sample step
      "convert_in_delay": begin
        force bench.dut.u_tgrid.state = bench.dut.u_tgrid.CONVERT;
        force bench.dut.u_tgrid.wait_samples = '0;
      end
      "apply_alone": begin
        force bench.dut.u_tgrid.apply_load = 1'b1;
        force bench.dut.u_tgrid.tick = 1'b1;
      end
      "served_single": force bench.dut.u_cfg_agent.u_serve.ev_served = 1'b1;
      "events_follow": force bench.dut.g_edge[1].u_edge.ev_released = 2'b01;
      "rma_valid_follows": force bench.dut.rma_tvalid = 1'b1;
      "tx_hold": begin
        force bench.dut.u_cfg_agent.u_tx.cfg_tx_tvalid = 1'b1;
        force bench.dut.u_cfg_agent.u_tx.cfg_tx_tready = 1'b0;
        force bench.dut.u_cfg_agent.u_tx.cfg_tx_tdata = 64'h1;
      end
      default: $display("fault %s: nothing forced", fault);
    endcase
    @(negedge bench.clk);
    case (fault)
      "tx_hold": force bench.dut.u_cfg_agent.u_tx.cfg_tx_tdata = 64'h2;
      "strobe_single", "served_single": begin
      end
      default: release_all();
    endcase
    @(negedge bench.clk);
    release_all();
  end

endmodule

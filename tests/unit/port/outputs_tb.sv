// Runs the partition bench and prints every output of the partition and each bank's SRAM control pins, each cycle.
module outputs_tb;

  fta_port_tb bench ();

  int cycle = 0;

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    $display("OUT %0d rst_n %b rx_tready %b iq %b %b %b %h %h reg %b %h ev %h %h %h %h %h %h %h %h %b %b %b rma %b %h %h %b",
             cycle, bench.rst_n, bench.rx_tready, bench.iq_valid, bench.iq_cc, bench.iq_first, bench.iq_i, bench.iq_q,
             bench.reg_ack, bench.reg_rdata, bench.ev_accepted, bench.ev_lost, bench.ev_duplicate, bench.ev_early,
             bench.ev_late, bench.ev_overflow, bench.ev_late_record, bench.ev_released, bench.ev_frame_drop,
             bench.ev_section_drop, bench.ev_rma_drop, bench.rma_tvalid, bench.rma_tdata, bench.rma_tkeep,
             bench.rma_tlast);
    $display("SRAM %0d men %b%b%b%b wen %b%b%b%b ren %b%b%b%b", cycle,
             bench.dut.g_bank[0].u_bank.sram_men, bench.dut.g_bank[1].u_bank.sram_men,
             bench.dut.g_bank[2].u_bank.sram_men, bench.dut.g_bank[3].u_bank.sram_men,
             bench.dut.g_bank[0].u_bank.sram_wen, bench.dut.g_bank[1].u_bank.sram_wen,
             bench.dut.g_bank[2].u_bank.sram_wen, bench.dut.g_bank[3].u_bank.sram_wen,
             bench.dut.g_bank[0].u_bank.sram_ren, bench.dut.g_bank[1].u_bank.sram_ren,
             bench.dut.g_bank[2].u_bank.sram_ren, bench.dut.g_bank[3].u_bank.sram_ren);
  end

endmodule

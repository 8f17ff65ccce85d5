// Four-state bench: from reset on an unwritten SRAM, no control or egress output of the store and release is X.
`timescale 1ns/1ps
module release_xcheck_tb;
  import fta_pkg::*;

  localparam int ELEMENT_CYCLES = RE_PER_SYMBOL / LANES;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [1:0]            strobe_q = '0;
  logic [2*TAG_BITS-1:0] tg_next_tag_q = '0;
  logic [BANKS-1:0]      bank_sweep_done;
  logic [BANKS-1:0]      rel_en;
  logic [BANKS-1:0]      rel_we;
  logic [9*BANKS-1:0]    rel_addr;
  logic [64*BANKS-1:0]   rel_wdata;
  logic [64*BANKS-1:0]   rd_data;
  logic [BANKS-1:0]      q_grant;
  logic                  iq_valid;
  logic                  iq_cc;
  logic                  iq_first;
  logic [16*LANES-1:0]   iq_i;
  logic [16*LANES-1:0]   iq_q;
  logic [1:0]            ev_released;

  always #4.255 clk = ~clk;

  symbol_release dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .strobe_q      (strobe_q),
    .tg_next_tag_q (tg_next_tag_q),
    .gain0         (16'h7fff),
    .gain1         (16'h8000),
    .sweep_done    (&bank_sweep_done),
    .torn_valid    ('0),
    .torn_row      ('0),
    .rel_en        (rel_en),
    .rel_we        (rel_we),
    .rel_addr      (rel_addr),
    .rel_wdata     (rel_wdata),
    .rd_data       (rd_data),
    .iq_valid      (iq_valid),
    .iq_cc         (iq_cc),
    .iq_first      (iq_first),
    .iq_i          (iq_i),
    .iq_q          (iq_q),
    .ev_released   (ev_released)
  );

  // The queue ports stay idle, so words 1 to 3 of every record keep the model's X
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .rel_en     (rel_en[b]),
      .rel_we     (rel_we[b]),
      .rel_addr   (rel_addr[9*b +: 9]),
      .rel_wdata  (rel_wdata[64*b +: 64]),
      .rd_data    (rd_data[64*b +: 64]),
      .q_req      (1'b0),
      .q_addr     (9'd0),
      .q_wdata    (64'd0),
      .q_grant    (q_grant[b]),
      .sweep_done (bank_sweep_done[b])
    );
  end

  int errors = 0;
  int valid_cycles = 0;
  int checked_cycles = 0;

  // From the first edge in reset on, sampled at each falling edge
  always @(negedge clk) begin
    if (checked_cycles > 0 || !rst_n) begin
      checked_cycles++;
      if ($isunknown({iq_valid, iq_cc, iq_first, iq_i, iq_q, ev_released, rel_en, rel_we, q_grant, bank_sweep_done})) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR at %0t: unknown output: valid %b cc %b first %b i %h q %h ev %b rel_en %b grant %b sweep %b",
                   $time, iq_valid, iq_cc, iq_first, iq_i, iq_q, ev_released, rel_en, q_grant, bank_sweep_done);
        end
      end
      if (iq_valid === 1'b1) begin
        valid_cycles++;
        if (iq_i !== '0 || iq_q !== '0) begin
          errors++;
          $display("ERROR at %0t: an empty ring gave i %h q %h", $time, iq_i, iq_q);
        end
      end
    end
  end

  task automatic strobe(input logic [1:0] which, input logic [15:0] tag);
    @(posedge clk);
    #1;
    strobe_q = which;
    tg_next_tag_q = {tag, tag};
    @(posedge clk);
    #1;
    strobe_q = 2'b00;
    repeat (ELEMENT_CYCLES + 20) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait (&bank_sweep_done === 1'b1);
    strobe(2'b01, {8'd4, 4'd2, 4'd6});
    strobe(2'b10, {8'd4, 4'd2, 4'd7});
    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE valid_cycles %0d", valid_cycles);
    if (errors == 0 && valid_cycles == 2 * ELEMENT_CYCLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d valid cycles, expected %0d", errors, valid_cycles, 2 * ELEMENT_CYCLES);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

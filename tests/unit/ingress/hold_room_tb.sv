// Bench of rx_parse's hold_room assertion: silent before the unit's first reset, firing on an overrun after it.
`timescale 1ns/1ps
module hold_room_tb;
  import fta_pkg::*;

  // +mode=before: the hold forced full with a beat every cycle while rst_n reads 1 before any reset, as from a
  //               random start; then a reset and clean beats. Passes only if the assertion stays silent.
  // +mode=after:  a reset, then beats with the frame's type never known, so the hold is never emptied; the
  //               fourth beat overruns it and the assertion must stop the run.
  // +mode=clean:  the same beats with no fault; passes only if the assertion stays silent.
  string mode;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;

  always #4.255 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE SIGNALS
  logic [63:0] rx_tdata = '0;
  logic [7:0]  rx_tkeep = 8'hff;
  logic        rx_tvalid = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tready;
  logic        hdr_valid;
  logic        hdr_carrier;
  logic [7:0]  hdr_seq;
  logic [15:0] hdr_tag;
  logic        sec_valid;
  logic        sec_first;
  logic [2:0]  sec_lane;
  logic        sec_last;
  logic [3:0]  sec_stop;
  logic        sec_cut;
  logic        sec_abort;
  logic [63:0] sec_data;
  logic        sec_carrier;
  logic [15:0] sec_tag;
  logic        pkt_accept;
  logic [63:0] rma_tdata;
  logic [7:0]  rma_tkeep;
  logic        rma_tvalid;
  logic        rma_tlast;
  logic        ev_frame_drop;
  logic        ev_rma_drop;

  rx_parse dut (
    .clk, .rst_n, .scan_en(1'b0), .port_id(2'd0),
    .rx_tdata, .rx_tkeep, .rx_tvalid, .rx_tlast, .rx_tready,
    .sweep_done(1'b1), .carrier_en(2'b11), .eaxc0(16'h0a10), .eaxc1(16'h0a11),
    .hdr_valid, .hdr_carrier, .hdr_seq, .hdr_tag, .verdict_valid(1'b0), .verdict_accept(1'b0),
    .sec_valid, .sec_first, .sec_lane, .sec_last, .sec_stop, .sec_cut, .sec_abort, .sec_data,
    .sec_carrier, .sec_tag, .pkt_accept,
    .rma_tdata, .rma_tkeep, .rma_tvalid, .rma_tlast,
    .ev_frame_drop, .ev_rma_drop
  );

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic reset();
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    $display("reset released in cycle %0d", cycle);
  endtask

  // A frame of eight beats, offered one per cycle; ready rises in the cycle after reset
  task automatic send_frame();
    rx_tvalid = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      rx_tdata = {$urandom, $urandom};
      rx_tlast = (beat == 7);
      cycles(1);
    end
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "clean";
    #1;
    if (mode == "before") begin
      force dut.beat_valid = 1'b1;
      force dut.hold_full = '1;
      force dut.hold_known = '0;
      cycles(8);
      $display("8 cycles of forced overrun before any reset, in cycles 0 to %0d", cycle - 1);
      release dut.beat_valid;
      release dut.hold_full;
      release dut.hold_known;
      reset();
      cycles(2);
      send_frame();
      cycles(8);
    end else if (mode == "after") begin
      reset();
      cycles(2);
      force dut.hold_known = '0;
      $display("type of the frame held unknown from cycle %0d: the fourth beat overruns the hold", cycle);
      send_frame();
      cycles(8);
    end else begin
      reset();
      cycles(2);
      send_frame();
      cycles(8);
    end
    $display("BENCH PASS: mode %s reached cycle %0d with no assertion", mode, cycle);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

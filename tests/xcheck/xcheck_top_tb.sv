// Four-state run of the top's netlist with its partitions from an all-unknown start: every control output is 0 or 1 once reset ends.
`timescale 1ns/10ps

module xcheck_top_tb;
  import fta_pkg::*;

  localparam int LANE_BITS = 16 * LANES;

  // DUT PORTS
  logic                   clk = 1'b0;
  logic                   samp_clk = 1'b0;
  logic                   rst_n = 1'b0;         // in reset from time zero, flops and SRAMs unknown
  logic [63:0]            rx_tdata [4];
  logic [7:0]             rx_tkeep [4];
  logic [3:0]             rx_tvalid = '0;
  logic [3:0]             rx_tlast = '0;
  logic [3:0]             rx_tready;
  logic [3:0]             iq_valid;
  logic [3:0]             iq_cc;
  logic [3:0]             iq_first;
  logic [LANE_BITS-1:0]   iq_i [4];
  logic [LANE_BITS-1:0]   iq_q [4];
  logic [63:0]            cfg_tx_tdata;
  logic [7:0]             cfg_tx_tkeep;
  logic                   cfg_tx_tvalid;
  logic                   cfg_tx_tlast;
  logic                   cfg_tx_tready = 1'b1;
  logic                   epoch_load = 1'b0;
  logic [26:0]            epoch_sample = '0;
  logic [TOP_CHAINS-1:0]  scan_out;

  // CLOCKS
  // The sample clock is asynchronous to the core clock
  always #4.255 clk = ~clk;
  initial begin
    #3.1;
    forever #16.275 samp_clk = ~samp_clk;
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
    end
  end

  fta_top dut (
    .clk           (clk),
    .samp_clk      (samp_clk),
    .rst_n         (rst_n),
    .rx0_tdata     (rx_tdata[0]),
    .rx0_tkeep     (rx_tkeep[0]),
    .rx0_tvalid    (rx_tvalid[0]),
    .rx0_tlast     (rx_tlast[0]),
    .rx0_tready    (rx_tready[0]),
    .rx1_tdata     (rx_tdata[1]),
    .rx1_tkeep     (rx_tkeep[1]),
    .rx1_tvalid    (rx_tvalid[1]),
    .rx1_tlast     (rx_tlast[1]),
    .rx1_tready    (rx_tready[1]),
    .rx2_tdata     (rx_tdata[2]),
    .rx2_tkeep     (rx_tkeep[2]),
    .rx2_tvalid    (rx_tvalid[2]),
    .rx2_tlast     (rx_tlast[2]),
    .rx2_tready    (rx_tready[2]),
    .rx3_tdata     (rx_tdata[3]),
    .rx3_tkeep     (rx_tkeep[3]),
    .rx3_tvalid    (rx_tvalid[3]),
    .rx3_tlast     (rx_tlast[3]),
    .rx3_tready    (rx_tready[3]),
    .iq0_valid     (iq_valid[0]),
    .iq0_cc        (iq_cc[0]),
    .iq0_first     (iq_first[0]),
    .iq0_i         (iq_i[0]),
    .iq0_q         (iq_q[0]),
    .iq1_valid     (iq_valid[1]),
    .iq1_cc        (iq_cc[1]),
    .iq1_first     (iq_first[1]),
    .iq1_i         (iq_i[1]),
    .iq1_q         (iq_q[1]),
    .iq2_valid     (iq_valid[2]),
    .iq2_cc        (iq_cc[2]),
    .iq2_first     (iq_first[2]),
    .iq2_i         (iq_i[2]),
    .iq2_q         (iq_q[2]),
    .iq3_valid     (iq_valid[3]),
    .iq3_cc        (iq_cc[3]),
    .iq3_first     (iq_first[3]),
    .iq3_i         (iq_i[3]),
    .iq3_q         (iq_q[3]),
    .cfg_tx_tdata  (cfg_tx_tdata),
    .cfg_tx_tkeep  (cfg_tx_tkeep),
    .cfg_tx_tvalid (cfg_tx_tvalid),
    .cfg_tx_tlast  (cfg_tx_tlast),
    .cfg_tx_tready (cfg_tx_tready),
    .epoch_load    (epoch_load),
    .epoch_sample  (epoch_sample),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // WATCHED OUTPUTS
  // scan_out is left out: before stitching it is tied low, and after it carries the last flop of a chain
  logic [31:0] cycle = '0;
  logic        after_reset = 1'b0;
  logic        report = 1'b0;
  logic [29:0] failed;

  for (genvar p = 0; p < 4; p++) begin : g_port
    x_watch #(.NAME({"rx", 8'(48 + p), "_tready"}))  w_ready (clk, rx_tready[p], after_reset, cycle, report, failed[6*p]);
    x_watch #(.NAME({"iq", 8'(48 + p), "_valid"}))   w_valid (clk, iq_valid[p], after_reset, cycle, report, failed[6*p+1]);
    x_watch #(.NAME({"iq", 8'(48 + p), "_cc"}))      w_cc (clk, iq_cc[p], after_reset, cycle, report, failed[6*p+2]);
    x_watch #(.NAME({"iq", 8'(48 + p), "_first"}))   w_first (clk, iq_first[p], after_reset, cycle, report, failed[6*p+3]);
    x_watch #(.NAME({"iq", 8'(48 + p), "_i"}), .WIDTH(LANE_BITS), .JUDGED(1'b0))
      w_i (clk, iq_i[p], after_reset, cycle, report, failed[6*p+4]);
    x_watch #(.NAME({"iq", 8'(48 + p), "_q"}), .WIDTH(LANE_BITS), .JUDGED(1'b0))
      w_q (clk, iq_q[p], after_reset, cycle, report, failed[6*p+5]);
  end
  x_watch #(.NAME("cfg_tx_tvalid"))                        w_tvalid (clk, cfg_tx_tvalid, after_reset, cycle, report, failed[24]);
  x_watch #(.NAME("cfg_tx_tlast"))                         w_tlast (clk, cfg_tx_tlast, after_reset, cycle, report, failed[25]);
  x_watch #(.NAME("cfg_tx_tdata"), .WIDTH(64), .JUDGED(1'b0)) w_tdata (clk, cfg_tx_tdata, after_reset, cycle, report, failed[26]);
  x_watch #(.NAME("cfg_tx_tkeep"), .WIDTH(8), .JUDGED(1'b0))  w_tkeep (clk, cfg_tx_tkeep, after_reset, cycle, report, failed[27]);
  assign failed[29:28] = '0;

  // TRAFFIC
  // With +traffic: an epoch load that starts every port's releases, RMA requests on port 0 (reads of the top's
  // registers, partition 0's registers and the counters, one write), an IQ frame on ports 1 to 3, which the
  // parser drops since no carrier is enabled, and cfg_tx_tready low one cycle in four. Only the unknown check
  // is made here.
  localparam int FRAMES = 4;
  localparam int MAX_BYTES = 40;
  logic [7:0] frame_byte [4][FRAMES][MAX_BYTES];
  int         frame_size [4][FRAMES];
  int         frame_count [4];
  int         frame_cycle [4][FRAMES];

  task automatic ethernet_header(int port, int index);
    for (int k = 0; k < MAX_BYTES; k++) frame_byte[port][index][k] = 8'h00;
    frame_byte[port][index][0] = 8'h02;                      // destination
    frame_byte[port][index][5] = 8'h01;
    frame_byte[port][index][6] = 8'h02;                      // source
    frame_byte[port][index][11] = 8'h02;
    frame_byte[port][index][12] = 8'hAE;                     // EtherType
    frame_byte[port][index][13] = 8'hFE;
    frame_byte[port][index][14] = 8'h10;                     // revision 1, C 0
  endtask

  // RMA request: 30 bytes, and 4 more of data for a write
  task automatic make_request(int index, logic [3:0] read_write, logic [47:0] address, logic [15:0] length);
    int write;
    write = read_write == 4'd1;
    ethernet_header(0, index);
    frame_byte[0][index][15] = 8'h04;                        // Remote Memory Access
    frame_byte[0][index][17] = write ? 8'd16 : 8'd12;        // payload size
    frame_byte[0][index][18] = 8'(8'h40 + index);            // RMA ID
    frame_byte[0][index][19] = {read_write, 4'd0};          // read or write, request
    frame_byte[0][index][21] = 8'h01;                        // element ID
    for (int k = 0; k < 6; k++) frame_byte[0][index][22 + k] = address[8*(5-k) +: 8];
    frame_byte[0][index][28] = length[15:8];
    frame_byte[0][index][29] = length[7:0];
    if (write) begin
      frame_byte[0][index][30] = 8'hA5;
      frame_byte[0][index][33] = 8'h5A;
    end
    frame_size[0][index] = write ? 34 : 30;
  endtask

  // IQ frame of one section of one PRB, 40 bytes
  task automatic make_iq_frame(int port);
    ethernet_header(port, 0);
    frame_byte[port][0][15] = 8'h00;                         // IQ data
    frame_byte[port][0][17] = 8'd22;                         // payload size
    frame_byte[port][0][18] = 8'h77;                         // eAxC ID of no carrier
    frame_byte[port][0][19] = 8'h77;
    frame_byte[port][0][22] = 8'h90;                         // uplink off, payload version 1
    for (int k = 26; k < MAX_BYTES; k++) frame_byte[port][0][k] = 8'(k * 13 + port);
    frame_size[port][0] = MAX_BYTES;
  endtask

  int beat_index [4];
  int frame_index [4];

  task automatic drive_traffic(int at, logic [3:0] accepted);
    int first;
    int left;
    for (int p = 0; p < 4; p++) begin
      if (accepted[p]) begin
        beat_index[p]++;
        if (8 * beat_index[p] >= frame_size[p][frame_index[p]]) begin
          beat_index[p] = 0;
          frame_index[p]++;
        end
      end
      if (frame_index[p] < frame_count[p] && at >= frame_cycle[p][frame_index[p]]) begin
        first = 8 * beat_index[p];
        left = frame_size[p][frame_index[p]] - first;
        rx_tvalid[p] = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          rx_tdata[p][8*lane +: 8] = lane < left ? frame_byte[p][frame_index[p]][first + lane] : 8'h00;
        end
        rx_tkeep[p] = left >= 8 ? 8'hFF : 8'((1 << left) - 1);
        rx_tlast[p] = left <= 8;
      end else begin
        rx_tvalid[p] = 1'b0;
        rx_tdata[p] = '0;
        rx_tkeep[p] = '0;
        rx_tlast[p] = 1'b0;
      end
    end
    cfg_tx_tready = (at % 4) != 3;
  endtask

  // the epoch load: one samp_clk cycle, so that carrier 0's next boundary is 250 samples ahead
  localparam int LOAD_CYCLE = 60;
  localparam logic [26:0] LOAD_SAMPLE = 27'(SAMPLES_LONG_SYMBOL - STROBE_LEAD - 250);
  logic traffic = 1'b0;
  logic epoch_load_done = 1'b0;

  always @(negedge samp_clk) begin
    epoch_load <= traffic && cycle >= LOAD_CYCLE && !epoch_load_done;
    epoch_sample <= LOAD_SAMPLE;
  end
  always @(posedge samp_clk) begin
    if (epoch_load) epoch_load_done <= 1'b1;
  end

  // ACTIVITY
  int beats_taken = 0;
  int elements_out = 0;
  int response_beats = 0;
  int carrier_one = 0;

  always @(negedge clk) begin
    if (after_reset) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_tvalid[p] && rx_tready[p] === 1'b1) beats_taken++;
        if (iq_valid[p] === 1'b1) elements_out++;
        if (iq_valid[p] === 1'b1 && iq_cc[p] === 1'b1) carrier_one++;
      end
      if (cfg_tx_tvalid === 1'b1 && cfg_tx_tready) response_beats++;
    end
  end

  // RUN
  initial begin
    int         reset_cycles;
    int         run_cycles;
    int         limit;
    logic [3:0] accepted;
    int         failures;

    traffic = $test$plusargs("traffic");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    // traffic runs through both carriers' first releases: carrier 1's strobe comes 1,096 samples after carrier 0's
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = traffic ? 5800 : 600;
    limit = reset_cycles + run_cycles;
    for (int p = 0; p < 4; p++) begin
      beat_index[p] = 0;
      frame_index[p] = 0;
      frame_count[p] = p == 0 ? FRAMES : 1;
    end
    make_request(0, 4'd0, 48'h0000, 16'd16);
    make_request(1, 4'd1, 48'h0008, 16'd4);
    make_request(2, 4'd0, 48'h1000, 16'd16);
    make_request(3, 4'd0, 48'h2000, 16'd16);
    for (int k = 0; k < FRAMES; k++) frame_cycle[0][k] = 300 + 150 * k;
    for (int p = 1; p < 4; p++) begin
      make_iq_frame(p);
      frame_cycle[p][0] = 200 + 10 * p;
    end
    if (traffic) $display("RUN traffic: cycles 0 to %0d, reset released at %0d", limit, reset_cycles);
    else $display("RUN idle: cycles 0 to %0d, reset released at %0d", limit, reset_cycles);

    accepted = '0;
    for (int at = 0; at < limit; at++) begin
      rst_n = at >= reset_cycles;
      if (traffic) drive_traffic(at, accepted);
      cycle <= at;
      after_reset <= at >= reset_cycles;
      @(negedge clk);
      for (int p = 0; p < 4; p++) accepted[p] = rx_tvalid[p] && rx_tready[p] === 1'b1;
      @(posedge clk);
      #1;
    end

    report = 1'b1;
    #1;
    failures = 0;
    for (int k = 0; k < 30; k++) begin
      if (failed[k]) failures++;
    end
    $display("FIGURE xcheck_cycles_after_reset %0d", run_cycles);
    $display("FIGURE beats_taken %0d", beats_taken);
    $display("FIGURE iq_valid_cycles %0d", elements_out);
    $display("FIGURE iq_carrier1_cycles %0d", carrier_one);
    $display("FIGURE cfg_tx_beats %0d", response_beats);
    if (traffic && (beats_taken == 0 || elements_out == 0 || response_beats == 0 || carrier_one == 0))
      $display("BENCH FAIL: the traffic run moved no beats, responses, or elements of both carriers");
    else if (failures != 0)
      $display("BENCH FAIL: %0d control outputs unknown after reset", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

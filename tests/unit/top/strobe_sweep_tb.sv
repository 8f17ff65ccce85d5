`timescale 1ns/1ps
// A packet for the symbol after N, swept from 10 cycles before N's strobe to 12 after it, on the grid's own bus.
module strobe_sweep_tb;
  import fta_pkg::*;
  import tgrid_pkg::*;

  localparam int FIRST_K = -10;
  localparam int LAST_K = 12;
  localparam int SWEEPS = LAST_K - FIRST_K + 1;
  // The partition sees the grid this many cycles after tgrid drives it, so that a packet can be placed before the
  // strobe that the bench has already seen; the bus keeps its own timing, only later
  localparam int BUS_DELAY = 16;

  // CLOCKS, ASYNCHRONOUS
  logic clk = 1'b0;
  logic samp_clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = ~clk;
  initial begin
    #5.3;
    forever #16.275 samp_clk = ~samp_clk;
  end

  // TIME GRID
  logic                     epoch_load = 1'b0;
  logic [TIME_BITS-1:0]     epoch_sample = '0;
  logic                     grid_valid;
  logic [1:0]               grid_strobe;
  logic [2*TAG_BITS-1:0]    grid_next_tag;
  logic [2*REMAIN_BITS-1:0] grid_remain;
  logic [TIME_BITS-1:0]     grid_time;

  tgrid u_grid (
    .clk          (clk),
    .samp_clk     (samp_clk),
    .rst_clk_n    (rst_n),
    .rst_samp_n   (rst_n),
    .scan_en      (1'b0),
    .epoch_load   (epoch_load),
    .epoch_sample (epoch_sample),
    .tg_valid     (grid_valid),
    .tg_strobe    (grid_strobe),
    .tg_next_tag  (grid_next_tag),
    .tg_remain    (grid_remain),
    .grid_time    (grid_time)
  );

  // BUS DELAY
  logic [2+2*TAG_BITS+2*REMAIN_BITS:0] bus_delay [BUS_DELAY];

  always_ff @(posedge clk) begin
    bus_delay[0] <= {grid_valid, grid_strobe, grid_next_tag, grid_remain};
    for (int k = 1; k < BUS_DELAY; k++) begin
      bus_delay[k] <= bus_delay[k-1];
    end
  end

  // PARTITION
  logic                     tg_valid;
  logic [1:0]               tg_strobe;
  logic [2*TAG_BITS-1:0]    tg_next_tag;
  logic [2*REMAIN_BITS-1:0] tg_remain;
  logic [1:0]               port_id = 2'd1;
  logic [63:0]              rx_tdata = '0;
  logic [7:0]               rx_tkeep = '0;
  logic                     rx_tvalid = 1'b0;
  logic                     rx_tlast = 1'b0;
  logic                     rx_tready;
  logic                     iq_valid;
  logic                     iq_cc;
  logic                     iq_first;
  logic [16*LANES-1:0]      iq_i;
  logic [16*LANES-1:0]      iq_q;
  logic                     reg_req = 1'b0;
  logic                     reg_we = 1'b0;
  logic [5:0]               reg_addr = '0;
  logic [31:0]              reg_wdata = '0;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic [1:0]               ev_accepted;
  logic [13:0]              ev_lost;
  logic [1:0]               ev_duplicate;
  logic [1:0]               ev_early;
  logic [1:0]               ev_late;
  logic [1:0]               ev_overflow;
  logic [1:0]               ev_late_record;
  logic [1:0]               ev_released;
  logic                     ev_frame_drop;
  logic                     ev_section_drop;
  logic                     ev_rma_drop;
  logic [63:0]              rma_tdata;
  logic [7:0]               rma_tkeep;
  logic                     rma_tvalid;
  logic                     rma_tlast;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [PORT_CHAINS-1:0]   scan_in = '0;
  logic [PORT_CHAINS-1:0]   scan_out;

  assign {tg_valid, tg_strobe, tg_next_tag, tg_remain} = bus_delay[BUS_DELAY-1];

  fta_port u_port (.*);

  // CYCLES AND CHECKS
  // In an always block on the rising edge, cycle is the number of the cycle that the edge ends, and every
  // signal holds its value of that cycle.
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic string at(input int k);
    if (k == 0) return "s";
    return k > 0 ? $sformatf("s + %0d", k) : $sformatf("s - %0d", -k);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 60) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // PACKETS, KEYED BY CARRIER AND TAG
  // A packet waits for its release, which starts at the carrier's next strobe and ends 1,281 cycles later; by
  // then the carrier's next packet has been sent
  typedef enum int { NONE, ACCEPTED, EARLY, OTHER } verdict_t;
  typedef logic [8:0] mantissas_t [24];

  int          packet_k[int];
  int          packet_prb[int];
  mantissas_t  packet_m[int];
  logic [3:0]  packet_e[int];
  verdict_t    packet_verdict[int];
  int          latest[2] = '{-1, -1};
  logic [7:0]  sequence_number[2] = '{8'd0, 8'd0};
  int          accepted_by_k[int];
  int          early_by_k[int];
  int          packets = 0;

  function automatic int key(input int carrier, input logic [15:0] tag);
    return carrier * 65536 + int'(tag);
  endfunction

  // RX FRAME, DRIVEN ON THE FALLING EDGE
  byte frame[$];
  bit  frame_ready = 1'b0;
  int  frame_start;

  task automatic build_frame(input int carrier, input logic [15:0] tag, input int prb, input logic [3:0] e,
                             input mantissas_t m);
    logic [215:0] bits;
    frame.delete();
    for (int k = 0; k < 6; k++) frame.push_back(8'h02);
    for (int k = 0; k < 6; k++) frame.push_back(8'h04 + 8'(k));
    frame.push_back(8'hae);
    frame.push_back(8'hfe);
    // common header: revision 1, IQ data, payload size 8 + 6 + 28
    frame.push_back(8'h10);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'd42);
    // eAxC ID of the carrier (EAXC0 = 0 and EAXC1 = 1 after reset), sequence number, E bit
    frame.push_back(8'h00);
    frame.push_back(8'(carrier));
    frame.push_back(sequence_number[carrier]);
    frame.push_back(8'h80);
    // dataDirection 1, payloadVersion 1, frameId, subframeId and slot 0, symbolId
    frame.push_back(8'h90);
    frame.push_back(tag[15:8]);
    frame.push_back({tag[7:4], 4'd0});
    frame.push_back({4'd0, tag[3:0]});
    // one section of one PRB at startPrbu prb, 9-bit block floating point
    frame.push_back(8'h00);
    frame.push_back({4'h1, 2'b00, 2'(prb >> 8)});
    frame.push_back(8'(prb));
    frame.push_back(8'd1);
    frame.push_back(8'h91);
    frame.push_back(8'h00);
    frame.push_back({4'd0, e});
    for (int k = 0; k < 24; k++) bits[215 - 9 * k -: 9] = m[k];
    for (int k = 0; k < 27; k++) frame.push_back(bits[215 - 8 * k -: 8]);
    sequence_number[carrier] = sequence_number[carrier] + 8'd1;
  endtask

  // Beat 3 holds byte h+11 and is at the port in cycle frame_start + 3
  initial begin : driver
    forever begin
      @(negedge clk);
      if (frame_ready && cycle == frame_start) begin
        for (int position = 0; position < frame.size(); position += 8) begin
          rx_tvalid = 1'b1;
          rx_tdata = '0;
          rx_tkeep = '0;
          for (int lane = 0; lane < 8; lane++) begin
            if (position + lane < frame.size()) begin
              rx_tdata[8 * lane +: 8] = frame[position + lane];
              rx_tkeep[lane] = 1'b1;
            end
          end
          rx_tlast = (position + 8 >= frame.size());
          @(posedge clk);
          if (rx_tready !== 1'b1) begin
            fail("rx_tready low during a sweep packet");
          end
          @(negedge clk);
        end
        rx_tvalid = 1'b0;
        rx_tlast = 1'b0;
        frame_ready = 1'b0;
      end
    end
  end

  // VERDICTS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 2; c++) begin
        verdict_t seen;
        seen = NONE;
        if (ev_accepted[c]) seen = ACCEPTED;
        if (ev_early[c]) seen = EARLY;
        if (ev_late[c] || ev_duplicate[c] || ev_lost[7*c +: 7] != 0) seen = OTHER;
        if (seen != NONE) begin
          if (latest[c] < 0 || packet_verdict[latest[c]] != NONE) begin
            fail($sformatf("carrier %0d: verdict event with no packet waiting for one", c));
          end else begin
            int k;
            k = packet_k[latest[c]];
            packet_verdict[latest[c]] = seen;
            if (seen == ACCEPTED) accepted_by_k[k]++;
            if (seen == EARLY) early_by_k[k]++;
            if (seen == OTHER) fail($sformatf("carrier %0d: packet at %s counted late, duplicate or lost", c, at(k)));
            // the strobe's own cycle may give either verdict; every other cycle must accept
            if (seen == EARLY && k != 0) begin
              fail($sformatf("carrier %0d: packet for symbol %h with byte h+11 at %s counted early", c,
                             16'(latest[c]), at(k)));
            end
          end
        end
      end
      if (ev_frame_drop || ev_section_drop || ev_rma_drop || |ev_overflow || |ev_late_record) begin
        fail("frame, section, RMA, overflow or late-record event");
      end
    end
  end

  // RELEASES AT THE PARTITION
  bit          release_on = 1'b0;
  int          release_carrier;
  logic [15:0] release_tag;
  int          release_start;
  int          release_index;
  int          release_key = -1;
  int          releases = 0;
  int          releases_with_data = 0;

  function automatic logic signed [15:0] element(input logic [8:0] m, input logic [3:0] e);
    // unity gain: the mantissa shifted by the exponent
    return 16'($signed(m) * (32'sd1 <<< e));
  endfunction

  always @(posedge clk) begin
    if (rst_n && u_port.sweep_done === 1'b1) begin
      for (int c = 0; c < 2; c++) begin
        if (tg_strobe[c]) begin
          if (release_on) fail("strobe while a release runs");
          release_on = 1'b1;
          release_carrier = c;
          release_tag = tg_next_tag[16*c +: 16];
          release_start = cycle;
          release_index = 0;
          release_key = packet_k.exists(key(c, release_tag)) ? key(c, release_tag) : -1;
        end
      end
      if (iq_valid) begin
        if (!release_on) begin
          fail("iq_valid with no release");
        end else begin
          if (release_index == 0 && cycle != release_start + RELEASE_LATENCY) begin
            fail($sformatf("first element %0d cycles after the strobe", cycle - release_start));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            int       index;
            int       prb;
            int       pair;
            bit       data;
            logic signed [15:0] want_i;
            logic signed [15:0] want_q;
            index = release_index + lane;
            prb = index / RE_PER_PRB;
            pair = index % RE_PER_PRB;
            data = release_key >= 0 && packet_verdict[release_key] == ACCEPTED && prb == packet_prb[release_key];
            want_i = data ? element(packet_m[release_key][2 * pair], packet_e[release_key]) : 16'sd0;
            want_q = data ? element(packet_m[release_key][2 * pair + 1], packet_e[release_key]) : 16'sd0;
            if (iq_i[16 * lane +: 16] !== want_i || iq_q[16 * lane +: 16] !== want_q) begin
              fail($sformatf("carrier %0d symbol %h PRB %0d element %0d: I %0d Q %0d, expected %0d %0d",
                             release_carrier, release_tag, prb, pair, $signed(iq_i[16 * lane +: 16]),
                             $signed(iq_q[16 * lane +: 16]), want_i, want_q));
            end
          end
          release_index += LANES;
          if (release_index >= RE_PER_SYMBOL) begin
            release_on = 1'b0;
            releases++;
            if (release_key >= 0) begin
              if (packet_verdict[release_key] == ACCEPTED) begin
                releases_with_data++;
              end
              if (packet_verdict[release_key] == NONE) begin
                fail($sformatf("carrier %0d: packet at %s got no verdict", release_carrier,
                               at(packet_k[release_key])));
              end
              $display("carrier %0d symbol %h: byte h+11 at %s, %s, PRB %0d released %s", release_carrier,
                       release_tag, at(packet_k[release_key]), packet_verdict[release_key].name(),
                       packet_prb[release_key], packet_verdict[release_key] == ACCEPTED ? "with its data" : "as zeros");
              packet_k.delete(release_key);
            end
          end
        end
      end
    end
  end

  // SWEEP
  // Each strobe of carrier c for symbol N, seen at tgrid in cycle s0, reaches the partition in s = s0 + BUS_DELAY;
  // a one-PRB packet for the symbol after N follows with byte h+11 at the partition in s + k
  int next_k[2] = '{FIRST_K, FIRST_K};

  always @(posedge clk) begin
    if (rst_n && u_port.sweep_done === 1'b1 && u_port.u_regs.carrier_en == 2'b11) begin
      for (int c = 0; c < 2; c++) begin
        if (grid_strobe[c] && next_k[c] <= LAST_K) begin
          logic [15:0] tag;
          int          packet;
          mantissas_t  m;
          tag = next_tag(grid_next_tag[16*c +: 16]);
          packet = key(c, tag);
          if (frame_ready) begin
            fail($sformatf("carrier %0d: the previous sweep packet has not been sent", c));
          end else begin
            packet_k[packet] = next_k[c];
            packet_prb[packet] = (7 * (next_k[c] - FIRST_K) + 50 * c) % PRBS;
            packet_e[packet] = 4'((next_k[c] - FIRST_K) % 7);
            for (int k = 0; k < 24; k++) m[k] = 9'($urandom_range(1, 511));
            packet_m[packet] = m;
            packet_verdict[packet] = NONE;
            latest[c] = packet;
            build_frame(c, tag, packet_prb[packet], packet_e[packet], m);
            frame_start = cycle + BUS_DELAY + next_k[c] - 3;
            frame_ready = 1'b1;
            packets++;
            next_k[c]++;
          end
        end
      end
    end
  end

  // REGISTER WRITE
  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // MAIN
  // The first load puts carrier 0's strobe for frame 12, subframe 2, symbol 3 about 300 samples ahead
  int first_time = 307200 * 12 + 30720 * 2 + 2208 + 2 * 2192 - 300;

  initial begin
    $urandom(4242);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (u_port.sweep_done !== 1'b1) @(negedge clk);
    register_write(6'd1, 32'd3);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b1;
    epoch_sample = TIME_BITS'(first_time);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b0;
    while (next_k[0] <= LAST_K || next_k[1] <= LAST_K || packet_k.size() > 0) begin
      @(negedge clk);
      if (cycle > 400000) break;
    end
    repeat (100) @(negedge clk);
    for (int k = FIRST_K; k <= LAST_K; k++) begin
      $display("byte h+11 at %s: accepted %0d, early %0d of 2", at(k), accepted_by_k[k], early_by_k[k]);
    end
    $display("%0d packets, %0d releases, %0d released with the packet's data", packets, releases,
             releases_with_data);
    if (errors == 0 && packets == 2 * SWEEPS && releases_with_data >= 2 * SWEEPS - 2 && packet_k.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors %0d", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Bench of symbol_release with four banks on the kit's SRAM model: records in through the queue ports, symbols out.
`timescale 1ns/1ps
module release_tb;
  import fta_pkg::*;

  localparam int ELEMENT_CYCLES = RE_PER_SYMBOL / LANES;
  localparam logic [15:0] EMPTY_TAG = {12'd0, EMPTY_SYMBOL};

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [1:0]            strobe_q = '0;
  logic [2*TAG_BITS-1:0] tg_next_tag_q = '0;
  logic [15:0]           gain0 = GAIN_UNITY;
  logic [15:0]           gain1 = GAIN_UNITY;
  logic [BANKS-1:0]      bank_sweep_done;
  logic [BANKS-1:0]      torn_valid = '0;
  logic [BANKS-1:0][6:0] torn_row = '0;
  logic [BANKS-1:0]      rel_en;
  logic [BANKS-1:0]      rel_we;
  logic [9*BANKS-1:0]    rel_addr;
  logic [64*BANKS-1:0]   rel_wdata;
  logic [64*BANKS-1:0]   rd_data;
  logic [BANKS-1:0]      q_req = '0;
  logic [9*BANKS-1:0]    q_addr = '0;
  logic [64*BANKS-1:0]   q_wdata = '0;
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
    .gain0         (gain0),
    .gain1         (gain1),
    .sweep_done    (&bank_sweep_done),
    .torn_valid    (torn_valid),
    .torn_row      (torn_row),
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
      .q_req      (q_req[b]),
      .q_addr     (q_addr[9*b +: 9]),
      .q_wdata    (q_wdata[64*b +: 64]),
      .q_grant    (q_grant[b]),
      .sweep_done (bank_sweep_done[b])
    );
  end

  // REFERENCE
  function automatic logic [15:0] scaled(longint m, longint g, longint e);
    longint y;
    y = ((m * g) <<< e) + 64'sd8192;
    y = y >>> 14;
    if (y > 32767) begin
      y = 32767;
    end
    if (y < -32768) begin
      y = -32768;
    end
    return 16'(y);
  endfunction

  function automatic int bank_of(int slot);
    return (slot & 3) ^ ((slot >> 2) & 3) ^ ((slot >> 4) & 3) ^ ((slot >> 6) & 3);
  endfunction

  function automatic int address_of(int carrier, int slot, int word);
    return 212 * carrier + 4 * (slot / 4) + word;
  endfunction

  // RECORDS AS THE BENCH WROTE THEM
  logic [15:0] record_tag [2][SLOTS];
  logic [3:0]  record_exponent [2][SLOTS];
  int          record_mantissa [2][SLOTS][24];

  // Packs a PRB as the interface note lays it out: 27 mantissa bytes, first bit first
  task automatic write_record(input int carrier, input int slot, input logic [15:0] tag);
    logic [7:0]  bytes [29];
    logic [3:0]  exponent;
    logic [63:0] words [4];
    int          bit_index;
    int          bank;

    exponent = 4'($urandom_range(0, 15));
    for (int k = 0; k < 29; k++) begin
      bytes[k] = 8'd0;
    end
    for (int j = 0; j < 24; j++) begin
      int m;
      m = $urandom_range(0, 511) - 256;
      record_mantissa[carrier][slot][j] = m;
      for (int k = 0; k < 9; k++) begin
        bit_index = 9 * j + k;
        bytes[bit_index / 8][7 - bit_index % 8] = 1'((m >> (8 - k)) & 1);
      end
    end
    record_tag[carrier][slot] = tag;
    record_exponent[carrier][slot] = exponent;

    // udCompParam's upper nibble is not the exponent; random, to show it is ignored
    words[0] = {tag, 4'($urandom_range(0, 15)), exponent, bytes[0], bytes[1], bytes[2], bytes[3], bytes[4]};
    for (int w = 1; w < 4; w++) begin
      for (int k = 0; k < 8; k++) begin
        words[w][63 - 8*k -: 8] = bytes[5 + 8*(w-1) + k];
      end
    end

    // Word 0 last
    bank = bank_of(slot);
    for (int w = 1; w <= 4; w++) begin
      queue_address[bank].push_back(address_of(carrier, slot, w % 4));
      queue_data[bank].push_back(words[w % 4]);
      queue_slot[bank].push_back(SLOTS * carrier + slot);
    end
  endtask

  // WRITE QUEUES, ONE PER BANK
  int          queue_address [BANKS][$];
  logic [63:0] queue_data [BANKS][$];
  int          queue_slot [BANKS][$];
  longint      writes_done = 0;

  function automatic bit half_queued(int carrier, int half);
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < queue_slot[b].size(); k++) begin
        if (queue_slot[b][k] / SLOTS == carrier && (queue_slot[b][k] % SLOTS) / PRBS == half) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // EXPECTED EGRESS, BY CYCLE
  typedef struct packed {
    logic                valid;
    logic                cc;
    logic                first;
    logic [16*LANES-1:0] i;
    logic [16*LANES-1:0] q;
  } sample_t;

  sample_t expected [longint];
  longint  cycle = 0;
  longint  busy_until = -1;        // last cycle with an element of the running release at the ports
  longint  release_start = 0;
  logic    release_carrier;
  logic [1:0] expect_event [longint];
  int      errors = 0;
  int      releases = 0;
  int      ignored = 0;
  longint  samples_checked = 0;
  longint  nonzero_elements = 0;
  longint  saturated_elements = 0;
  longint  latency_min = 1000;
  longint  latency_max = 0;
  longint  drain_max = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // A slot whose record the strobe cut, as wq marks it: one row of each bank
  function automatic bit record_cut(int carrier, int slot);
    int bank;
    bank = bank_of(slot);
    return torn_valid[bank] && torn_row[bank] == 7'(ROWS * carrier + slot / 4);
  endfunction

  // The strobe is at the partition's port one cycle before strobe_q
  task automatic plan_release(input int carrier, input logic [15:0] tag, input logic [15:0] gain);
    int      half;
    int      element;
    sample_t sample;

    half = tag[0];
    if (half_queued(carrier, half)) begin
      fail("bench fault: records of the strobed half are still queued");
    end
    for (int p = 0; p < PRBS; p++) begin
      int slot;
      slot = PRBS * half + p;
      for (int e = 0; e < RE_PER_PRB; e++) begin
        element = RE_PER_PRB * p + e;
        sample = expected.exists(cycle + 9 + element / LANES) ? expected[cycle + 9 + element / LANES] : '0;
        sample.valid = 1'b1;
        sample.cc = 1'(carrier);
        sample.first = (element < LANES);
        if (record_tag[carrier][slot] == tag && !record_cut(carrier, slot)) begin
          sample.i[16 * (element % LANES) +: 16] =
            scaled(record_mantissa[carrier][slot][2*e], $signed(gain), record_exponent[carrier][slot]);
          sample.q[16 * (element % LANES) +: 16] =
            scaled(record_mantissa[carrier][slot][2*e + 1], $signed(gain), record_exponent[carrier][slot]);
        end
        expected[cycle + 9 + element / LANES] = sample;
      end
      // Read once, emptied whatever its tag
      record_tag[carrier][slot] = EMPTY_TAG;
    end
    busy_until = cycle + 9 + ELEMENT_CYCLES - 1;
    release_start = cycle;
    release_carrier = 1'(carrier);
    expect_event[cycle + 1] = carrier == 0 ? 2'b01 : 2'b10;
    releases++;
  endtask

  // Drives a strobe in the current cycle; the model decides whether the release takes it
  task automatic strobe(input logic [1:0] which, input logic [15:0] tag0, input logic [15:0] tag1);
    strobe_q = which;
    tg_next_tag_q = {tag1, tag0};
    if (&bank_sweep_done && cycle > busy_until) begin
      if (which[0]) begin
        plan_release(0, tag0, gain0);
      end else begin
        plan_release(1, tag1, gain1);
      end
    end else begin
      ignored++;
    end
  endtask

  // CYCLE LOOP
  // At each falling edge: check what the last rising edge produced, then drive the inputs of this cycle
  bit      strobe_pending = 1'b0;
  logic [1:0] strobe_which;
  logic [15:0] strobe_tag0;
  logic [15:0] strobe_tag1;
  longint  first_seen = -1;

  always @(negedge clk) begin
    sample_t want;
    sample_t got;

    cycle++;
    if (rst_n) begin
      want = expected.exists(cycle) ? expected[cycle] : '0;
      got = {iq_valid, iq_cc, iq_first, iq_i, iq_q};
      samples_checked++;
      if (got !== want) begin
        fail($sformatf("egress valid %b cc %b first %b i %h q %h, expected valid %b cc %b first %b i %h q %h",
                       got.valid, got.cc, got.first, got.i, got.q, want.valid, want.cc, want.first, want.i, want.q));
      end
      if (got.valid) begin
        for (int l = 0; l < LANES; l++) begin
          if (got.i[16*l +: 16] != 0) begin
            nonzero_elements++;
          end
          if (got.i[16*l +: 16] == 16'h7fff || got.i[16*l +: 16] == 16'h8000) begin
            saturated_elements++;
          end
        end
      end
      if (got.first) begin
        first_seen = cycle;
        if (cycle - release_start + 1 < latency_min) begin
          latency_min = cycle - release_start + 1;
        end
        if (cycle - release_start + 1 > latency_max) begin
          latency_max = cycle - release_start + 1;
        end
      end
      if (got.valid && cycle == busy_until && cycle - release_start + 1 > drain_max) begin
        drain_max = cycle - release_start + 1;
      end
      if (ev_released !== (expect_event.exists(cycle) ? expect_event[cycle] : 2'b00)) begin
        fail($sformatf("ev_released %b", ev_released));
      end
    end
    expected.delete(cycle);
    expect_event.delete(cycle);

    // Queue ports: q_grant depends only on the release and the sweep, so it is read after driving q_req
    for (int b = 0; b < BANKS; b++) begin
      q_req[b] = (queue_address[b].size() > 0) && rst_n;
      if (q_req[b]) begin
        q_addr[9*b +: 9] = 9'(queue_address[b][0]);
        q_wdata[64*b +: 64] = queue_data[b][0];
      end
    end
    #0.1;
    for (int b = 0; b < BANKS; b++) begin
      if (q_req[b] && q_grant[b]) begin
        void'(queue_address[b].pop_front());
        void'(queue_data[b].pop_front());
        void'(queue_slot[b].pop_front());
        writes_done++;
      end
      if (q_grant[b] && rel_en[b]) begin
        fail("queue granted while the release uses the bank");
      end
    end

    strobe_q = 2'b00;
    if (strobe_pending && rst_n) begin
      strobe(strobe_which, strobe_tag0, strobe_tag1);
      strobe_pending = 1'b0;
    end
  end

  // STIMULUS HELPERS
  // The scenario moves 1 ns after each rising edge, so nothing it drives races the DUT's registers
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic request_strobe(input logic [1:0] which, input logic [15:0] tag0, input logic [15:0] tag1);
    strobe_pending = 1'b1;
    strobe_which = which;
    strobe_tag0 = tag0;
    strobe_tag1 = tag1;
    step();
  endtask

  task automatic wait_idle();
    while (cycle <= busy_until + 2 || queue_address[0].size() + queue_address[1].size() +
           queue_address[2].size() + queue_address[3].size() > 0) begin
      step();
    end
  endtask

  task automatic fill_half(input int carrier, input int half, input logic [15:0] tag, input int stale_percent,
                           input int empty_percent);
    for (int p = 0; p < PRBS; p++) begin
      int roll;
      roll = $urandom_range(0, 99);
      if (roll < empty_percent) begin
        continue;
      end else if (roll < empty_percent + stale_percent) begin
        // Same half, another symbol: a stale record of two symbols back, or another frame
        write_record(carrier, PRBS * half + p, roll % 2 ? tag - 16'd2 : tag + 16'h0100);
      end else begin
        write_record(carrier, PRBS * half + p, tag);
      end
    end
  endtask

  function automatic logic [15:0] make_tag(int frame, int subframe, int symbol);
    return {8'(frame), 4'(subframe), 4'(symbol)};
  endfunction

  // SCENARIO
  initial begin
    logic [15:0] tag_a;
    logic [15:0] tag_b;
    logic [15:0] tag_c;
    logic [15:0] tag_d;

    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        record_tag[c][s] = EMPTY_TAG;
      end
    end

    // Reset; a strobe during the sweep is ignored
    repeat (3) step();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) step();
    request_strobe(2'b01, make_tag(1, 0, 1), make_tag(1, 0, 2));
    while (!(&bank_sweep_done)) begin
      step();
    end

    // A swept ring releases zeros
    request_strobe(2'b01, make_tag(1, 0, 1), make_tag(1, 0, 2));
    wait_idle();

    // Records of both carriers; carrier 0 is released while carrier 1's other half is written
    tag_a = make_tag(17, 3, 7);
    tag_b = make_tag(17, 3, 8);
    tag_c = make_tag(17, 3, 9);
    tag_d = make_tag(17, 3, 10);
    fill_half(0, 1, tag_a, 10, 10);
    fill_half(1, 0, tag_b, 10, 10);
    wait_idle();
    gain0 = 16'h3a5c;
    request_strobe(2'b01, tag_a, tag_b);
    gain0 = 16'h4000;
    fill_half(1, 1, tag_c, 5, 5);
    fill_half(0, 0, tag_d, 5, 5);
    repeat (300) step();
    request_strobe(2'b10, tag_a, tag_b);      // ignored, a release runs
    wait_idle();

    // Boundary: a strobe in the cycle of the last element is ignored, one a cycle later is taken
    gain1 = 16'h8000;
    request_strobe(2'b10, tag_a, tag_b);
    while (cycle < busy_until - 1) begin
      step();
    end
    request_strobe(2'b10, tag_a, tag_b);
    request_strobe(2'b10, tag_a, tag_c);
    wait_idle();

    // Both strobes in one cycle: carrier 0 is taken
    gain0 = 16'h7fff;
    request_strobe(2'b11, tag_d, tag_c);
    wait_idle();
    gain1 = 16'hc000;
    request_strobe(2'b10, tag_d, tag_c);
    wait_idle();

    // A half already read gives zeros
    request_strobe(2'b01, tag_a, tag_b);
    wait_idle();

    // Reset in mid-release, then strobes in the sweep and in its first cycle after
    fill_half(0, 1, tag_a, 0, 0);
    wait_idle();
    request_strobe(2'b01, tag_a, tag_b);
    repeat (200) step();
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    expect_event.delete();
    busy_until = -1;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        record_tag[c][s] = EMPTY_TAG;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      queue_address[b].delete();
      queue_data[b].delete();
      queue_slot[b].delete();
    end
    repeat (2) step();
    @(negedge clk);
    if (iq_valid !== 1'b0 || iq_i !== '0 || rel_en !== '0) begin
      fail("egress or bank requests not cleared by reset");
    end
    rst_n = 1'b1;
    repeat (10) step();
    request_strobe(2'b01, tag_a, tag_b);
    while (!(&bank_sweep_done)) begin
      step();
    end
    request_strobe(2'b01, tag_a, tag_b);
    wait_idle();

    // Slots marked as cut by the strobe give zeros; a mark on a row of another half or carrier changes nothing
    for (int n = 0; n < 4; n++) begin
      logic [15:0] tag;
      int carrier;
      carrier = n % 2;
      tag = make_tag(40 + n, 2, 4 + n);
      fill_half(carrier, tag[0], tag, 0, 0);
      wait_idle();
      for (int b = 0; b < BANKS; b++) begin
        int slot;
        do begin
          slot = $urandom_range(0, SLOTS - 1);
        end while (bank_of(slot) != b);
        torn_valid[b] = (n < 2) || ($urandom_range(0, 1) == 1);
        torn_row[b] = 7'(ROWS * (n < 2 ? carrier : $urandom_range(0, 1)) + slot / 4);
      end
      if (carrier == 0) begin
        request_strobe(2'b01, tag, 16'd0);
      end else begin
        request_strobe(2'b10, 16'd0, tag);
      end
      wait_idle();
      torn_valid = '0;
    end

    // Random symbols, both carriers and any gain
    for (int n = 0; n < 6; n++) begin
      logic [15:0] tag;
      int carrier;
      carrier = n % 2;
      tag = make_tag($urandom_range(0, 255), $urandom_range(0, 9), $urandom_range(0, 13));
      fill_half(carrier, tag[0], tag, 10, 10);
      fill_half(1 - carrier, $urandom_range(0, 1), make_tag(3, 3, 3), 0, 0);
      wait_idle();
      if (carrier == 0) begin
        gain0 = 16'($urandom);
        request_strobe(2'b01, tag, 16'd0);
      end else begin
        gain1 = 16'($urandom);
        request_strobe(2'b10, 16'd0, tag);
      end
      wait_idle();
    end

    repeat (20) step();
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE releases %0d", releases);
    $display("FIGURE strobes_ignored %0d", ignored);
    $display("FIGURE writes_done %0d", writes_done);
    $display("FIGURE samples_checked %0d", samples_checked);
    $display("FIGURE nonzero_elements %0d", nonzero_elements);
    $display("FIGURE saturated_elements %0d", saturated_elements);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE drain_cycles %0d", drain_max);
    if (latency_max != RELEASE_LATENCY || latency_min != RELEASE_LATENCY) begin
      fail($sformatf("latency %0d to %0d cycles, expected %0d", latency_min, latency_max, RELEASE_LATENCY));
    end
    if (drain_max != RELEASE_LATENCY + ELEMENT_CYCLES - 1) begin
      fail($sformatf("drain %0d cycles, expected %0d", drain_max, RELEASE_LATENCY + ELEMENT_CYCLES - 1));
    end
    if (errors == 0 && releases >= 12 && nonzero_elements > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d releases", errors, releases);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// Random bench of the record queue's late records against a cycle model of the pool: strobes that kill held records,
// dead heads, cut marks, late and overflow counts, and the order and content of every bank write, after directed
// arrivals in a strobe cycle.
`timescale 1ns/1ps

module wq_late_tb;
  import fta_pkg::*;

  localparam int DEPTH = 5;
  localparam int CYCLES = 200000;

  // DUT
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rec_valid = 1'b0;
  logic                   rec_carrier = 1'b0;
  logic [1:0]             rec_bank = '0;
  logic [6:0]             rec_row = '0;
  logic [255:0]           rec_data = '0;
  logic                   rec_late = 1'b0;
  logic [1:0]             tg_strobe_q = '0;
  logic [1:0]             strobe_half = '0;
  logic [BANKS-1:0]       q_req;
  logic [BANKS-1:0][8:0]  q_addr;
  logic [BANKS-1:0][63:0] q_wdata;
  logic [BANKS-1:0]       q_grant = '0;
  logic [BANKS-1:0]       torn_valid;
  logic [BANKS-1:0][6:0]  torn_row;
  logic [1:0]             ev_overflow;
  logic [1:0]             ev_late_record;

  wq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rec_valid      (rec_valid),
    .rec_carrier    (rec_carrier),
    .rec_bank       (rec_bank),
    .rec_row        (rec_row),
    .rec_data       (rec_data),
    .rec_late       (rec_late),
    .tg_strobe_q    (tg_strobe_q),
    .strobe_half    (strobe_half),
    .q_req          (q_req),
    .q_addr         (q_addr),
    .q_wdata        (q_wdata),
    .q_grant        (q_grant),
    .torn_valid     (torn_valid),
    .torn_row       (torn_row),
    .ev_overflow    (ev_overflow),
    .ev_late_record (ev_late_record)
  );

  always #4.255 clk = ~clk;

  // REFERENCE: EACH BANK'S RECORDS IN ARRIVAL ORDER
  typedef struct {
    logic         carrier;
    logic [6:0]   row;
    logic [255:0] data;
    int           words;       // words written: 1, 2, 3, then 0 finishes
    bit           dead;
  } record_t;

  record_t     fifo [BANKS][$];
  int          held = 0;
  int          late_expected [2] = '{0, 0};
  int          late_seen [2] = '{0, 0};
  int          overflow_expected [2] = '{0, 0};
  int          overflow_seen [2] = '{0, 0};
  logic [1:0]  overflow_next = '0;
  bit          torn_due = 1'b0;
  logic [BANKS-1:0]      torn_valid_next;
  logic [BANKS-1:0][6:0] torn_row_next;
  int          errors = 0;
  int          cycle = 0;
  int          kills = 0;
  int          cuts = 0;
  int          writes = 0;
  int          late_pulse_pairs = 0;
  logic [1:0]  late_before = '0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] word_of(logic [255:0] data, int index);
    return data[255 - 64 * index -: 64];
  endfunction

  // STIMULUS STATE
  int since_record = 10;
  int since_strobe = 100;
  int stall_left [BANKS] = '{0, 0, 0, 0};

  task automatic choose_inputs(input bit quiet);
    int roll;
    rec_valid = 1'b0;
    rec_late = 1'b0;
    tg_strobe_q = '0;
    since_record++;
    since_strobe++;
    // realign completes at most one record every three cycles
    if (!quiet && since_record >= 3 && $urandom_range(0, 99) < 30) begin
      since_record = 0;
      if ($urandom_range(0, 9) == 0) begin
        rec_late = 1'b1;
        rec_carrier = 1'($urandom);
      end else begin
        rec_valid = 1'b1;
        rec_carrier = 1'($urandom);
        rec_bank = 2'($urandom_range(0, 1));             // two banks, so records wait behind each other
        rec_row = 7'($urandom_range(0, 105));
        rec_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom), 16'h0000};
      end
    end
    if (!quiet && since_strobe >= 12 && $urandom_range(0, 99) < 8) begin
      since_strobe = 0;
      tg_strobe_q[$urandom_range(0, 1)] = 1'b1;
      strobe_half = 2'($urandom);
    end
    for (int b = 0; b < BANKS; b++) begin
      if (stall_left[b] > 0) begin
        stall_left[b]--;
      end else if (!quiet && $urandom_range(0, 99) < 6) begin
        stall_left[b] = $urandom_range(1, 12);             // a release's reads or a long wait
      end
      q_grant[b] = quiet || stall_left[b] == 0;
    end
  endtask

  // One cycle of the pool, as the interface note's rules give it
  task automatic model_cycle();
    bit      pushing;
    bit      arrival_dead;
    bit      full;
    logic    strobe_carrier;
    record_t record;

    full = held == DEPTH;
    pushing = rec_valid && !full;
    arrival_dead = tg_strobe_q[rec_carrier] && rec_data[240] == strobe_half[rec_carrier];

    // cut marks, from the heads in the cycle after a strobe
    if (torn_due) begin
      for (int b = 0; b < BANKS; b++) begin
        torn_valid_next[b] = fifo[b].size() > 0 && fifo[b][0].dead && fifo[b][0].words > 0;
        torn_row_next[b] = fifo[b].size() > 0 ? fifo[b][0].row : 7'd0;
        if (torn_valid_next[b]) cuts++;
      end
    end

    // bank writes of live heads, words 1, 2, 3, 0; dead heads leave in a cycle without a push
    for (int b = 0; b < BANKS; b++) begin
      logic expect_req;
      expect_req = fifo[b].size() > 0 && !fifo[b][0].dead;
      if (q_req[b] !== expect_req) begin
        fail($sformatf("bank %0d q_req %b, expected %b", b, q_req[b], expect_req));
        continue;
      end
      if (!expect_req) begin
        if (fifo[b].size() > 0 && !rec_valid) begin
          late_expected[fifo[b][0].carrier]++;
          void'(fifo[b].pop_front());
          held--;
        end
        continue;
      end
      if (q_addr[b] !== {fifo[b][0].row, 2'((fifo[b][0].words + 1) % 4)}
          || q_wdata[b] !== word_of(fifo[b][0].data, (fifo[b][0].words + 1) % 4)) begin
        fail($sformatf("bank %0d offers address %h data %h, expected row %0d word %0d", b, q_addr[b], q_wdata[b],
                       fifo[b][0].row, (fifo[b][0].words + 1) % 4));
      end
      if (q_grant[b]) begin
        writes++;
        fifo[b][0].words++;
        if (fifo[b][0].words == 4) begin
          void'(fifo[b].pop_front());
          held--;
        end
      end
    end

    // a strobe kills every held record of its carrier and half
    for (int c = 0; c < 2; c++) begin
      if (!tg_strobe_q[c]) continue;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < fifo[b].size(); k++) begin
          if (fifo[b][k].carrier == 1'(c) && fifo[b][k].data[240] == strobe_half[c] && !fifo[b][k].dead) begin
            fifo[b][k].dead = 1'b1;
            kills++;
          end
        end
      end
    end
    torn_due = |tg_strobe_q;

    // arrivals
    overflow_next = '0;
    if (rec_late) late_expected[rec_carrier]++;
    if (rec_valid && full) begin
      if (arrival_dead) begin
        late_expected[rec_carrier]++;
      end else begin
        overflow_expected[rec_carrier]++;
        overflow_next[rec_carrier] = 1'b1;
      end
    end
    if (pushing) begin
      record.carrier = rec_carrier;
      record.row = rec_row;
      record.data = rec_data;
      record.words = 0;
      record.dead = arrival_dead;
      if (arrival_dead) kills++;
      fifo[rec_bank].push_back(record);
      held++;
    end
  endtask

  // Registered outputs of the cycle that just ended
  bit torn_check = 1'b0;

  task automatic check_registers();
    for (int c = 0; c < 2; c++) begin
      late_seen[c] += int'(ev_late_record[c]);
      overflow_seen[c] += int'(ev_overflow[c]);
      if (ev_late_record[c] && late_before[c]) late_pulse_pairs++;
    end
    late_before = ev_late_record;
    if (ev_overflow !== overflow_next) fail($sformatf("ev_overflow %b, expected %b", ev_overflow, overflow_next));
    if (torn_check) begin
      for (int b = 0; b < BANKS; b++) begin
        if (torn_valid[b] !== torn_valid_next[b] || (torn_valid_next[b] && torn_row[b] !== torn_row_next[b])) begin
          fail($sformatf("bank %0d cut mark %b row %0d, expected %b row %0d", b, torn_valid[b], torn_row[b],
                         torn_valid_next[b], torn_row_next[b]));
        end
      end
    end
  endtask

  // DIRECTED CASES
  // One cycle with the given record and strobe; every bank is granted
  task automatic directed_cycle(input bit valid, input logic carrier, input logic half_of_tag, input logic [1:0] strobe,
                                input logic [1:0] half);
    bit due;
    @(negedge clk);
    check_registers();
    due = torn_due;
    rec_valid = valid;
    rec_late = 1'b0;
    rec_carrier = carrier;
    rec_bank = 2'd0;
    rec_row = 7'd3;
    rec_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom), 16'h0000};
    rec_data[240] = half_of_tag;
    tg_strobe_q = strobe;
    strobe_half = half;
    q_grant = '1;
    #0.1;
    model_cycle();
    torn_check = due;
    cycle++;
  endtask

  // A record that arrives in the strobe cycle of its own ring half, at a pool with free places, is taken in dead and
  // leaves as exactly one late record; one of the other half is written. Each arrival is followed by 12 quiet cycles,
  // all from one call site, since Verilator inlines the model at every call.
  localparam logic       DIRECTED_CARRIER [3] = '{1'b0, 1'b1, 1'b0};
  localparam logic       DIRECTED_HALF [3] = '{1'b0, 1'b1, 1'b1};           // the record's ring half
  localparam logic [1:0] DIRECTED_STROBE [3] = '{2'b01, 2'b10, 2'b01};
  localparam logic [1:0] DIRECTED_STROBE_HALF [3] = '{2'b00, 2'b10, 2'b00};

  task automatic directed_arrivals();
    // the directed cycles count up to 0, so that the random cycles keep their numbers
    cycle = -39;
    for (int arrival = 0; arrival < 3; arrival++) begin
      for (int step = 0; step < 13; step++) begin
        directed_cycle(step == 0, DIRECTED_CARRIER[arrival], DIRECTED_HALF[arrival],
                       step == 0 ? DIRECTED_STROBE[arrival] : 2'b00, DIRECTED_STROBE_HALF[arrival]);
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (late_seen[c] != 1 || late_expected[c] != 1) begin
        fail($sformatf("directed: carrier %0d counted %0d late records for one record dead on arrival %s",
                       c, late_seen[c], $sformatf("at a free pool, the model %0d, 1 expected", late_expected[c])));
      end
    end
    if (overflow_seen[0] + overflow_seen[1] != 0) fail("directed: an overflow counted at a free pool");
    if (held != 0 || writes != 4) fail($sformatf("directed: %0d records held and %0d words written, 0 and 4 expected",
                                                  held, writes));
    $display("CHECK directed arrivals in a strobe cycle: late records %0d %0d (1 1 expected), %0d words written %s",
             late_seen[0], late_seen[1], writes, "(4 expected)");
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    directed_arrivals();
    for (cycle = 0; cycle < CYCLES + 300; cycle++) begin
      bit due;
      @(negedge clk);
      check_registers();
      due = torn_due;
      choose_inputs(cycle >= CYCLES);
      #0.1;
      model_cycle();
      torn_check = due;
    end
    @(negedge clk);
    check_registers();
    for (int c = 0; c < 2; c++) begin
      if (late_seen[c] != late_expected[c]) begin
        fail($sformatf("carrier %0d: %0d late records counted, %0d expected", c, late_seen[c], late_expected[c]));
      end
      if (overflow_seen[c] != overflow_expected[c]) begin
        fail($sformatf("carrier %0d: %0d overflows counted, %0d expected", c, overflow_seen[c], overflow_expected[c]));
      end
    end
    if (late_pulse_pairs != 0) fail($sformatf("%0d late-record pulses in consecutive cycles", late_pulse_pairs));
    if (held != 0 || q_req !== '0) fail("records still held after the drain");
    $display("FIGURE wq_late_cycles %0d", CYCLES);
    $display("FIGURE wq_late_writes %0d", writes);
    $display("FIGURE wq_late_kills %0d", kills);
    $display("FIGURE wq_late_cuts %0d", cuts);
    $display("FIGURE wq_late_records %0d %0d", late_seen[0], late_seen[1]);
    $display("FIGURE wq_late_overflows %0d %0d", overflow_seen[0], overflow_seen[1]);
    if (errors == 0 && kills > 100 && cuts > 20 && overflow_seen[0] + overflow_seen[1] > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d kills, %0d cuts", errors, kills, cuts);
    $finish;
  end

endmodule

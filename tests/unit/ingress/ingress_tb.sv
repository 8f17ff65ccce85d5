// Unit bench of the ingress chain: rx_parse, realign and wq against frames and results from make_cases.py.
module ingress_tb;
  import fta_pkg::*;

  localparam int LINES = 65536;
  localparam int DRAIN_CYCLES = 400;

  // CLOCK, RESET, CYCLE COUNT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.255 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE SIGNALS
  logic [1:0]  port_id = '0;
  logic        scan_en = 1'b0;
  logic [63:0] rx_tdata = '0;
  logic [7:0]  rx_tkeep = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tready;
  logic        rx_header_beat = 1'b0;
  logic        sweep_done;
  logic [1:0]  carrier_en = '0;
  logic [15:0] eaxc0 = '0;
  logic [15:0] eaxc1 = '0;
  logic        hdr_valid;
  logic        hdr_carrier;
  logic [7:0]  hdr_seq;
  logic [15:0] hdr_tag;
  logic        verdict_valid = 1'b0;
  logic        verdict_accept = 1'b0;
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
  logic        ev_section_drop;
  logic [1:0]  ev_late_record;
  logic [1:0]  ev_overflow;
  logic [1:0]  tg_strobe_q = '0;
  logic [31:0] tg_next_tag_q = '0;
  logic        rec_valid;
  logic        rec_carrier;
  logic [1:0]  rec_bank;
  logic [6:0]  rec_row;
  logic [255:0] rec_data;
  logic        rec_late;
  logic [3:0]  torn_valid;
  logic [3:0][6:0] torn_row;
  logic [3:0]  q_req;
  logic [3:0][8:0] q_addr;
  logic [3:0][63:0] q_wdata;
  logic [3:0]  q_grant;

  rx_parse u_parse (
    .clk, .rst_n, .scan_en, .port_id,
    .rx_tdata, .rx_tkeep, .rx_tvalid, .rx_tlast, .rx_tready,
    .sweep_done, .carrier_en, .eaxc0, .eaxc1,
    .hdr_valid, .hdr_carrier, .hdr_seq, .hdr_tag, .verdict_valid, .verdict_accept,
    .sec_valid, .sec_first, .sec_lane, .sec_last, .sec_stop, .sec_cut, .sec_abort, .sec_data,
    .sec_carrier, .sec_tag, .pkt_accept,
    .rma_tdata, .rma_tkeep, .rma_tvalid, .rma_tlast,
    .ev_frame_drop, .ev_rma_drop
  );

  realign u_realign (
    .clk, .rst_n, .scan_en,
    .sec_valid, .sec_first, .sec_lane, .sec_last, .sec_stop, .sec_cut, .sec_abort, .sec_data,
    .sec_carrier, .sec_tag, .pkt_accept,
    .tg_strobe_q, .tg_next_tag_q,
    .rec_valid, .rec_carrier, .rec_bank, .rec_row, .rec_data, .rec_late,
    .ev_section_drop
  );

  wq u_queue (
    .clk, .rst_n, .scan_en,
    .rec_valid, .rec_carrier, .rec_bank, .rec_row, .rec_data, .rec_late,
    .tg_strobe_q, .strobe_half ({tg_next_tag_q[16], tg_next_tag_q[0]}),
    .q_req, .q_addr, .q_wdata, .q_grant,
    .torn_valid, .torn_row,
    .ev_overflow, .ev_late_record
  );

  // RESET SWEEP
  // As in the bank: sweep_done rises 106 cycles after rst_n rises and falls with rst_n.
  localparam int SWEEP_CYCLES = CARRIERS * ROWS;
  int sweep_count = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 0;
      sweep_done <= 1'b0;
    end else if (sweep_count < SWEEP_CYCLES) begin
      sweep_count <= sweep_count + 1;
      sweep_done <= sweep_count == SWEEP_CYCLES - 1;
    end
  end

  // PROGRAM
  logic [127:0] script [LINES];
  string        path;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "build/ingress/cases.hex";
    end
    $readmemh(path, script);
  end

  function automatic logic [7:0] operation(input int index);
    return script[index][127:120];
  endfunction

  // BANKS: RELEASE STAND-IN, MEMORY, WRITE ORDER
  // With contention on, a bank chosen by an LFSR is busy 5 cycles out of every 12 / LANES, as the release
  // reads; +lanes=2 gives the LANES 2 pattern. Grants wait for the sweep, as in the bank.
  int          lanes = 1;
  int          period = 12;
  logic [3:0]  stalled = '0;
  logic        contention = 1'b0;
  logic [15:0] lfsr = 16'hace1;
  logic [3:0]  release_busy = '0;
  int          phase = 0;
  logic [1:0]  release_bank = '0;
  logic [63:0] memory [4][512];
  logic        written [4][512];
  logic [3:0]  words_seen [4][128];
  int          word_writes = 0;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    phase <= (phase >= period - 1) ? 0 : phase + 1;
    if (phase >= period - 1) begin
      release_bank <= lfsr[1:0];
    end
  end

  always_comb begin
    release_busy = '0;
    if (contention & (phase < 5)) begin
      release_busy[release_bank] = 1'b1;
    end
    q_grant = ~release_busy & ~stalled & {4{sweep_done}};
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (q_req[bank] & q_grant[bank]) begin
        word_writes <= word_writes + 1;
        memory[bank][q_addr[bank]] <= q_wdata[bank];
        written[bank][q_addr[bank]] <= 1'b1;
        if (q_addr[bank][1:0] != 2'd0) begin
          if (words_seen[bank][q_addr[bank][8:2]][q_addr[bank][1:0]] | (q_addr[bank][1:0] != 2'd1 &
              !words_seen[bank][q_addr[bank][8:2]][q_addr[bank][1:0] - 2'd1])) begin
            $display("ERROR write order: bank %0d address %0d word out of order 1, 2, 3, 0", bank, q_addr[bank]);
            errors++;
          end
          words_seen[bank][q_addr[bank][8:2]][q_addr[bank][1:0]] <= 1'b1;
        end else begin
          if (words_seen[bank][q_addr[bank][8:2]] != 4'b1110) begin
            $display("ERROR write order: bank %0d address %0d word 0 before words 1 to 3", bank, q_addr[bank]);
            errors++;
          end
          words_seen[bank][q_addr[bank][8:2]] <= 4'b0000;
        end
      end
    end
  end

  // QUEUE AFTER RESET
  // No record survives a reset: the queue requests nothing until a new record has been taken.
  int stale_requests = 0;

  always @(posedge clk) begin
    if (rst_n && !sweep_done && q_req != '0) begin
      if (stale_requests == 0) begin
        $display("ERROR reset: q_req %b during the sweep at cycle %0d", q_req, cycle);
        errors++;
      end
      stale_requests <= stale_requests + 1;
    end
  end

  // HEADERS AND VERDICTS
  // Compared with the header lines in order; hdr_valid must come exactly 3 cycles after the beat with h+11.
  int header_beat_cycles [$];
  int header_line = 0;
  int headers_seen = 0;
  logic [1:0] verdict_delay = '0;
  logic       verdict_pending = 1'b0;
  logic       verdict_value = 1'b0;

  always @(posedge clk) begin
    if (rx_tvalid & rx_tready & rx_header_beat) begin
      header_beat_cycles.push_back(cycle);
    end
  end

  always @(posedge clk) begin
    if (hdr_valid) begin
      int beat_cycle;
      while (header_line < LINES && operation(header_line) != 8'h02 && operation(header_line) != 8'hff) begin
        header_line++;
      end
      if (operation(header_line) != 8'h02) begin
        $display("ERROR header: hdr_valid at cycle %0d with no header expected", cycle);
        errors++;
      end else begin
        headers_seen++;
        if (header_beat_cycles.size() == 0) begin
          $display("ERROR header: hdr_valid at cycle %0d before its beat", cycle);
          errors++;
        end else begin
          beat_cycle = header_beat_cycles.pop_front();
          if (cycle - beat_cycle != HDR_DELAY) begin
            $display("ERROR header: hdr_valid %0d cycles after the beat holding h+11, expected %0d",
                     cycle - beat_cycle, HDR_DELAY);
            errors++;
          end
        end
        if ({hdr_carrier, hdr_seq, hdr_tag} != {script[header_line][24], script[header_line][23:0]}) begin
          $display("ERROR header: carrier %0d seq %0d tag %h, expected carrier %0d seq %0d tag %h", hdr_carrier,
                   hdr_seq, hdr_tag, script[header_line][24], script[header_line][23:16], script[header_line][15:0]);
          errors++;
        end
        verdict_value <= script[header_line][26];
        verdict_pending <= 1'b1;
        header_line++;
      end
    end
  end

  // verdict_valid is driven in the second cycle after hdr_valid
  always @(negedge clk) begin
    verdict_valid <= 1'b0;
    if (verdict_pending) begin
      verdict_delay <= verdict_delay + 2'd1;
      if (verdict_delay == 2'd1) begin
        verdict_valid <= 1'b1;
        verdict_accept <= verdict_value;
        verdict_pending <= 1'b0;
        verdict_delay <= '0;
      end
    end
  end

  // EVENTS AND RMA BEATS
  int frame_drops = 0;
  int section_drops = 0;
  int rma_drops = 0;
  int overflows [2] = '{0, 0};
  int late_records [2] = '{0, 0};
  logic [72:0] rma_beats [$];
  int records = 0;

  always @(posedge clk) begin
    frame_drops <= frame_drops + int'(ev_frame_drop);
    section_drops <= section_drops + int'(ev_section_drop);
    rma_drops <= rma_drops + int'(ev_rma_drop);
    records <= records + int'(rec_valid);
    for (int carrier = 0; carrier < 2; carrier++) begin
      overflows[carrier] <= overflows[carrier] + int'(ev_overflow[carrier]);
      late_records[carrier] <= late_records[carrier] + int'(ev_late_record[carrier]);
    end
    if (rma_tvalid) begin
      rma_beats.push_back({rma_tlast, rma_tkeep, rma_tdata});
    end
  end

  // TRACE
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    if ($value$plusargs("lanes=%d", lanes)) begin
      period = 12 / lanes;
    end
    $display("release stand-in: 5 busy cycles in every %0d (LANES %0d)", period, lanes);
  end

  always @(posedge clk) begin
    if (trace && (ev_frame_drop || ev_section_drop || ev_rma_drop || hdr_valid)) begin
      $display("trace cycle %0d: frame drop %0d section drop %0d RMA drop %0d header %0d", cycle,
               ev_frame_drop, ev_section_drop, ev_rma_drop, hdr_valid);
    end
    if (trace && sec_valid && sec_last) begin
      $display("trace cycle %0d: section end, end1 %0d stop %0d prb_end %0d prb_left %0d cut %0d header %0d",
               cycle, u_realign.end1, u_realign.stop, u_realign.prb_end, u_realign.prb_left, sec_cut,
               u_realign.unit1_header);
    end
    if (trace && rx_tvalid && rx_tready && (rx_tlast || u_parse.beat_index < 3'd3)) begin
      $display("trace cycle %0d: beat %h keep %h last %0d", cycle, rx_tdata, rx_tkeep, rx_tlast);
    end
  end

  // CASE END CHECK
  task automatic check_case(input int first, input int last_line, input int number);
    int expected_words = 0;
    int written_words = 0;
    int expected_rma = 0;
    logic [127:0] counts;
    counts = script[last_line];
    for (int index = first; index < last_line; index++) begin
      if (operation(index) == 8'h07) begin
        logic [1:0] bank;
        logic [8:0] address;
        bank = script[index][74:73];
        address = script[index][72:64];
        expected_words++;
        if (!written[bank][address] || memory[bank][address] !== script[index][63:0]) begin
          $display("ERROR case %0d memory: bank %0d address %0d holds %h (written %0d), expected %h", number,
                   bank, address, memory[bank][address], written[bank][address], script[index][63:0]);
          errors++;
        end
      end
      if (operation(index) == 8'h06) begin
        logic [72:0] beat;
        expected_rma++;
        if (rma_beats.size() == 0) begin
          $display("ERROR case %0d RMA: beat %0d missing", number, expected_rma);
          errors++;
        end else begin
          beat = rma_beats.pop_front();
          if (beat !== script[index][72:0]) begin
            $display("ERROR case %0d RMA: beat %0d is %h, expected %h", number, expected_rma, beat, script[index][72:0]);
            errors++;
          end
        end
      end
    end
    if (rma_beats.size() != 0) begin
      $display("ERROR case %0d RMA: %0d beats more than expected", number, rma_beats.size());
      errors++;
      rma_beats.delete();
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++) begin
        written_words += int'(written[bank][address]);
        written[bank][address] = 1'b0;
      end
    end
    if (written_words != expected_words) begin
      $display("ERROR case %0d memory: %0d words written, expected %0d", number, written_words, expected_words);
      errors++;
    end
    if (frame_drops != int'(counts[15:0]) || section_drops != int'(counts[31:16]) || rma_drops != int'(counts[47:32])) begin
      $display("ERROR case %0d events: frame drops %0d section drops %0d RMA drops %0d, expected %0d %0d %0d", number,
               frame_drops, section_drops, rma_drops, counts[15:0], counts[31:16], counts[47:32]);
      errors++;
    end
    if (overflows[0] != int'(counts[63:48]) || overflows[1] != int'(counts[79:64])
        || late_records[0] != int'(counts[95:80]) || late_records[1] != int'(counts[111:96])) begin
      $display("ERROR case %0d events: overflows %0d %0d late records %0d %0d, expected %0d %0d %0d %0d", number,
               overflows[0], overflows[1], late_records[0], late_records[1],
               counts[63:48], counts[79:64], counts[95:80], counts[111:96]);
      errors++;
    end
    $display("case %0d: %0d memory words compared, %0d RMA beats, %0d records written, events %0d %0d %0d %0d %0d %0d %0d",
             number, expected_words, expected_rma, records, frame_drops, section_drops, rma_drops,
             overflows[0], overflows[1], late_records[0], late_records[1]);
  endtask

  // What the sweep overwrites and what the reset cuts is dropped from the expectations.
  task automatic forget_before_reset();
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 128; row++) begin
        words_seen[bank][row] = 4'b0000;
      end
      for (int address = 0; address < 512; address++) begin
        written[bank][address] = 1'b0;
      end
    end
    header_beat_cycles.delete();
    rma_beats.delete();
    verdict_pending = 1'b0;
    verdict_delay = '0;
    clear_counts();
  endtask

  task automatic clear_counts();
    frame_drops = 0;
    section_drops = 0;
    rma_drops = 0;
    overflows = '{0, 0};
    late_records = '{0, 0};
    records = 0;
  endtask

  // DRIVER
  int early_transfers = 0;
  int resets = 0;

  always @(posedge clk) begin
    if (rx_tvalid & rx_tready & !sweep_done) begin
      early_transfers <= early_transfers + 1;
    end
  end

  initial begin
    int index = 0;
    int case_first = 0;
    int case_number = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 128; row++) begin
        words_seen[bank][row] = 4'b0000;
      end
      for (int address = 0; address < 512; address++) begin
        written[bank][address] = 1'b0;
      end
    end
    #1;

    // reset, then the sweep: beats offered during it must wait
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    rx_tvalid = 1'b1;
    rx_tkeep = 8'hff;
    repeat (3) @(negedge clk);
    if (rx_tready) begin
      $display("ERROR reset: rx_tready is 1 before the sweep is done");
      errors++;
    end
    repeat (100) @(negedge clk);
    rx_tvalid = 1'b0;
    wait (sweep_done);
    repeat (4) @(negedge clk);
    if (!rx_tready) begin
      $display("ERROR reset: rx_tready is 0 after the sweep");
      errors++;
    end
    clear_counts();

    while (index < LINES && operation(index) != 8'hff) begin
      logic [127:0] item;
      item = script[index];
      case (operation(index))
        8'h01: begin
          for (int idle = 0; idle < int'(item[118:111]); idle++) begin
            rx_tvalid = 1'b0;
            @(negedge clk);
          end
          rx_tdata = item[63:0];
          rx_tkeep = item[71:64];
          rx_tlast = item[72];
          rx_header_beat = item[119];
          rx_tvalid = 1'b1;
          while (!rx_tready) begin
            @(negedge clk);
          end
          @(negedge clk);
          rx_tvalid = 1'b0;
          rx_header_beat = 1'b0;
        end
        8'h03: begin
          tg_next_tag_q = {2{item[15:0]}};
          tg_strobe_q = item[16] ? 2'b10 : 2'b01;
          @(negedge clk);
          tg_strobe_q = '0;
        end
        8'h04: begin
          eaxc0 = item[15:0];
          eaxc1 = item[31:16];
          carrier_en = item[37:36];
          port_id = item[41:40];
          contention = item[44];
          stalled = item[51:48];
          @(negedge clk);
        end
        8'h08: begin
          repeat (DRAIN_CYCLES) @(negedge clk);
          stalled = '0;
        end
        8'h09: begin
          // reset between two beats; the next beat waits for rx_tready after the sweep
          rst_n = 1'b0;
          resets++;
          repeat (int'(item[7:0])) @(negedge clk);
          forget_before_reset();
          rst_n = 1'b1;
        end
        8'h05: begin
          repeat (DRAIN_CYCLES) @(negedge clk);
          check_case(case_first, index, case_number);
          clear_counts();
          case_number++;
          case_first = index + 1;
        end
        default: begin
        end
      endcase
      index++;
    end

    if (early_transfers != 0) begin
      $display("ERROR reset: %0d beats taken before the sweep was done", early_transfers);
      errors++;
    end
    if (header_beat_cycles.size() != 0) begin
      $display("ERROR header: %0d expected headers never came", header_beat_cycles.size());
      errors++;
    end
    $display("FIGURE ingress_cases %0d", case_number);
    $display("FIGURE ingress_headers %0d", headers_seen);
    $display("FIGURE ingress_word_writes %0d", word_writes);
    $display("FIGURE ingress_resets_in_traffic %0d", resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

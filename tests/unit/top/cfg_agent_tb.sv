`timescale 1ns/1ps
// Self-checking bench of the configuration agent: RMA requests in, response frames compared byte by byte.
module cfg_agent_tb;
  import fta_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = ~clk;

  // DUT
  logic [63:0]  rma_tdata = '0;
  logic [7:0]   rma_tkeep = '0;
  logic         rma_tvalid = 1'b0;
  logic         rma_tlast = 1'b0;
  logic [63:0]  cfg_tx_tdata;
  logic [7:0]   cfg_tx_tkeep;
  logic         cfg_tx_tvalid;
  logic         cfg_tx_tlast;
  logic         cfg_tx_tready = 1'b1;
  logic [3:0]   reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_ack = '0;
  logic [127:0] reg_rdata = '0;
  logic         counters_ready = 1'b0;
  logic         count_req;
  logic [7:0]   count_index;
  logic         count_ack = 1'b0;
  logic [31:0]  count_data = '0;
  logic         tg_valid = 1'b1;
  logic [26:0]  grid_time = 27'h5a5a5a5;
  logic         ev_served;
  logic         ev_failed;
  logic         ev_dropped;
  logic         scan_en = 1'b0;

  cfg_agent dut (.*);

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // PARTITION REGISTERS: ACK 5 CYCLES AFTER THE AGENT'S REQUEST (EDGE REGISTER, 3 CYCLES, EDGE REGISTER)
  logic [31:0] partition_regs [4][64];
  int          in_flight = 0;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    always @(posedge clk) begin
      if (reg_req[p]) begin
        automatic logic        we = reg_we;
        automatic logic [5:0]  addr = reg_addr;
        automatic logic [31:0] wdata = reg_wdata;
        if (in_flight != 0) begin
          fail("a second register request while one is in flight");
        end
        in_flight++;
        fork
          begin
            repeat (4) @(posedge clk);
            #1;
            if (we) begin
              partition_regs[p][addr] = wdata;
            end
            reg_ack[p] = 1'b1;
            reg_rdata[32*p +: 32] = we ? 32'd0 : partition_regs[p][addr];
            in_flight--;
            @(posedge clk);
            #1;
            reg_ack[p] = 1'b0;
            reg_rdata[32*p +: 32] = 32'hdeadbeef;
          end
        join_none
      end
    end
  end

  // COUNTERS: ANSWER 4 CYCLES AFTER THE REQUEST
  function automatic logic [31:0] counter_value(input int index);
    return 32'hc0de0000 + 32'(index) * 32'd7;
  endfunction

  always @(posedge clk) begin
    if (count_req) begin
      automatic int index = count_index;
      if (!counters_ready) begin
        fail("counter read before the counters are ready");
      end
      fork
        begin
          repeat (3) @(posedge clk);
          #1;
          count_ack = 1'b1;
          count_data = counter_value(index);
          @(posedge clk);
          #1;
          count_ack = 1'b0;
          count_data = '0;
        end
      join_none
    end
  end

  // REFERENCE MODEL OF THE ADDRESS MAP
  logic [31:0] scratch = '0;

  function automatic logic [31:0] read_word(input longint byte_address);
    if (byte_address > 64'hffff) begin
      return '0;
    end
    if (byte_address < 16) begin
      case (byte_address)
        0: return 32'h46544101;
        4: return 32'(LANES);
        8: return scratch;
        default: return {tg_valid, 4'd0, grid_time};
      endcase
    end
    if (byte_address >= 'h1000 && byte_address < 'h1400) begin
      return partition_regs[(byte_address >> 8) & 3][(byte_address >> 2) & 63];
    end
    if (byte_address >= 'h2000 && byte_address < 'h2400) begin
      return counter_value(int'((byte_address >> 2) & 255));
    end
    return '0;
  endfunction

  task automatic write_word(input longint byte_address, input logic [31:0] value);
    if (byte_address == 8) begin
      scratch = value;
    end
    // partition registers are written by the partition model itself
  endtask

  // REQUEST FRAMES
  typedef byte unsigned bytes_t[$];
  bytes_t expected[$];
  int     expected_served = 0;
  int     expected_failed = 0;
  int     expected_dropped = 0;

  // The payload size is the message's own length unless payload is given; pad bytes follow the message
  function automatic bytes_t request(input bit vlan, input int rma_id, input int req_resp, input int read_write,
                                     input longint address, input int length, input int data_words,
                                     input int seed, input int payload = -1, input int pad = 0);
    bytes_t frame;
    int     size;
    size = (payload < 0) ? 12 + 4 * data_words : payload;
    for (int i = 0; i < 6; i++) frame.push_back(8'h02 + 8'(i));            // destination: the agent
    for (int i = 0; i < 6; i++) frame.push_back(8'ha0 + 8'(i + seed));     // source: the controller
    if (vlan) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(8'h3f);
      frame.push_back(8'(seed));
    end
    frame.push_back(8'hae);
    frame.push_back(8'hfe);
    frame.push_back(8'h10);
    frame.push_back(8'h04);
    frame.push_back(8'(size >> 8));
    frame.push_back(8'(size));
    frame.push_back(8'(rma_id));
    frame.push_back(8'((read_write << 4) | req_resp));
    frame.push_back(8'h12);
    frame.push_back(8'(seed));
    for (int i = 5; i >= 0; i--) frame.push_back(8'(address >> (8 * i)));
    frame.push_back(8'(length >> 8));
    frame.push_back(8'(length));
    for (int w = 0; w < data_words; w++) begin
      logic [31:0] value;
      value = 32'h11000000 * 32'(w + 1) ^ 32'(seed * 4099 + w);
      for (int i = 3; i >= 0; i--) frame.push_back(value[8*i +: 8]);
    end
    for (int i = 0; i < pad; i++) frame.push_back(8'(8'ha0 + i));
    return frame;
  endfunction

  function automatic logic [31:0] frame_word(input bytes_t frame, input int first);
    return {frame[first], frame[first+1], frame[first+2], frame[first+3]};
  endfunction

  // The response the model expects; an empty frame means none
  function automatic bytes_t response(input bytes_t frame, input bit failure);
    bytes_t answer;
    int h;
    int read_write;
    int length;
    longint address;
    bit read_ok;
    h = (frame[12] == 8'h81 && frame[13] == 8'h00) ? 18 : 14;
    read_write = frame[h+5] >> 4;
    length = {frame[h+14], frame[h+15]};
    address = 0;
    for (int i = 0; i < 6; i++) address = (address << 8) | frame[h+8+i];
    read_ok = !failure && read_write == 0;
    if (!failure && read_write == 2) begin
      return answer;
    end
    for (int i = 6; i < 12; i++) answer.push_back(frame[i]);
    for (int i = 0; i < 6; i++) answer.push_back(frame[i]);
    if (h == 18) begin
      for (int i = 12; i < 16; i++) answer.push_back(frame[i]);
    end
    answer.push_back(8'hae);
    answer.push_back(8'hfe);
    answer.push_back(8'h10);
    answer.push_back(8'h04);
    answer.push_back(8'((12 + (read_ok ? length : 0)) >> 8));
    answer.push_back(8'(12 + (read_ok ? length : 0)));
    answer.push_back(frame[h+4]);
    answer.push_back(8'((read_write << 4) | (failure ? 2 : 1)));
    for (int i = h + 6; i < h + 16; i++) answer.push_back(frame[i]);
    if (read_ok) begin
      for (int w = 0; w < length / 4; w++) begin
        logic [31:0] value;
        value = read_word(address + 4 * w);
        for (int i = 3; i >= 0; i--) answer.push_back(value[8*i +: 8]);
      end
    end
    return answer;
  endfunction

  // Applies a request to the model in arrival order, as the agent serves them
  task automatic judge(input bytes_t frame, input bit dropped);
    int h;
    int req_resp;
    int read_write;
    int length;
    int message_end;
    longint address;
    bit failure;
    if (dropped) begin
      expected_dropped++;
      return;
    end
    h = (frame.size() >= 14 && frame[12] == 8'h81 && frame[13] == 8'h00) ? 18 : 14;
    if (frame.size() < h + 16) begin
      expected_failed++;
      return;
    end
    // The message ends with its payload size or with the frame, whichever is first
    message_end = h + 4 + {frame[h+2], frame[h+3]};
    if (message_end > frame.size()) begin
      message_end = frame.size();
    end
    if (message_end < h + 16) begin
      expected_failed++;
      return;
    end
    req_resp = frame[h+5] & 15;
    read_write = frame[h+5] >> 4;
    length = {frame[h+14], frame[h+15]};
    address = 0;
    for (int i = 0; i < 6; i++) address = (address << 8) | frame[h+8+i];
    if (req_resp != 0) begin
      expected_failed++;
      return;
    end
    failure = read_write > 2 || address % 4 != 0 || length < 4 || length > 64 || length % 4 != 0 ||
              (read_write != 0 && message_end < h + 16 + length);
    if (failure) begin
      expected_failed++;
    end else begin
      expected_served++;
    end
    expected.push_back(response(frame, failure));
    if (expected[$].size() == 0) begin
      void'(expected.pop_back());
    end
    if (!failure && read_write != 0) begin
      for (int w = 0; w < length / 4; w++) begin
        write_word(address + 4 * w, frame_word(frame, h + 16 + 4 * w));
      end
    end
  endtask

  // Sends a frame beat by beat, with idle cycles between beats when gaps is set
  int gaps = 0;
  task automatic send(input bytes_t frame);
    int beats;
    beats = (frame.size() + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      @(posedge clk);
      #1;
      while (gaps != 0 && $urandom_range(0, 3) == 0) begin
        rma_tvalid = 1'b0;
        @(posedge clk);
        #1;
      end
      rma_tvalid = 1'b1;
      rma_tlast = (b == beats - 1);
      rma_tdata = {8{$urandom_range(0, 255)}};
      rma_tkeep = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * b + k < frame.size()) begin
          rma_tdata[8*k +: 8] = frame[8*b+k];
          rma_tkeep[k] = 1'b1;
        end
      end
    end
    @(posedge clk);
    #1;
    rma_tvalid = 1'b0;
    rma_tlast = 1'b0;
  endtask

  task automatic request_and_wait(input bytes_t frame);
    judge(frame, 1'b0);
    send(frame);
    wait_idle();
  endtask

  int pad_counts[4] = '{8, 12, 20, 31};

  // RESPONSE COLLECTION
  bytes_t  received;
  bytes_t  last_response;
  int      responses = 0;
  int      served = 0;
  int      failed = 0;
  int      dropped = 0;
  logic [63:0] held_data;
  logic        held_pending = 1'b0;

  always @(posedge clk) begin
    served += ev_served;
    failed += ev_failed;
    dropped += ev_dropped;
    if (!rst_n && cfg_tx_tvalid) begin
      fail("response valid in reset");
    end
    // A beat offered and not taken must stay as it is
    if (held_pending && (!cfg_tx_tvalid || cfg_tx_tdata !== held_data)) begin
      fail("response beat changed while the MAC was not ready");
    end
    held_pending = cfg_tx_tvalid && !cfg_tx_tready;
    held_data = cfg_tx_tdata;
    if (cfg_tx_tvalid && cfg_tx_tready) begin
      int kept;
      kept = 0;
      for (int k = 0; k < 8; k++) begin
        if (cfg_tx_tkeep[k]) begin
          if (k != kept) begin
            fail("response keep not contiguous from lane 0");
          end
          kept++;
          received.push_back(cfg_tx_tdata[8*k +: 8]);
        end
      end
      if (!cfg_tx_tlast && cfg_tx_tkeep != 8'hff) begin
        fail("partial keep before the last beat");
      end
      if (cfg_tx_tlast) begin
        responses++;
        if (expected.size() == 0) begin
          fail($sformatf("response %0d not expected", responses));
        end else begin
          bytes_t want;
          want = expected.pop_front();
          if (received != want) begin
            fail($sformatf("response %0d: %0d bytes, expected %0d", responses, received.size(), want.size()));
            for (int i = 0; i < want.size() && i < received.size(); i++) begin
              if (received[i] != want[i]) begin
                $display("  first difference at byte %0d: %h, expected %h", i, received[i], want[i]);
                break;
              end
            end
          end
        end
        last_response = received;
        received.delete();
      end
    end
  end

  // Random backpressure from the MAC
  int stall_percent = 0;
  always @(posedge clk) begin
    #1;
    cfg_tx_tready = ($urandom_range(0, 99) >= stall_percent);
  end

  // A response that never comes is reported and forgotten, so that the checks after it still run
  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(posedge clk);
      waited++;
      if (waited == 5000 && expected.size() != 0) begin
        fail($sformatf("%0d expected responses never came", expected.size()));
        expected.delete();
      end
      quiet = (expected.size() == 0 && !cfg_tx_tvalid && dut.u_serve.state == 0 && !rma_tvalid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 64; r++) begin
        partition_regs[p][r] = 32'(p * 1000 + r);
      end
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Requests wait until the counters are clear
    judge(request(0, 1, 0, 0, 'h2000, 8, 0, 1), 1'b0);
    send(request(0, 1, 0, 0, 'h2000, 8, 0, 1));
    repeat (200) @(posedge clk);
    if (responses != 0 || cfg_tx_tvalid) begin
      fail("response before the counters are ready");
    end
    counters_ready = 1'b1;
    wait_idle();

    // TOP REGISTERS
    request_and_wait(request(0, 2, 0, 0, 'h0, 16, 0, 2));
    request_and_wait(request(0, 3, 0, 1, 'h8, 4, 1, 3));
    request_and_wait(request(0, 4, 0, 0, 'h8, 4, 0, 4));
    request_and_wait(request(1, 5, 0, 2, 'h8, 4, 1, 5));
    request_and_wait(request(1, 6, 0, 0, 'h4, 16, 0, 6));

    // BYTE H+5: READ/WRITE IN BITS 7:4, REQ/RESP IN BITS 3:0
    // Checked against literal bytes as well as the model, so that the model cannot share a swapped layout with the
    // agent. Byte h+5 is byte 19 and the data starts at byte 30 in an untagged frame.
    begin
      bytes_t frame;
      frame = request(0, 'h5c, 0, 1, 'h8, 4, 1, 35);
      {frame[30], frame[31], frame[32], frame[33]} = 32'hc0ffee0e;
      if (frame[19] != 8'h10) begin
        fail($sformatf("bench: a write request has byte h+5 %h, expected 10", frame[19]));
      end
      last_response.delete();
      request_and_wait(frame);
      if (last_response.size() != 30 || last_response[19] != 8'h11) begin
        fail($sformatf("write request 0x10: %0d response bytes, byte h+5 %h, expected 30 bytes and 11",
                       last_response.size(), last_response[19]));
      end
      frame = request(0, 'h5d, 0, 0, 'h8, 4, 0, 36);
      last_response.delete();
      request_and_wait(frame);
      if (last_response.size() != 34 || last_response[19] != 8'h01 ||
          {last_response[30], last_response[31], last_response[32], last_response[33]} != 32'hc0ffee0e) begin
        fail($sformatf("read request 0x00 after the write: %0d response bytes, byte h+5 %h, %s",
                       last_response.size(), last_response[19], "expected 34 bytes, 01 and data c0ffee0e"));
      end
      // 0x01 is a read response: ignored, no answer, SCRATCH unchanged
      frame = request(0, 'h5e, 0, 1, 'h8, 4, 1, 37);
      frame[19] = 8'h01;
      last_response.delete();
      request_and_wait(frame);
      if (last_response.size() != 0) begin
        fail("byte h+5 0x01 (a read response) was answered");
      end
      frame = request(0, 'h5f, 0, 0, 'h8, 4, 0, 38);
      last_response.delete();
      request_and_wait(frame);
      if ({last_response[30], last_response[31], last_response[32], last_response[33]} != 32'hc0ffee0e) begin
        fail("byte h+5 0x01 (a read response) changed SCRATCH");
      end
    end

    // PAYLOAD SIZE: BYTES PAST IT ARE PADDING, NEVER DATA
    // Partition 0's GAIN0 and GAIN1 (words 4 and 5) must keep their values through every write that fails
    begin
      bytes_t frame;
      logic [31:0] gain0;
      logic [31:0] gain1;
      gain0 = partition_regs[0][4];
      gain1 = partition_regs[0][5];
      foreach (pad_counts[n]) begin
        frame = request(n % 2, 'h60 + n, 0, 1, 'h1010, 8, 1, 60 + n, -1, pad_counts[n]);
        last_response.delete();
        request_and_wait(frame);
        if (partition_regs[0][4] != gain0 || partition_regs[0][5] != gain1) begin
          fail($sformatf("write of 4 data bytes and %0d of padding, length 8: GAIN0 %h GAIN1 %h, expected %h %h",
                         pad_counts[n], partition_regs[0][4], partition_regs[0][5], gain0, gain1));
        end
        if (last_response.size() < 20 || last_response[last_response.size() - 11] != 8'h12) begin
          fail($sformatf("write of 4 data bytes and %0d of padding, length 8: no Failure response", pad_counts[n]));
        end
      end
      // payload size 19 ends one byte inside the 8 data bytes
      frame = request(0, 'h66, 0, 1, 'h1010, 8, 2, 66, 19, 5);
      request_and_wait(frame);
      if (partition_regs[0][4] != gain0 || partition_regs[0][5] != gain1) begin
        fail("write whose payload size ends inside its data changed GAIN0 or GAIN1");
      end
      // payload size 20 holds the 8 data bytes exactly, and the padding after them is not written
      frame = request(0, 'h67, 0, 1, 'h1010, 8, 2, 67, 20, 12);
      request_and_wait(frame);
      if (partition_regs[0][4] != frame_word(frame, 30) || partition_regs[0][5] != frame_word(frame, 34)) begin
        fail("write whose payload size holds its data: GAIN0 or GAIN1 not written from the data");
      end
      // reads: a payload size under 12 leaves the request without its length, so it is too short
      for (int size = 0; size <= 12; size += 1) begin
        frame = request(size % 2, 'h70 + size, 0, 0, 'h0, 12, 0, 70 + size, size, 20);
        last_response.delete();
        request_and_wait(frame);
        if (size < 12 && last_response.size() != 0) begin
          fail($sformatf("read with payload size %0d: %0d response bytes, expected none", size, last_response.size()));
        end
        if (size == 12 && last_response.size() != 42) begin
          fail($sformatf("read with payload size 12: %0d response bytes, expected 42", last_response.size()));
        end
      end
      // a payload size of 136 runs past the frame's end; its low 7 bits alone would make it 8 and too short
      frame = request(0, 'h7d, 0, 0, 'h0, 12, 0, 83, 136, 4);
      last_response.delete();
      request_and_wait(frame);
      if (last_response.size() != 42) begin
        fail($sformatf("read with payload size 136: %0d response bytes, expected 42", last_response.size()));
      end
    end

    // PARTITION REGISTERS, TAGGED AND UNTAGGED, 4 TO 64 BYTES
    request_and_wait(request(1, 7, 0, 1, 'h1200, 64, 16, 7));
    request_and_wait(request(0, 8, 0, 0, 'h1200, 64, 0, 8));
    request_and_wait(request(0, 9, 0, 1, 'h13f8, 12, 3, 9));
    request_and_wait(request(1, 10, 0, 0, 'h13f0, 32, 0, 10));
    request_and_wait(request(0, 11, 0, 2, 'h1104, 8, 2, 11));
    request_and_wait(request(1, 12, 0, 0, 'h1100, 20, 0, 12));

    // COUNTERS: READ ONLY
    request_and_wait(request(0, 13, 0, 0, 'h2000 + 4 * 188, 28, 0, 13));
    request_and_wait(request(1, 14, 0, 1, 'h2000 + 4 * 3, 8, 2, 14));
    request_and_wait(request(0, 15, 0, 0, 'h2000 + 4 * 3, 8, 0, 15));

    // UNMAPPED: ZERO
    request_and_wait(request(0, 16, 0, 0, 'h0fff8, 16, 0, 16));
    request_and_wait(request(0, 17, 0, 0, 'h100000000, 8, 0, 17));
    request_and_wait(request(0, 18, 0, 0, 'h1400, 8, 0, 18));
    request_and_wait(request(0, 32, 0, 0, 'h11000, 8, 0, 32));
    // Only SCRATCH takes a write among the top registers
    request_and_wait(request(1, 33, 0, 1, 'h0, 16, 4, 33));
    request_and_wait(request(0, 34, 0, 0, 'h0, 16, 0, 34));

    // FAILURES
    request_and_wait(request(0, 19, 0, 0, 'h0, 0, 0, 19));
    request_and_wait(request(0, 20, 0, 0, 'h0, 68, 0, 20));
    request_and_wait(request(1, 21, 0, 1, 'h8, 1400, 0, 21));
    request_and_wait(request(0, 22, 0, 0, 'h0, 6, 0, 22));
    request_and_wait(request(0, 23, 0, 0, 'h2, 4, 0, 23));
    request_and_wait(request(0, 24, 0, 3, 'h0, 4, 0, 24));
    request_and_wait(request(0, 25, 0, 2, 'h8, 5, 0, 25));
    request_and_wait(request(1, 26, 0, 1, 'h8, 16, 2, 26));
    // Ignored: a response, and frames too short for their header
    request_and_wait(request(0, 27, 1, 0, 'h0, 4, 0, 27));
    begin
      bytes_t cut;
      cut = request(0, 28, 0, 0, 'h0, 4, 0, 28);
      cut = cut[0:28];
      request_and_wait(cut);
      cut = request(1, 29, 0, 0, 'h0, 4, 0, 29);
      cut = cut[0:20];
      request_and_wait(cut);
      cut = request(0, 30, 0, 0, 'h0, 4, 0, 30);
      cut = cut[0:6];
      request_and_wait(cut);
    end
    // Padded to the Ethernet minimum
    begin
      bytes_t padded;
      padded = request(1, 31, 0, 0, 'h0, 4, 0, 31);
      while (padded.size() < 60) padded.push_back(8'h55);
      request_and_wait(padded);
    end

    // QUEUE: one in service, one waiting, the rest dropped
    stall_percent = 100;
    begin
      bytes_t first;
      bytes_t second;
      first = request(0, 40, 0, 0, 'h1000, 64, 0, 40);
      second = request(1, 41, 0, 0, 'h2000, 64, 0, 41);
      judge(first, 1'b0);
      judge(second, 1'b0);
      send(first);
      send(second);
      for (int n = 0; n < 3; n++) begin
        bytes_t extra;
        extra = request(0, 42 + n, 0, 0, 'h0, 4, 0, 42 + n);
        judge(extra, 1'b1);
        send(extra);
      end
      repeat (300) @(posedge clk);
    end
    stall_percent = 0;
    wait_idle();

    // BACK TO BACK, WITH GAPS AND BACKPRESSURE
    stall_percent = 30;
    gaps = 1;
    for (int n = 0; n < 60; n++) begin
      bytes_t frame;
      int kind;
      kind = $urandom_range(0, 5);
      case (kind)
        0: frame = request($urandom_range(0, 1), n, 0, 0, 'h1000 + 4 * $urandom_range(0, 255), 4 * $urandom_range(1, 16), 0, n);
        1: begin
          int words;
          words = $urandom_range(1, 16);
          frame = request($urandom_range(0, 1), n, 0, $urandom_range(1, 2), 'h1000 + 4 * $urandom_range(0, 240), 4 * words, words, n);
        end
        2: frame = request($urandom_range(0, 1), n, 0, 0, 'h2000 + 4 * $urandom_range(0, 250), 4 * $urandom_range(1, 16), 0, n);
        3: frame = request($urandom_range(0, 1), n, 0, 0, 4 * $urandom_range(0, 3), 4 * $urandom_range(1, 4), 0, n);
        4: frame = request($urandom_range(0, 1), n, 0, $urandom_range(0, 4), 'h8, 4 * $urandom_range(0, 20), 1, n);
        default: frame = request($urandom_range(0, 1), n, 0, 1, 'h8, 4, 1, n);
      endcase
      request_and_wait(frame);
    end
    gaps = 0;
    stall_percent = 0;

    // Back to back with no gap: the second waits and is served
    begin
      bytes_t first;
      bytes_t second;
      first = request(0, 90, 0, 0, 'h1000, 16, 0, 90);
      second = request(0, 91, 0, 0, 'h1010, 16, 0, 91);
      judge(first, 1'b0);
      judge(second, 1'b0);
      send(first);
      send(second);
      wait_idle();
    end

    repeat (50) @(posedge clk);
    $display("responses %0d, served %0d (expected %0d), failed %0d (expected %0d), dropped %0d (expected %0d)",
             responses, served, expected_served, failed, expected_failed, dropped, expected_dropped);
    if (served != expected_served || failed != expected_failed || dropped != expected_dropped) begin
      fail("event counts differ from the model");
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d responses never came", expected.size()));
    end
    if (errors == 0 && responses > 60) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

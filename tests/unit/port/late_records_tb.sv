// Drives the partition with one run of tests/unit/port/late_records.py and prints its egress and events.
`timescale 1ns/1ps

module late_records_tb;
  import fta_pkg::*;

  // DUT PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [1:0]               port_id = 2'd0;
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
  logic                     tg_valid = 1'b0;
  logic [1:0]               tg_strobe = '0;
  logic [2*TAG_BITS-1:0]    tg_next_tag = '0;
  logic [2*REMAIN_BITS-1:0] tg_remain = '0;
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
  logic [PORT_CHAINS-1:0]   scan_out;

  fta_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_id         (port_id),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tvalid       (rx_tvalid),
    .rx_tlast        (rx_tlast),
    .rx_tready       (rx_tready),
    .iq_valid        (iq_valid),
    .iq_cc           (iq_cc),
    .iq_first        (iq_first),
    .iq_i            (iq_i),
    .iq_q            (iq_q),
    .tg_valid        (tg_valid),
    .tg_strobe       (tg_strobe),
    .tg_next_tag     (tg_next_tag),
    .tg_remain       (tg_remain),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .ev_accepted     (ev_accepted),
    .ev_lost         (ev_lost),
    .ev_duplicate    (ev_duplicate),
    .ev_early        (ev_early),
    .ev_late         (ev_late),
    .ev_overflow     (ev_overflow),
    .ev_late_record  (ev_late_record),
    .ev_released     (ev_released),
    .ev_frame_drop   (ev_frame_drop),
    .ev_section_drop (ev_section_drop),
    .ev_rma_drop     (ev_rma_drop),
    .rma_tdata       (rma_tdata),
    .rma_tkeep       (rma_tkeep),
    .rma_tvalid      (rma_tvalid),
    .rma_tlast       (rma_tlast),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // CASE DATA
  string       folder;
  int          end_cycle;
  int          reset_start[$];
  int          reset_release[$];
  int          rx_offer[$];
  logic [63:0] rx_data[$];
  logic [7:0]  rx_keep[$];
  logic        rx_last[$];
  int          strobe_cycle[$];
  int          strobe_carrier[$];
  logic [15:0] strobe_tag[$];
  int          valid_cycle[$];
  logic        valid_value[$];
  int          request_cycle[$];
  logic        request_write[$];
  logic [5:0]  request_address[$];
  logic [31:0] request_data[$];

  function automatic int open_case(string name);
    int    handle;
    string header;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: case file %s/%s cannot be opened", folder, name);
      $finish;
    end
    void'($fgets(header, handle));
    return handle;
  endfunction

  task automatic read_cases();
    int          handle;
    int          a, b, c;
    logic [63:0] word;
    logic [31:0] value;

    handle = open_case("run.txt");
    void'($fscanf(handle, "%d %d", a, end_cycle));
    port_id = a[1:0];
    $fclose(handle);
    handle = open_case("resets.txt");
    while ($fscanf(handle, "%d %d", a, b) == 2) begin
      reset_start.push_back(a);
      reset_release.push_back(b);
    end
    $fclose(handle);
    handle = open_case("rx.txt");
    while ($fscanf(handle, "%d %h %h %d", a, word, b, c) == 4) begin
      rx_offer.push_back(a);
      rx_data.push_back(word);
      rx_keep.push_back(b[7:0]);
      rx_last.push_back(c[0]);
    end
    $fclose(handle);
    handle = open_case("strobes.txt");
    while ($fscanf(handle, "%d %d %h", a, b, c) == 3) begin
      strobe_cycle.push_back(a);
      strobe_carrier.push_back(b);
      strobe_tag.push_back(c[15:0]);
    end
    $fclose(handle);
    handle = open_case("valid.txt");
    while ($fscanf(handle, "%d %d", a, b) == 2) begin
      valid_cycle.push_back(a);
      valid_value.push_back(b[0]);
    end
    $fclose(handle);
    handle = open_case("reg.txt");
    while ($fscanf(handle, "%d %d %h %h", a, b, c, value) == 4) begin
      request_cycle.push_back(a);
      request_write.push_back(b[0]);
      request_address.push_back(c[5:0]);
      request_data.push_back(value);
    end
    $fclose(handle);
  endtask

  // TIME GRID, AS THE PARTITION BENCH DRIVES IT
  // tg_next_tag names the carrier's first strobe at or after this cycle, and tg_remain counts samples to it
  function automatic longint samples_at(int cycle);
    return longint'(cycle) * 3072 / 11750;
  endfunction

  int strobe_index[2] = '{0, 0};

  task automatic drive_grid(int cycle);
    int index;
    tg_valid = 1'b0;
    for (int k = 0; k < valid_cycle.size(); k++) begin
      if (valid_cycle[k] <= cycle) tg_valid = valid_value[k];
    end
    for (int c = 0; c < 2; c++) begin
      index = strobe_index[c];
      while (index < strobe_cycle.size() && (strobe_carrier[index] != c || strobe_cycle[index] < cycle)) index++;
      strobe_index[c] = index;
      if (index >= strobe_cycle.size()) begin
        $display("BENCH FAIL: no strobe of carrier %0d after cycle %0d", c, cycle);
        $finish;
      end
      tg_strobe[c] = (strobe_cycle[index] == cycle);
      tg_next_tag[16*c +: 16] = strobe_tag[index];
      tg_remain[14*c +: 14] = 14'(samples_at(strobe_cycle[index]) - samples_at(cycle));
    end
  endtask

  function automatic logic in_reset(int cycle);
    for (int k = 0; k < reset_start.size(); k++) begin
      if (cycle >= reset_start[k] && cycle < reset_release[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // STIMULUS
  int cycle = -1;
  int rx_pointer = 0;
  int rx_previous = -1;
  int request_pointer = 0;
  int stalls = 0;

  task automatic drive_inputs();
    rst_n = !in_reset(cycle);
    drive_grid(cycle);
    reg_req = 1'b0;
    if (request_pointer < request_cycle.size() && request_cycle[request_pointer] == cycle) begin
      reg_req = 1'b1;
      reg_we = request_write[request_pointer];
      reg_addr = request_address[request_pointer];
      reg_wdata = request_data[request_pointer];
      request_pointer++;
    end
    rx_tvalid = rx_pointer < rx_offer.size() && cycle >= rx_offer[rx_pointer] && cycle > rx_previous;
    if (rx_tvalid) begin
      rx_tdata = rx_data[rx_pointer];
      rx_tkeep = rx_keep[rx_pointer];
      rx_tlast = rx_last[rx_pointer];
    end
  endtask

  // PRINT
  // Every element and every event pulse, for the run's judge
  task automatic print_outputs();
    string names[7] = '{"accepted", "duplicate", "early", "late", "overflow", "late_record", "released"};
    logic [1:0] pulses[7];
    pulses = '{ev_accepted, ev_duplicate, ev_early, ev_late, ev_overflow, ev_late_record, ev_released};
    if (iq_valid) begin
      $display("IQ %0d %0d %0d %h %h", cycle, iq_cc, iq_first, iq_i, iq_q);
    end
    for (int kind = 0; kind < 7; kind++) begin
      for (int c = 0; c < 2; c++) begin
        if (pulses[kind][c]) $display("EV %0d %s %0d", cycle, names[kind], c);
      end
    end
    if (rx_tvalid && rx_tready) begin
      rx_pointer++;
      rx_previous = cycle;
    end else if (rx_tvalid) begin
      stalls++;
    end
  endtask

  // MAIN
  always #(8.51 / 2.0) clk = ~clk;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("BENCH FAIL: no +case=FOLDER");
      $finish;
    end
    read_cases();
    $display("RUN %s: LANES %0d, %0d cycles, %0d beats, %0d strobes", folder, LANES, end_cycle, rx_offer.size(),
             strobe_cycle.size());
    forever begin
      @(posedge clk);
      cycle++;
      #1;
      drive_inputs();
      @(negedge clk);
      print_outputs();
      if (cycle >= end_cycle) begin
        $display("END %0d beats %0d of %0d stalls %0d", cycle, rx_pointer, rx_offer.size(), stalls);
        $finish;
      end
    end
  end

endmodule

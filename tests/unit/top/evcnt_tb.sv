`timescale 1ns/1ps
// Self-checking bench of the event counters: worst-case bursts, the reset sweep and reads against a reference count.
module evcnt_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = ~clk;

  // DUT
  logic [7:0]  ev_accepted = '0;
  logic [55:0] ev_lost = '0;
  logic [7:0]  ev_duplicate = '0;
  logic [7:0]  ev_early = '0;
  logic [7:0]  ev_late = '0;
  logic [7:0]  ev_overflow = '0;
  logic [7:0]  ev_late_record = '0;
  logic [7:0]  ev_released = '0;
  logic [3:0]  ev_frame_drop = '0;
  logic [3:0]  ev_section_drop = '0;
  logic [3:0]  ev_rma_drop = '0;
  logic        ev_rma_served = 1'b0;
  logic        ev_rma_failed = 1'b0;
  logic        ev_rma_queue_drop = 1'b0;
  logic        read_req = 1'b0;
  logic [7:0]  read_index = '0;
  logic        read_ack;
  logic [31:0] read_data;
  logic        sweep_done;
  logic        scan_en = 1'b0;

  evcnt dut (.*);

  // REFERENCE COUNTS, TAKEN AT THE EDGE THAT SAMPLES THE EVENTS
  longint reference [256];
  int     history [1024][256];
  int     cycle = 0;
  int     errors = 0;
  int     reads_checked = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        reference[i] = 0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 2; c++) begin
          int base;
          base = 32 * p + 16 * c;
          reference[base + 0] += ev_accepted[2*p+c];
          reference[base + 1] += ev_lost[14*p+7*c +: 7];
          reference[base + 2] += ev_duplicate[2*p+c];
          reference[base + 3] += ev_early[2*p+c];
          reference[base + 4] += ev_late[2*p+c];
          reference[base + 5] += ev_overflow[2*p+c];
          reference[base + 6] += ev_late_record[2*p+c];
          reference[base + 7] += ev_released[2*p+c];
        end
        reference[128 + 16 * p + 0] += ev_frame_drop[p];
        reference[128 + 16 * p + 1] += ev_section_drop[p];
        reference[128 + 16 * p + 2] += ev_rma_drop[p];
      end
      reference[192] += ev_rma_served;
      reference[193] += ev_rma_failed;
      reference[194] += ev_rma_queue_drop;
    end
    for (int i = 0; i < 256; i++) begin
      history[cycle % 1024][i] = int'(reference[i]);
    end
  end

  // STIMULUS
  task automatic drive(input int mode);
    // mode 0: quiet, 1: every source at its highest rate, 2: random
    for (int k = 0; k < 8; k++) begin
      ev_accepted[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 3) == 0);
      ev_duplicate[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 7) == 0);
      ev_early[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 5) == 0);
      ev_late[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 5) == 0);
      ev_overflow[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 9) == 0);
      ev_late_record[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 9) == 0);
      ev_released[k] = (mode == 1) || (mode == 2 && $urandom_range(0, 99) == 0);
      ev_lost[7*k +: 7] = (mode == 1) ? 7'd127 : (mode == 2 && $urandom_range(0, 3) == 0) ? 7'($urandom_range(1, 127)) : 7'd0;
    end
    for (int p = 0; p < 4; p++) begin
      ev_frame_drop[p] = (mode == 1) || (mode == 2 && $urandom_range(0, 1) == 0);
      ev_section_drop[p] = (mode == 1) || (mode == 2 && $urandom_range(0, 3) == 0);
      ev_rma_drop[p] = (mode == 1) || (mode == 2 && $urandom_range(0, 3) == 0);
    end
    ev_rma_served = (mode == 1) || (mode == 2 && $urandom_range(0, 3) == 0);
    ev_rma_failed = (mode == 1) || (mode == 2 && $urandom_range(0, 3) == 0);
    ev_rma_queue_drop = (mode == 1) || (mode == 2 && $urandom_range(0, 3) == 0);
  endtask

  int traffic_mode = 0;
  always @(posedge clk) begin
    #1;
    drive(traffic_mode);
  end

  // One read in flight; the answer must hold every event at least 1,000 cycles old and none not yet sent
  task automatic read_counter(input int index);
    int issued;
    int latency;
    longint low;
    longint high;
    @(posedge clk);
    #1;
    read_req = 1'b1;
    read_index = 8'(index);
    issued = cycle;
    @(posedge clk);
    #1;
    read_req = 1'b0;
    latency = 0;
    while (!read_ack && latency < 50) begin
      @(posedge clk);
      #1;
      latency++;
    end
    if (!read_ack) begin
      fail($sformatf("read of counter %0d not answered", index));
      return;
    end
    high = reference[index];
    low = (issued >= 1000 + 2) ? history[(issued - 1000) % 1024][index] : 0;
    reads_checked++;
    if ($isunknown(read_data)) begin
      fail($sformatf("counter %0d read an unknown value", index));
    end
    if (longint'(read_data) < low || longint'(read_data) > high) begin
      fail($sformatf("counter %0d read %0d, expected between %0d (1,000 cycles before) and %0d", index, read_data,
                     low, high));
    end
  endtask

  task automatic read_all_exact(input string name);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      read_counter(i);
      if (longint'(read_data) !== reference[i]) begin
        mismatches++;
        fail($sformatf("%s: counter %0d read %0d, reference %0d", name, i, read_data, reference[i]));
      end
    end
    $display("%s: 256 counters read back, %0d differ from the reference", name, mismatches);
  endtask

  // READ IN THE FIRST CYCLE AFTER THE SWEEP
  // Word 255 has no source and is the last word bank 1's sweep writes, so it must read exactly 0. Called
  // just after the edge that ends the sweep.
  int first_reads_checked = 0;

  task automatic read_first_cycle(input int index);
    int latency;
    read_req = 1'b1;
    read_index = 8'(index);
    @(posedge clk);
    #1;
    read_req = 1'b0;
    latency = 0;
    while (!read_ack && latency < 50) begin
      @(posedge clk);
      #1;
      latency++;
    end
    if (!read_ack) begin
      fail($sformatf("first read after the sweep: counter %0d not answered", index));
    end else if (read_data !== 32'd0) begin
      fail($sformatf("first read after the sweep: counter %0d read %h, expected the cleared value 0", index,
                     read_data));
    end else begin
      first_reads_checked++;
    end
  endtask

  // Planted fault for the run script: bank 1's write-data gate held closed through reset and the sweep
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "din_gate_closed") begin
      $display("fault din_gate_closed: bank 1 write-data gate closed until the sweep ends");
      force dut.u_bank1.din_load = 1'b0;
      wait (sweep_done === 1'b1);
      release dut.u_bank1.din_load;
    end
    // A pre-counter gate that stays closed while rst_n is 0: from a random start with reset held from time
    // zero, its pre-counters keep their start values and the counters read them back
    if (fault == "pre_gate_closed_in_reset") begin
      $display("fault pre_gate_closed_in_reset: bank 0's first pre-counter gate closed until reset ends");
      force dut.u_bank0.g_group[0].u_gate.enable = 1'b0;
      wait (rst_n === 1'b1);
      release dut.u_bank0.g_group[0].u_gate.enable;
    end
  end

  int sweep_cycles;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    // Worst case from the first cycle after reset: through the sweep and beyond
    traffic_mode = 1;
    fork
      begin
        sweep_cycles = 0;
        while (!sweep_done) begin
          if (read_ack) begin
            fail("read answered during the sweep");
          end
          @(posedge clk);
          sweep_cycles++;
        end
      end
      begin
        while (sweep_done !== 1'b1) begin
          @(posedge clk);
          #1;
        end
        read_first_cycle(255);
      end
    join
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    if (sweep_cycles > 260) begin
      fail("sweep longer than 260 cycles");
    end
    // Reads back to back on both banks during the burst
    for (int n = 0; n < 400; n++) begin
      read_counter((n * 37 + 11) % 256);
    end
    traffic_mode = 0;
    repeat (1000) @(posedge clk);
    read_all_exact("burst");

    // Random traffic with reads in the middle
    traffic_mode = 2;
    for (int n = 0; n < 300; n++) begin
      read_counter($urandom_range(0, 255));
      repeat ($urandom_range(0, 20)) @(posedge clk);
    end
    traffic_mode = 0;
    repeat (1000) @(posedge clk);
    read_all_exact("random");

    // Reset in mid-traffic: counting restarts from zero and the sweep keeps the events that come with it
    traffic_mode = 2;
    repeat (500) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    traffic_mode = 1;
    repeat (2000) @(posedge clk);
    traffic_mode = 0;
    repeat (1000) @(posedge clk);
    read_all_exact("after_reset");

    $display("reads checked %0d, first reads after the sweep %0d", reads_checked, first_reads_checked);
    if (errors == 0 && reads_checked > 1400 && first_reads_checked == 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Self-checking bench of the time grid against a sample-clock reference of absolute time.
module tgrid_tb;
  import fta_pkg::*;
  import tgrid_pkg::*;

  // CLOCKS, ASYNCHRONOUS
  logic clk = 1'b0;
  logic samp_clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = ~clk;
  // The sample clock runs 0.2% slow and wanders by up to 0.3 ns an edge, so the clocks meet at every phase
  initial begin
    #3.1;
    forever begin
      int wander;
      wander = int'($urandom_range(0, 600)) - 300;
      #(16.308 + wander / 1000.0);
      samp_clk = ~samp_clk;
    end
  end

  // DUT
  logic                     epoch_load = 1'b0;
  logic [TIME_BITS-1:0]     epoch_sample = '0;
  logic                     tg_valid;
  logic [1:0]               tg_strobe;
  logic [2*TAG_BITS-1:0]    tg_next_tag;
  logic [2*REMAIN_BITS-1:0] tg_remain;
  logic [TIME_BITS-1:0]     grid_time;

  tgrid dut (
    .clk          (clk),
    .samp_clk     (samp_clk),
    .rst_clk_n    (rst_n),
    .rst_samp_n   (rst_n),
    .scan_en      (1'b0),
    .epoch_load   (epoch_load),
    .epoch_sample (epoch_sample),
    .tg_valid     (tg_valid),
    .tg_strobe    (tg_strobe),
    .tg_next_tag  (tg_next_tag),
    .tg_remain    (tg_remain),
    .grid_time    (grid_time)
  );

  // REFERENCE NUMEROLOGY
  function automatic int boundary(input int tag);
    int frame;
    int subframe;
    int symbol;
    int in_subframe;
    frame = (tag >> 8) & 255;
    subframe = (tag >> 4) & 15;
    symbol = tag & 15;
    in_subframe = (symbol >= 7) ? 15360 : 0;
    if (symbol % 7 != 0) begin
      in_subframe += 2208 + (symbol % 7 - 1) * 2192;
    end
    return frame * 307200 + subframe * 30720 + in_subframe;
  endfunction

  function automatic int wrap(input longint t);
    longint r;
    r = t % SAMPLES_PER_CYCLE;
    if (r < 0) begin
      r += SAMPLES_PER_CYCLE;
    end
    return int'(r);
  endfunction

  function automatic int strobe_time(input int tag, input int carrier);
    return wrap(longint'(boundary(tag)) - STROBE_LEAD + carrier * CARRIER1_OFFSET);
  endfunction

  // Tag of the symbol that holds the shifted time u, and the offset in it
  function automatic int tag_at(input int u, output int offset);
    int frame;
    int rest;
    int subframe;
    int symbol;
    int length;
    frame = u / 307200;
    rest = u % 307200;
    subframe = rest / 30720;
    rest = rest % 30720;
    symbol = (rest >= 15360) ? 7 : 0;
    rest = rest % 15360;
    length = 2208;
    while (rest >= length) begin
      rest -= length;
      symbol++;
      length = 2192;
    end
    offset = rest;
    return (frame << 8) | (subframe << 4) | symbol;
  endfunction

  function automatic int symbol_index(input int tag);
    return ((tag >> 8) & 255) * 140 + ((tag >> 4) & 15) * 14 + (tag & 15);
  endfunction

  function automatic int tag_after(input int tag, input int steps);
    int index;
    int frame;
    int rest;
    index = (symbol_index(tag) + steps) % 35840;
    frame = index / 140;
    rest = index % 140;
    return (frame << 8) | ((rest / 14) << 4) | (rest % 14);
  endfunction

  // REFERENCE TIME ON THE SAMPLE CLOCK
  int  reference_time = 0;
  bit  reference_valid = 1'b0;
  bit  load_crossing = 1'b0;          // a load taken on samp_clk that the grid has not seen yet
  int  cycle = 0;
  always @(posedge samp_clk) begin
    if (epoch_load) begin
      reference_time <= wrap(longint'(epoch_sample) + 1);
      reference_valid <= 1'b1;
      load_crossing = 1'b1;
    end else begin
      reference_time <= wrap(longint'(reference_time) + 1);
    end
  end

  // CHECKS EVERY CYCLE
  int  errors = 0;
  int  checks = 0;
  int  strobes [2];
  int  last_strobed [2];
  bit  last_strobed_valid [2];
  int  last_strobe_cycle = -100000;
  int  load_cycle = 0;
  int  expected_first [2];
  bit  expect_first [2];
  bit  no_repeat = 1'b1;
  int  released [int];
  int  skips = 0;
  int  apply_cycle = 0;
  int  applies = 0;
  int  lost_passed_over = 0;
  int  step_old_next [2];
  bit  step_checked [2] = '{1'b0, 1'b0};
  int  step_old_time = 0;
  int  step_new_time = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tg_valid) begin
      int lag;
      lag = wrap(longint'(reference_time) - grid_time);
      checks++;
      // The grid follows a load only once the load has taken effect
      if (lag > 1 && dut.state == dut.IDLE && !load_crossing && cycle - apply_cycle > 5) begin
        fail($sformatf("grid time %0d lags the reference %0d by %0d samples", grid_time, reference_time, lag));
      end
      for (int c = 0; c < 2; c++) begin
        int next;
        int remain;
        int expected_remain;
        next = int'(tg_next_tag[16*c +: 16]);
        remain = int'(tg_remain[14*c +: 14]);
        expected_remain = wrap(longint'(strobe_time(next, c)) - grid_time);
        // remain must equal the samples from the grid time to the strobe of the tag it names
        if (remain != expected_remain) begin
          fail($sformatf("carrier %0d remain %0d, expected %0d for tag %h at time %0d", c, remain,
                         expected_remain, next, grid_time));
        end
        if (tg_strobe[c]) begin
          strobes[c]++;
          if (remain != 0) begin
            fail($sformatf("carrier %0d strobe with remain %0d", c, remain));
          end
          if (expect_first[c] && next != expected_first[c]) begin
            fail($sformatf("carrier %0d first strobe after the load is %h, expected %h", c, next, expected_first[c]));
          end
          // a step forward loses only the symbols whose points it passes over, from the old next strobe to this one
          if (expect_first[c] && step_checked[c] &&
              wrap(longint'(step_new_time) - step_old_time) < SAMPLES_PER_CYCLE / 2) begin
            for (int k = 0; k < 35840 && tag_after(step_old_next[c], k) != next; k++) begin
              int point;
              int passed;
              point = strobe_time(tag_after(step_old_next[c], k), c);
              passed = wrap(longint'(point) - step_old_time);
              if (passed == 0 || passed > wrap(longint'(step_new_time) - step_old_time)) begin
                fail($sformatf("carrier %0d symbol %h lost, its point %0d not passed over by the step from %0d to %0d",
                               c, tag_after(step_old_next[c], k), point, step_old_time, step_new_time));
              end
              lost_passed_over++;
            end
          end
          expect_first[c] = 1'b0;
          if (no_repeat && released.exists(next * 2 + c)) begin
            fail($sformatf("carrier %0d tag %h released twice", c, next));
          end
          released[next * 2 + c] = 1;
          last_strobed[c] = next;
          last_strobed_valid[c] = 1'b1;
          // every strobe, of either carrier, comes after the drain of the one before
          if (cycle - last_strobe_cycle < DRAIN_CYCLES) begin
            fail($sformatf("carrier %0d strobe %0d cycles after the last one", c, cycle - last_strobe_cycle));
          end
          last_strobe_cycle = cycle;
        end
      end
    end else if (|tg_strobe) begin
      fail("strobe while the grid is not valid");
    end
    if (dut.load_seen) begin
      load_crossing = 1'b0;
    end
  end

  // Expected first strobe tags, judged where a load takes effect. The symbols between the old next strobe and the
  // new one are lost only when the step passes over their strobe points.
  always @(posedge clk) begin
    if (dut.apply_load) begin
      int new_time;
      int old_time;
      new_time = int'(dut.target);
      old_time = int'(grid_time);
      apply_cycle = cycle;
      applies++;
      if (cycle - last_strobe_cycle < DRAIN_CYCLES) begin
        fail($sformatf("a load takes effect %0d cycles after the last strobe", cycle - last_strobe_cycle));
      end
      for (int c = 0; c < 2; c++) begin
        int offset;
        int natural;
        natural = tag_after(tag_at(wrap(longint'(new_time) + STROBE_LEAD - c * CARRIER1_OFFSET), offset), 1);
        expected_first[c] = natural;
        if (last_strobed_valid[c]) begin
          int ahead;
          ahead = (symbol_index(last_strobed[c]) - symbol_index(natural) + 35840) % 35840;
          if (ahead <= 3) begin
            expected_first[c] = tag_after(last_strobed[c], 1);
            skips++;
          end
          $display("carrier %0d: last released %h, first boundary ahead %h, expected first strobe %h", c,
                   last_strobed[c], natural, expected_first[c]);
        end
        // the symbols skipped up to the first strobe after the load are checked when that strobe comes
        step_old_next[c] = int'(tg_next_tag[16*c +: 16]);
        step_checked[c] = tg_valid;
        step_old_time = old_time;
        step_new_time = new_time;
        expect_first[c] = 1'b1;
      end
    end
  end

  // STIMULUS
  task automatic load(input int sample);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b1;
    epoch_sample = TIME_BITS'(sample);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b0;
    load_cycle = cycle;
  endtask

  task automatic samples(input int count);
    repeat (count) @(posedge samp_clk);
  endtask

  task automatic wait_valid(input string name);
    int start;
    start = cycle;
    while (!tg_valid && cycle - start < 5000) begin
      @(posedge clk);
    end
    if (!tg_valid) begin
      fail($sformatf("%s: tg_valid never rose", name));
    end
    $display("%s: tg_valid rose %0d cycles after the load", name, cycle - load_cycle);
  endtask

  // Reset, then the first load: tg_valid within 600 cycles
  task automatic fresh(input string name, input int sample, input int run_samples);
    int strobes_before [2];
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    samples(10);
    if (tg_valid || tg_strobe != 2'b00) begin
      fail($sformatf("%s: grid valid or strobing after reset", name));
    end
    released.delete();
    last_strobed_valid[0] = 1'b0;
    last_strobed_valid[1] = 1'b0;
    last_strobe_cycle = -100000;
    strobes_before[0] = strobes[0];
    strobes_before[1] = strobes[1];
    load(sample);
    wait_valid(name);
    if (cycle - load_cycle > 600) begin
      fail($sformatf("%s: tg_valid rose %0d cycles after the load, over 600", name, cycle - load_cycle));
    end
    samples(run_samples);
    $display("%s: strobes carrier 0 %0d, carrier 1 %0d", name, strobes[0] - strobes_before[0], strobes[1] - strobes_before[1]);
    if (strobes[0] == strobes_before[0] || strobes[1] == strobes_before[1]) begin
      fail($sformatf("%s: a carrier sent no strobe", name));
    end
  endtask

  // Reload a running grid, a number of samples after the last strobe of carrier 0; the grid stays valid and
  // strobes on until the load takes effect
  task automatic reload(input string name, input int after_strobe, input int step_samples, input bit repeats,
                        input int run_samples);
    int strobe_count;
    int applies_before;
    strobe_count = strobes[0];
    while (strobes[0] == strobe_count) begin
      @(posedge clk);
    end
    samples(after_strobe);
    no_repeat = !repeats;
    if (repeats) begin
      released.delete();
    end
    applies_before = applies;
    load(wrap(longint'(reference_time) + step_samples));
    while (applies == applies_before && cycle - load_cycle < 3000) begin
      if (!tg_valid) begin
        fail($sformatf("%s: tg_valid fell during the load", name));
      end
      @(posedge clk);
    end
    if (applies == applies_before) begin
      fail($sformatf("%s: the load never took effect", name));
    end
    $display("%s: the load took effect %0d cycles after it was taken, %0d after the last strobe", name,
             cycle - load_cycle, cycle - last_strobe_cycle);
    samples(run_samples);
    no_repeat = 1'b1;
  endtask

  // The longest wait: a load of the grid's own time taken when carrier 0's strobe is 32 samples away waits for that
  // strobe and its drain, and must take effect within 1,560 cycles of the edge that takes it
  task automatic longest_wait(input string name);
    int point;
    int applies_before;
    realtime taken_at;
    point = strobe_time(int'(tg_next_tag[15:0]), 0);
    if (wrap(longint'(point) - reference_time) < 40) begin
      samples(3000);
      point = strobe_time(int'(tg_next_tag[15:0]), 0);
    end
    do begin
      @(posedge samp_clk);
      #1;
    end while (reference_time != wrap(longint'(point) - 33));
    applies_before = applies;
    epoch_load = 1'b1;
    epoch_sample = TIME_BITS'(reference_time);
    @(posedge samp_clk);
    taken_at = $realtime;
    #1;
    epoch_load = 1'b0;
    load_cycle = cycle;
    while (applies == applies_before && cycle - load_cycle < 3000) begin
      @(posedge clk);
    end
    $display("%s: the load took effect %0.1f cycles after the edge that took it", name,
             ($realtime - taken_at) / 8.51);
    if (applies == applies_before || $realtime - taken_at > 1560 * 8.51) begin
      fail($sformatf("%s: the load did not take effect within 1,560 cycles", name));
    end
    samples(3000);
  endtask

  // Conversion must end before the load delay runs out, or the grid would start behind the count
  int  starts_on_tick = 0;
  always @(posedge clk) begin
    if (dut.start && dut.tick) begin
      starts_on_tick++;
    end
    if (dut.state == dut.ARM && dut.u_convert.busy) begin
      fail("conversion still busy in ARM");
    end
    if (dut.apply_load && (dut.tick || tg_strobe != 2'b00)) begin
      fail("the load takes effect with a sample step or a strobe");
    end
    if (dut.state == dut.CONVERT && dut.wait_samples == 0 && dut.u_convert.busy) begin
      fail("load delay ran out during the conversion");
    end
  end

  int symbol_start_1 = 307200 * 3 + 30720 * 4 + 15360 + 2208 + 2192 * 2;   // frame 3, subframe 4, symbol 10

  initial begin
    strobes[0] = 0;
    strobes[1] = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    samples(40);
    if (tg_valid) begin
      fail("tg_valid before any load");
    end

    // EPOCHS
    // Just before carrier 0's boundary of frame 0, subframe 0, symbol 0
    fresh("epoch_frame0", 0, 9000);
    // Just before a carrier 0 symbol start in the middle of a half subframe
    fresh("epoch_symbol10", symbol_start_1 - 200, 6000);
    // Before a carrier 1 start: 1,096 samples after a carrier 0 start
    fresh("epoch_carrier1", symbol_start_1 + 900, 6000);
    // Through the long symbol 7 and the subframe boundary, carrier 1 crossing into the next subframe
    fresh("epoch_long_symbol", 307200 * 200 + 30720 * 9 + 15360 - 2192 - 100, 20000);
    // Through the end of the 256-frame cycle
    fresh("epoch_cycle_wrap", SAMPLES_PER_CYCLE - 2500, 8000);

    // RELOADS DURING A DRAIN, WHICH TAKE EFFECT ONCE IT HAS ENDED
    reload("reload_forward", 20, 3000, 1'b0, 9000);
    reload("reload_back_1", 20, -2300, 1'b0, 9000);
    reload("reload_back_3", 30, -6700, 1'b0, 12000);
    reload("reload_back_ahead3", 30, -8768, 1'b0, 12000);
    reload("reload_back_ahead4", 30, -10960, 1'b1, 14000);
    reload("reload_back_6", 30, -6 * 2192 - 500, 1'b1, 12000);
    reload("reload_small_step", 40, -5, 1'b0, 9000);
    for (int i = 0; i < 12; i++) begin
      reload($sformatf("reload_phase_%0d", i), 7 * i, 1500 * i - 4000, 1'b0, 3000);
    end
    longest_wait("reload_longest_wait");

    // A load in the very sample of a strobe: the strobe is sent, and the load takes effect after its drain
    begin
      int coincide;
      int strobe_count;
      int strobe_sample;
      int applies_before;
      coincide = 0;
      strobe_sample = strobe_time(int'(tg_next_tag[15:0]), 0);
      // Set the load in the sample before carrier 0's strobe sample, so both cross on one edge
      do begin
        @(posedge samp_clk);
        #1;
      end while (reference_time != wrap(longint'(strobe_sample) - 1));
      strobe_count = strobes[0] + strobes[1];
      applies_before = applies;
      epoch_load = 1'b1;
      epoch_sample = TIME_BITS'(symbol_start_1);
      @(posedge samp_clk);
      #1;
      epoch_load = 1'b0;
      load_cycle = cycle;
      while (applies == applies_before && cycle - load_cycle < 3000) begin
        if (dut.load_seen && dut.tick && tg_remain[13:0] == 14'd1) begin
          coincide = 1;
        end
        @(posedge clk);
      end
      $display("load_at_strobe: load and tick met in one cycle: %0d, strobes sent before the load took effect: %0d",
               coincide, strobes[0] + strobes[1] - strobe_count);
      if (coincide == 0 || strobes[0] + strobes[1] != strobe_count + 1 || applies == applies_before) begin
        fail("load_at_strobe: the load did not meet the strobe's tick, the strobe was not sent, or the load was lost");
      end
      samples(3000);
    end

    // Two loads in consecutive samples: the second one holds
    released.delete();
    begin
      int applies_before;
      applies_before = applies;
      @(posedge samp_clk);
      #1;
      epoch_load = 1'b1;
      epoch_sample = TIME_BITS'(symbol_start_1 - 1000);
      @(posedge samp_clk);
      #1;
      load_cycle = cycle;
      epoch_sample = TIME_BITS'(symbol_start_1 + 5000);
      @(posedge samp_clk);
      #1;
      epoch_load = 1'b0;
      load_cycle = cycle;
      while (applies == applies_before && cycle - load_cycle < 3000) begin
        @(posedge clk);
      end
      if (applies != applies_before + 1) begin
        fail($sformatf("double_load: %0d loads took effect, expected 1", applies - applies_before));
      end
      samples(6000);
    end

    $display("checked %0d valid cycles, strobes %0d and %0d", checks, strobes[0], strobes[1]);
    $display("loads that skipped released symbols: %0d carrier cases", skips);
    $display("conversions started in a cycle with a sample tick: %0d", starts_on_tick);
    $display("loads that took effect: %0d; symbols lost, each passed over by its step: %0d", applies,
             lost_passed_over);
    if (errors == 0 && checks > 100000 && skips >= 5 && starts_on_tick > 0 && lost_passed_over > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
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

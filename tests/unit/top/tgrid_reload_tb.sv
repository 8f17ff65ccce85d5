`timescale 1ns/1ps
// Loads of the grid's own time k samples before a strobe point: every strobe must still come, once, at its point.
module tgrid_reload_tb;
  import fta_pkg::*;
  import tgrid_pkg::*;

  localparam int LAST_K = 40;
  localparam int SYMBOLS = 35840;                 // symbols in the 256-frame cycle
  localparam int LOAD_SPACING = 600;              // samples from a load to the choice of the next one

  // CLOCKS, ASYNCHRONOUS
  logic clk = 1'b0;
  logic samp_clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = ~clk;
  initial begin
    #3.1;
    forever #16.275 samp_clk = ~samp_clk;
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

  // NUMEROLOGY
  function automatic int wrap(input longint t);
    longint r;
    r = t % SAMPLES_PER_CYCLE;
    if (r < 0) begin
      r += SAMPLES_PER_CYCLE;
    end
    return int'(r);
  endfunction

  function automatic int boundary(input int index);
    int in_half;
    int start;
    in_half = index % 7;
    start = (index / 140) * 307200 + (index / 14 % 10) * 30720 + (index / 7 % 2) * 15360;
    if (in_half != 0) begin
      start += 2208 + (in_half - 1) * 2192;
    end
    return start;
  endfunction

  function automatic int strobe_point(input int index, input int carrier);
    return wrap(longint'(boundary(index)) - STROBE_LEAD + carrier * CARRIER1_OFFSET);
  endfunction

  function automatic int index_of(input int tag);
    return ((tag >> 8) & 255) * 140 + ((tag >> 4) & 15) * 14 + (tag & 15);
  endfunction

  // samples from time to the strobe point, 0 to one cycle less one
  function automatic int ahead(input int point, input int time_now);
    return wrap(longint'(point) - time_now);
  endfunction

  // REFERENCE TIME ON THE SAMPLE CLOCK
  int ref_time = 0;
  int samp_edges = 0;
  always @(posedge samp_clk) begin
    samp_edges <= samp_edges + 1;
    ref_time <= epoch_load ? wrap(longint'(epoch_sample) + 1) : wrap(longint'(ref_time) + 1);
  end

  // CHECKS
  int  cycle = 0;
  int  errors = 0;
  int  strobes_checked = 0;
  int  expected[2];
  bit  tracking[2] = '{1'b0, 1'b0};
  bit  valid_seen = 1'b0;
  bit  valid_was = 1'b0;
  int  load_k = -1;
  int  load_carrier = 0;
  int  load_index = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 200) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic string load_note();
    if (load_k < 0) begin
      return "before any reload";
    end
    return $sformatf("last load of the grid's own time %0d samples before carrier %0d's point of symbol %0d",
                     load_k, load_carrier, load_index);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (valid_seen && valid_was && !tg_valid) begin
      fail($sformatf("tg_valid fell (%s)", load_note()));
    end
    valid_was <= tg_valid;
    if (tg_valid) begin
      valid_seen <= 1'b1;
    end
    for (int c = 0; c < 2; c++) begin
      int tag;
      int index;
      int remain;
      tag = int'(tg_next_tag[16*c +: 16]);
      index = index_of(tag);
      remain = int'(tg_remain[14*c +: 14]);
      if (tg_valid && remain != ahead(strobe_point(index, c), grid_time)) begin
        fail($sformatf("carrier %0d remain %0d, expected %0d for symbol %0d at time %0d", c, remain,
                       ahead(strobe_point(index, c), grid_time), index, grid_time));
      end
      if (tg_strobe[c]) begin
        strobes_checked++;
        // the strobe's sample began at the latest samp_clk edge, or at the one before
        if (grid_time != strobe_point(index, c) || ahead(ref_time, strobe_point(index, c)) > 1) begin
          fail($sformatf("carrier %0d strobe of symbol %0d at grid time %0d, reference %0d, point %0d", c, index,
                         grid_time, ref_time, strobe_point(index, c)));
        end
        if (tracking[c] && index != expected[c]) begin
          fail($sformatf("carrier %0d strobe of symbol %0d, expected symbol %0d (%s)", c, index, expected[c],
                         load_note()));
        end
        expected[c] = (index + 1) % SYMBOLS;
        tracking[c] = 1'b1;
      end
    end
  end

  // A symbol whose point has passed by two samples without its strobe is lost
  always @(posedge samp_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (tracking[c] && ahead(ref_time, strobe_point(expected[c], c)) == 2) begin
        fail($sformatf("carrier %0d symbol %0d: no strobe at its point %0d (%s)", c, expected[c],
                       strobe_point(expected[c], c), load_note()));
        expected[c] = (expected[c] + 1) % SYMBOLS;
      end
    end
  end

  // STIMULUS
  task automatic samples(input int count);
    repeat (count) @(posedge samp_clk);
  endtask

  // Load the time that the reference already has, so that the edge which takes the load starts sample P - k
  task automatic own_time_load(input int k, input int carrier);
    int index;
    index = 0;
    while (ahead(strobe_point(index, carrier), ref_time) < k + 10 || ahead(strobe_point(index, carrier), ref_time) > 30000) begin
      index = (index + 1) % SYMBOLS;
    end
    while (ref_time != wrap(longint'(strobe_point(index, carrier)) - k - 1)) begin
      @(posedge samp_clk);
      #1;
    end
    epoch_load = 1'b1;
    epoch_sample = TIME_BITS'(ref_time);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b0;
    load_k = k;
    load_carrier = carrier;
    load_index = index;
  endtask

  int first_time = 307200 * 40 + 30720 * 3 + 2208 + 4 * 2192 - 300;      // frame 40, subframe 3, symbol 5

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    samples(10);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b1;
    epoch_sample = TIME_BITS'(first_time);
    @(posedge samp_clk);
    #1;
    epoch_load = 1'b0;
    samples(3000);
    if (!tracking[0] || !tracking[1]) begin
      fail("no strobe of both carriers after the first load");
    end
    for (int k = 0; k <= LAST_K; k++) begin
      for (int c = 0; c < 2; c++) begin
        own_time_load(k, c);
        samples(LOAD_SPACING);
      end
    end
    samples(3000);
    $display("loads of the grid's own time: k = 0 to %0d samples before a strobe point of each carrier, %0d loads",
             LAST_K, 2 * (LAST_K + 1));
    $display("strobes checked: %0d", strobes_checked);
    if (errors == 0 && strobes_checked >= 2 * (LAST_K + 1)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

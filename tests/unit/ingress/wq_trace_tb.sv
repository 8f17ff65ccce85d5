// Bench that holds the record queue to the cycle model: same arrivals, same release cycles, same records held.
module wq_trace_tb;
  import fta_pkg::*;

  localparam int LINES = 1 << 23;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4 clk = ~clk;

  // DEVICE SIGNALS
  logic              scan_en = 1'b0;
  logic              rec_valid = 1'b0;
  logic              rec_carrier = 1'b0;
  logic [1:0]        rec_bank = '0;
  logic [6:0]        rec_row = '0;
  logic [255:0]      rec_data = '0;
  logic [3:0]        q_req;
  logic [3:0][8:0]   q_addr;
  logic [3:0][63:0]  q_wdata;
  logic [3:0]        q_grant = '0;
  logic [3:0]        torn_valid;
  logic [3:0][6:0]   torn_row;
  logic [1:0]        ev_overflow;
  logic [1:0]        ev_late_record;

  // The model's traces carry no strobe, so no record is late
  wq u_queue (
    .clk, .rst_n, .scan_en,
    .rec_valid, .rec_carrier, .rec_bank, .rec_row, .rec_data, .rec_late (1'b0),
    .tg_strobe_q (2'b00), .strobe_half (2'b00),
    .q_req, .q_addr, .q_wdata, .q_grant,
    .torn_valid, .torn_row,
    .ev_overflow, .ev_late_record
  );

  // RECORDS HELD, FROM THE PORTS
  // A record is held from its arrival until its word 0 is written; a dropped one is taken back when
  // ev_overflow pulses in the next cycle.
  int held = 0;
  int drops = 0;
  int finished;
  int overflowed;
  logic [7:0] q_words;        // word field of each bank's address

  assign q_words = {q_addr[3][1:0], q_addr[2][1:0], q_addr[1][1:0], q_addr[0][1:0]};

  always_comb begin
    finished = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (q_req[bank] && q_grant[bank] && q_words[2*bank +: 2] == 2'd0) begin
        finished++;
      end
    end
    overflowed = int'(ev_overflow[0]) + int'(ev_overflow[1]);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      held <= held + int'(rec_valid) - finished - overflowed;
      drops <= drops + overflowed;
    end
  end

  // TRACE
  logic [15:0] trace [LINES];
  string       path;

  initial begin
    int index = 0;
    int runs = 0;
    int cycles = 0;
    int model_drops = 0;
    logic [3:0] expected = '0;
    logic       compare = 1'b0;
    if (!$value$plusargs("trace=%s", path)) begin
      path = "build/ingress2/trace/trace.hex";
    end
    $readmemh(path, trace);
    while (index < LINES && trace[index] !== 16'hffff) begin
      @(negedge clk);
      // the held count after the overflow pulse of the previous arrival, which lands one cycle later
      if (compare && (held - overflowed) != int'(expected)) begin
        if (errors < 10) begin
          $display("ERROR run %0d cycle %0d: the queue holds %0d records, the model %0d", runs, cycles,
                   held - overflowed, expected);
        end
        errors++;
      end
      if (trace[index][15]) begin
        rst_n = 1'b0;
        rec_valid = 1'b0;
        q_grant = '0;
        repeat (2) @(negedge clk);
        held = 0;
        rst_n = 1'b1;
        runs++;
        cycles = 0;
        compare = 1'b0;
      end else begin
        rec_valid = trace[index][12];
        rec_bank = trace[index][11:10];
        rec_row = 7'($urandom);
        rec_data = {8{$urandom}};
        q_grant = ~trace[index][7:4];
        expected = trace[index][3:0];
        model_drops += int'(trace[index][8]);
        compare = 1'b1;
        cycles++;
      end
      index++;
    end
    @(negedge clk);
    @(negedge clk);
    if (drops != model_drops) begin
      $display("ERROR overflow: the queue dropped %0d records, the model %0d", drops, model_drops);
      errors++;
    end
    $display("FIGURE trace_runs %0d", runs);
    $display("FIGURE trace_lines %0d", index);
    $display("FIGURE trace_drops %0d", drops);
    if (errors == 0 && runs > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %0d runs", errors, runs);
    end
    $finish;
  end

endmodule

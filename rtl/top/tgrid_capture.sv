// Core-clock side of the sample-clock crossing: synchronised count, sample tick and epoch capture.
module tgrid_capture
  import tgrid_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FROM THE SAMPLE CLOCK
  input  logic [COUNT_BITS-1:0] gray,
  input  logic [TIME_BITS-1:0]  held_sample,
  input  logic [COUNT_BITS-1:0] held_count,
  input  logic                  load_flag,

  // CORE-CLOCK VIEW
  output logic                  tick,         // the count moves on by one after this cycle
  output logic [COUNT_BITS-1:0] count,        // binary count seen this cycle
  output logic                  load_seen,    // a new epoch is captured at the end of this cycle
  output logic [TIME_BITS-1:0]  epoch_sample,
  output logic [COUNT_BITS-1:0] epoch_count
);

  logic [COUNT_BITS-1:0] gray_sync;
  logic [COUNT_BITS-1:0] gray_seen;
  logic                  flag_sync;
  logic                  flag_seen;
  logic                  capture_clk;

  // SYNCHRONISERS
  sync_2ff #(.WIDTH(COUNT_BITS)) u_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray),
    .q     (gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_flag),
    .q     (flag_sync)
  );

  // COUNT AND TICK
  // A Gray count that is sampled at least three times per sample moves by at most one step per cycle
  assign tick = |(gray_sync ^ gray_seen);
  assign load_seen = flag_sync ^ flag_seen;

  // The seen count changes only with a tick, so its flops are clocked only then
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_seen <= '0;
      count <= '0;
    end else begin
      gray_seen <= gray_sync;
      count <= gray_to_binary(gray_sync);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_seen <= 1'b0;
    end else begin
      flag_seen <= flag_sync;
    end
  end

  // QUALIFIED CAPTURE
  // The held pair reaches these flops with no logic on the way; the gate opens only once the flag toggle has
  // passed its synchroniser, by which time the pair has been stable for at least one cycle.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (load_seen),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_sample <= '0;
      epoch_count <= '0;
    end else begin
      epoch_sample <= held_sample;
      epoch_count <= held_count;
    end
  end

endmodule

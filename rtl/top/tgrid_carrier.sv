// One carrier's next strobe: tag, samples remaining, the strobe pulse and the last tag released.
module tgrid_carrier
  import fta_pkg::*;
  import tgrid_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // GRID
  input  logic                   advance,         // one sample passes after this cycle
  input  logic                   load,            // the new time takes effect
  input  logic [TAG_BITS-1:0]    load_tag,
  input  logic [REMAIN_BITS-1:0] load_remain,

  // NEXT STROBE
  output logic                   strobe,
  output logic [TAG_BITS-1:0]    next,
  output logic [REMAIN_BITS-1:0] remain,

  // LAST STROBE SENT
  output logic [TAG_BITS-1:0]    last,
  output logic                   last_valid
);

  logic fire;

  assign fire = advance & (remain == REMAIN_BITS'(1));

  // NEXT STROBE
  // The strobe's own cycle still names its tag, with remain 0, for the release to take. From the next cycle
  // the carrier names the following strobe, a whole symbol from the strobe's sample. No sample ends in the
  // strobe's cycle, since the count moves at most once in three cycles.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load | advance | strobe),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      next <= '0;
      remain <= '0;
    end else if (load) begin
      next <= load_tag;
      remain <= load_remain;
    end else if (strobe) begin
      next <= next_tag(next);
      remain <= symbol_samples(next[3:0]);
    end else begin
      remain <= remain - REMAIN_BITS'(1);
    end
  end

  // STROBE AND LAST STROBE
  logic last_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      last <= next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      strobe <= fire;
      if (fire) begin
        last_valid <= 1'b1;
      end
    end
  end

endmodule

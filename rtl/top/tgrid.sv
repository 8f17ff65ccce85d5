// Absolute time grid: sample count from the epoch, and each carrier's symbol strobes, tags and remains.
module tgrid
  import fta_pkg::*;
  import tgrid_pkg::*;
(
  input  logic                     clk,
  input  logic                     samp_clk,
  input  logic                     rst_clk_n,
  input  logic                     rst_samp_n,
  input  logic                     scan_en,

  // EPOCH, ON THE SAMPLE CLOCK
  input  logic                     epoch_load,
  input  logic [TIME_BITS-1:0]     epoch_sample,

  // GRID BUS
  output logic                     tg_valid,
  output logic [1:0]               tg_strobe,
  output logic [2*TAG_BITS-1:0]    tg_next_tag,
  output logic [2*REMAIN_BITS-1:0] tg_remain,

  // ABSOLUTE TIME OF CARRIER 0
  output logic [TIME_BITS-1:0]     grid_time
);

  localparam logic [10:0] DRAIN_DONE = 11'(DRAIN_CYCLES);
  localparam logic [TIME_BITS-1:0] LAST_SAMPLE = TIME_BITS'(SAMPLES_PER_CYCLE - 1);
  localparam logic [REMAIN_BITS-1:0] REMAIN_QUIET = REMAIN_BITS'(LOAD_DELAY);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CONVERT,
    ARM
  } state_t;

  // CROSSING
  logic [COUNT_BITS-1:0]  gray;
  logic [TIME_BITS-1:0]   held_sample;
  logic [COUNT_BITS-1:0]  held_count;
  logic                   load_flag;
  logic                   tick;
  logic [COUNT_BITS-1:0]  count;
  logic                   load_seen;
  logic [TIME_BITS-1:0]   loaded_sample;
  logic [COUNT_BITS-1:0]  loaded_count;

  // CONTROL
  state_t                 state;
  state_t                 state_next;
  logic [10:0]            since_strobe;
  logic [WAIT_BITS-1:0]   wait_samples;
  logic                   quiet;
  logic                   start;
  logic                   apply_load;
  logic                   advance;

  // CONVERSION
  logic                   convert_busy;
  logic [TIME_BITS-1:0]   target;
  logic [2*TAG_BITS-1:0]  result_tag;
  logic [2*REMAIN_BITS-1:0] result_remain;
  logic [2*TAG_BITS-1:0]  last_tag;
  logic [1:0]             last_valid;

  // SAMPLE CLOCK SIDE
  tgrid_sample u_sample (
    .samp_clk     (samp_clk),
    .rst_n        (rst_samp_n),
    .epoch_load   (epoch_load),
    .epoch_sample (epoch_sample),
    .gray         (gray),
    .held_sample  (held_sample),
    .held_count   (held_count),
    .load_flag    (load_flag)
  );

  // CORE CLOCK SIDE OF THE CROSSING
  tgrid_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .gray         (gray),
    .held_sample  (held_sample),
    .held_count   (held_count),
    .load_flag    (load_flag),
    .tick         (tick),
    .count        (count),
    .load_seen    (load_seen),
    .epoch_sample (loaded_sample),
    .epoch_count  (loaded_count)
  );

  // STATE
  // The grid runs on through a load. The conversion starts only where the load delay holds no strobe and every
  // drain has ended, so the new time takes effect at one sample, between strobes at least a drain apart.
  assign quiet = !tg_valid | ((since_strobe == DRAIN_DONE) & (tg_remain[REMAIN_BITS-1:0] > REMAIN_QUIET) &
                              (tg_remain[2*REMAIN_BITS-1:REMAIN_BITS] > REMAIN_QUIET));

  always_comb begin
    state_next = state;
    case (state)
      WAIT: begin
        if (quiet) begin
          state_next = CONVERT;
        end
      end
      CONVERT: begin
        if (!convert_busy) begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (wait_samples == '0) begin
          state_next = IDLE;
        end
      end
      default: begin
      end
    endcase
    if (load_seen) begin
      state_next = WAIT;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      state <= IDLE;
      tg_valid <= 1'b0;
    end else begin
      state <= state_next;
      if (apply_load) begin
        tg_valid <= 1'b1;
      end
    end
  end

  assign start = (state == WAIT) && quiet && !load_seen;
  assign apply_load = (state == ARM) && (wait_samples == '0) && !load_seen;
  assign advance = tick & tg_valid;

  // LOAD DELAY
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      wait_samples <= '0;
    end else if (start) begin
      wait_samples <= WAIT_BITS'(LOAD_DELAY) - WAIT_BITS'(tick);
    end else if (tick && wait_samples != '0) begin
      wait_samples <= wait_samples - WAIT_BITS'(1);
    end
  end

  // CYCLES SINCE THE LAST STROBE
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      since_strobe <= DRAIN_DONE;
    end else if (|tg_strobe) begin
      since_strobe <= '0;
    end else if (since_strobe != DRAIN_DONE) begin
      since_strobe <= since_strobe + 11'd1;
    end
  end

  // CONVERSION
  tgrid_convert u_convert (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .start         (start),
    .abort         (load_seen),
    .busy          (convert_busy),
    .count         (count),
    .epoch_sample  (loaded_sample),
    .epoch_count   (loaded_count),
    .last_tag      (last_tag),
    .last_valid    (last_valid),
    .target        (target),
    .result_tag    (result_tag),
    .result_remain (result_remain)
  );

  // CARRIERS
  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    tgrid_carrier u_carrier (
      .clk           (clk),
      .rst_n         (rst_clk_n),
      .scan_en       (scan_en),
      .advance       (advance),
      .load          (apply_load),
      .load_tag      (result_tag[TAG_BITS*c +: TAG_BITS]),
      .load_remain   (result_remain[REMAIN_BITS*c +: REMAIN_BITS]),
      .strobe        (tg_strobe[c]),
      .next          (tg_next_tag[TAG_BITS*c +: TAG_BITS]),
      .remain        (tg_remain[REMAIN_BITS*c +: REMAIN_BITS]),
      .last          (last_tag[TAG_BITS*c +: TAG_BITS]),
      .last_valid    (last_valid[c])
    );
  end

  // ABSOLUTE TIME
  logic time_clk;

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (apply_load | advance),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      grid_time <= '0;
    end else if (apply_load) begin
      grid_time <= target;
    end else begin
      grid_time <= (grid_time == LAST_SAMPLE) ? '0 : grid_time + TIME_BITS'(1);
    end
  end

`ifndef SYNTHESIS
  // From a random start rst_n can read 1 before the top's synchroniser has been reset, with every register
  // still arbitrary, so the checks start only once this unit has been in reset. A scan shift leaves every
  // register arbitrary too, so the checks stop from the shift's first cycle until the reset that follows it
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  // each carrier's strobe lasts one cycle
  for (genvar c = 0; c < CARRIERS; c++) begin : g_check
    strobe_single: assert property (@(posedge clk) disable iff (!rst_clk_n || !reset_seen)
      tg_strobe[c] |=> !tg_strobe[c])
      else $error("tgrid: carrier %0d strobe longer than one cycle", c);
  end

  // The conversion ends inside the load delay, and the new time takes effect in a cycle with no sample step and
  // no strobe, so the values it loads are those of the sample that the count shows
  convert_in_delay: assert property (@(posedge clk) disable iff (!rst_clk_n || !reset_seen)
    (state == CONVERT) |-> (wait_samples != '0))
    else $error("tgrid: the load delay ran out during the conversion");

  apply_alone: assert property (@(posedge clk) disable iff (!rst_clk_n || !reset_seen)
    apply_load |-> !tick && (tg_strobe == 2'b00))
    else $error("tgrid: the new time takes effect with a sample step or a strobe");
`endif

endmodule

// Converts a loaded epoch into each carrier's next strobe tag and remain, one step per cycle.
module tgrid_convert
  import fta_pkg::*;
  import tgrid_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CONTROL
  input  logic                   start,         // take the count of this cycle as the time base
  input  logic                   abort,
  output logic                   busy,

  // TIME BASE
  input  logic [COUNT_BITS-1:0]  count,
  input  logic [TIME_BITS-1:0]   epoch_sample,
  input  logic [COUNT_BITS-1:0]  epoch_count,

  // SYMBOLS ALREADY RELEASED
  input  logic [2*TAG_BITS-1:0]  last_tag,
  input  logic [1:0]             last_valid,

  // RESULTS, HELD UNTIL THE NEXT START: THE TIME LOAD_DELAY SAMPLES AFTER START AND EACH CARRIER'S NEXT STROBE THEN
  output logic [TIME_BITS-1:0]     target,
  output logic [2*TAG_BITS-1:0]    result_tag,
  output logic [2*REMAIN_BITS-1:0] result_remain
);

  // CONSTANTS
  // Values reach twice the cycle before their wrap, so the datapath has one bit more than the time
  localparam int VALUE_BITS = TIME_BITS + 1;
  localparam logic [VALUE_BITS:0] CYCLE = (VALUE_BITS+1)'(SAMPLES_PER_CYCLE);
  localparam logic [VALUE_BITS:0] FRAME = (VALUE_BITS+1)'(SAMPLES_PER_FRAME);
  localparam logic [VALUE_BITS:0] SUBFRAME = (VALUE_BITS+1)'(SAMPLES_PER_SUBFRAME);
  localparam logic [VALUE_BITS:0] HALF = (VALUE_BITS+1)'(SAMPLES_PER_HALF);
  localparam logic [VALUE_BITS-1:0] LEAD = VALUE_BITS'(STROBE_LEAD);
  localparam logic [VALUE_BITS-1:0] LEAD_CARRIER1 = VALUE_BITS'(SAMPLES_PER_CYCLE + STROBE_LEAD - CARRIER1_OFFSET);

  typedef enum logic [3:0] {
    IDLE,
    EPOCH,
    WRAP,
    SHIFT,
    SHIFT_WRAP,
    FRAME_BITS,
    SUBFRAME_BITS,
    HALF_STEP,
    SYMBOL_STEPS,
    PLACE,
    PROBE,
    CARRIER_DONE
  } state_t;

  state_t                 state;
  logic [2:0]             step;
  logic                   carrier;
  logic [VALUE_BITS-1:0]  value;
  logic [7:0]             frame;
  logic [3:0]             subframe;
  logic [3:0]             symbol;
  logic [TAG_BITS-1:0]    probe_tag;
  logic [REMAIN_BITS-1:0] probe_remain;

  logic [VALUE_BITS:0]    subtrahend;
  logic [VALUE_BITS:0]    difference;
  logic                   take;
  logic [VALUE_BITS-1:0]  reduced;
  logic [VALUE_BITS-1:0]  addend;
  logic [VALUE_BITS-1:0]  augend;
  logic [VALUE_BITS-1:0]  sum;
  logic [COUNT_BITS-1:0]  elapsed;
  logic [TAG_BITS-1:0]    place_tag;
  logic [REMAIN_BITS-1:0] place_remain;
  logic                   result_write;
  logic [TAG_BITS-1:0]    result_tag_new;
  logic [REMAIN_BITS-1:0] result_remain_new;
  logic [TAG_BITS-1:0]    last_of_carrier;
  logic                   last_valid_of_carrier;
  logic                   released;

  // COMPARE AND SUBTRACT
  always_comb begin
    case (state)
      WRAP, SHIFT_WRAP: subtrahend = CYCLE;
      FRAME_BITS: subtrahend = FRAME << step;
      SUBFRAME_BITS: subtrahend = SUBFRAME << step;
      HALF_STEP: subtrahend = HALF;
      default: subtrahend = (VALUE_BITS+1)'(symbol_samples(symbol));
    endcase
  end

  assign difference = {1'b0, value} - subtrahend;
  assign take = ~difference[VALUE_BITS];
  assign reduced = take ? difference[VALUE_BITS-1:0] : value;

  // ADD
  assign augend = (state == SHIFT) ? {1'b0, target} : value;
  assign addend = (state == EPOCH) ? {1'b0, epoch_sample} : (carrier ? LEAD_CARRIER1 : LEAD);
  assign sum = augend + addend;

  // Samples counted since the epoch sample, plus the load delay
  assign elapsed = count - epoch_count;

  // PROBE OF THE SYMBOLS ALREADY RELEASED
  assign place_tag = next_tag({frame, subframe, symbol});
  assign place_remain = symbol_samples(symbol) - value[REMAIN_BITS-1:0];
  assign last_of_carrier = carrier ? last_tag[2*TAG_BITS-1:TAG_BITS] : last_tag[TAG_BITS-1:0];
  assign last_valid_of_carrier = carrier ? last_valid[1] : last_valid[0];
  assign released = last_valid_of_carrier & (probe_tag == last_of_carrier);

  // RESULT OF THE CARRIER IN CONVERSION
  // Symbols up to the last one released are skipped, if it lies at most 3 symbols ahead
  always_comb begin
    result_write = (state == PLACE);
    result_tag_new = place_tag;
    result_remain_new = place_remain;
    if ((state == PROBE) && released) begin
      result_write = 1'b1;
      result_tag_new = next_tag(probe_tag);
      result_remain_new = probe_remain + symbol_samples(probe_tag[3:0]);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      carrier <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EPOCH;
          end
        end
        EPOCH: state <= WRAP;
        WRAP: begin
          carrier <= 1'b0;
          state <= SHIFT;
        end
        SHIFT: state <= SHIFT_WRAP;
        SHIFT_WRAP: begin
          step <= 3'd7;
          state <= FRAME_BITS;
        end
        FRAME_BITS: begin
          step <= step - 3'd1;
          if (step == 3'd0) begin
            step <= 3'd3;
            state <= SUBFRAME_BITS;
          end
        end
        SUBFRAME_BITS: begin
          step <= step - 3'd1;
          if (step == 3'd0) begin
            state <= HALF_STEP;
          end
        end
        HALF_STEP: begin
          step <= 3'(HALF_SYMBOLS - 2);
          state <= SYMBOL_STEPS;
        end
        SYMBOL_STEPS: begin
          step <= step - 3'd1;
          if (step == 3'd0) begin
            state <= PLACE;
          end
        end
        PLACE: begin
          step <= 3'd3;
          state <= PROBE;
        end
        PROBE: begin
          step <= step - 3'd1;
          if (released || step == 3'd0) begin
            state <= CARRIER_DONE;
          end
        end
        CARRIER_DONE: begin
          carrier <= 1'b1;
          state <= carrier ? IDLE : SHIFT;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // DATAPATH
  // Clocked only while a conversion runs and in the cycle that starts one
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      target <= '0;
      frame <= '0;
      subframe <= '0;
      symbol <= '0;
      probe_tag <= '0;
      probe_remain <= '0;
      result_tag <= '0;
      result_remain <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            value <= VALUE_BITS'(elapsed) + VALUE_BITS'(LOAD_DELAY);
          end
        end
        EPOCH: value <= sum;
        WRAP: target <= reduced[TIME_BITS-1:0];
        SHIFT: value <= sum;
        SHIFT_WRAP: value <= reduced;
        FRAME_BITS: begin
          value <= reduced;
          frame[step] <= take;
        end
        SUBFRAME_BITS: begin
          value <= reduced;
          subframe[step[1:0]] <= take;
        end
        HALF_STEP: begin
          value <= reduced;
          symbol <= take ? 4'(HALF_SYMBOLS) : 4'd0;
        end
        SYMBOL_STEPS: begin
          value <= reduced;
          symbol <= symbol + 4'(take);
        end
        PLACE: begin
          probe_tag <= place_tag;
          probe_remain <= place_remain;
        end
        PROBE: begin
          probe_tag <= next_tag(probe_tag);
          probe_remain <= probe_remain + symbol_samples(probe_tag[3:0]);
        end
        default: begin
        end
      endcase
      if (result_write && !carrier) begin
        result_tag[TAG_BITS-1:0] <= result_tag_new;
        result_remain[REMAIN_BITS-1:0] <= result_remain_new;
      end
      if (result_write && carrier) begin
        result_tag[2*TAG_BITS-1:TAG_BITS] <= result_tag_new;
        result_remain[2*REMAIN_BITS-1:REMAIN_BITS] <= result_remain_new;
      end
    end
  end

  assign busy = (state != IDLE);

endmodule

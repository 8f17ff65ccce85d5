// Symbol release: reads a carrier's ring half in PRB order, checks tags, applies the gain and drives the egress.
module symbol_release
  import fta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // STROBE AND CONFIGURATION
  input  logic [1:0]            strobe_q,       // edge register of tg_strobe
  input  logic [2*TAG_BITS-1:0] tg_next_tag_q,  // edge register of tg_next_tag
  input  logic [15:0]           gain0,
  input  logic [15:0]           gain1,
  input  logic                  sweep_done,     // every bank swept
  input  logic [BANKS-1:0]      torn_valid,     // bank b's record at row torn_row[b] was cut by the strobe
  input  logic [BANKS-1:0][6:0] torn_row,

  // BANK PORTS, BANK b IN BITS b
  output logic [BANKS-1:0]      rel_en,
  output logic [BANKS-1:0]      rel_we,
  output logic [9*BANKS-1:0]    rel_addr,
  output logic [64*BANKS-1:0]   rel_wdata,
  input  logic [64*BANKS-1:0]   rd_data,

  // EGRESS, THE PARTITION'S EDGE REGISTER
  output logic                  iq_valid,
  output logic                  iq_cc,
  output logic                  iq_first,
  output logic [16*LANES-1:0]   iq_i,
  output logic [16*LANES-1:0]   iq_q,

  // EVENTS
  output logic [1:0]            ev_released
);

  localparam int GROUPS = RE_PER_PRB / LANES;     // output cycles per PRB
  localparam int GROUP_BITS = 18 * LANES;         // I and Q mantissas of one cycle
  localparam int WRITE_PHASE = 4;                 // words 0 to 3 are read in phases 0 to 3
  localparam logic [63:0] EMPTY_WORD = {12'd0, EMPTY_SYMBOL, 48'd0};

  // STROBE
  // A strobe is taken only when the whole pipeline is empty, so the carrier, tag and gain
  // registers below hold for every stage of one release.
  logic                busy;
  logic                accept;
  logic                carrier_new;
  logic [TAG_BITS-1:0] tag_new;
  logic                carrier_q;
  logic [TAG_BITS-1:0] tag_q;
  logic [15:0]         gain_q;

  assign accept = (|strobe_q) & ~busy & sweep_done;
  assign carrier_new = ~strobe_q[0];
  assign tag_new = carrier_new ? tg_next_tag_q[2*TAG_BITS-1:TAG_BITS] : tg_next_tag_q[TAG_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_q <= 1'b0;
      ev_released <= 2'b00;
    end else begin
      if (accept) begin
        carrier_q <= carrier_new;
      end
      ev_released <= {accept & carrier_new, accept & ~carrier_new};
    end
  end

  logic strobe_clk;

  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    tag_q <= tag_new;
    gain_q <= carrier_new ? gain1 : gain0;
  end

  // DRAIN CLOCK
  // The pipeline's payload registers hold while the release is idle: the slot stage does not move without a
  // strobe, and every later stage and the egress are 0 or unread once busy is 0. So their clock runs from the
  // strobe to the end of the drain, and during reset, since a reset that is low from time zero has no falling
  // edge in simulation.
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (accept | busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // SLOT ADDRESS STAGE
  // Each PRB takes GROUPS cycles: reads of words 0 to 3, the write that empties word 0, then idle.
  // The five accesses of a PRB always fall inside its own cycles, so two PRBs in one bank never meet.
  logic       run;
  logic [3:0] phase;
  logic [7:0] slot;
  logic       run_next;
  logic [3:0] phase_next;
  logic [7:0] slot_next;
  logic       last_slot;

  assign last_slot = (slot == (tag_q[0] ? 8'(SLOTS - 1) : 8'(PRBS - 1)));

  always_comb begin
    run_next = run;
    phase_next = phase;
    slot_next = slot;
    if (accept) begin
      run_next = 1'b1;
      phase_next = 4'd0;
      slot_next = tag_new[0] ? 8'(PRBS) : 8'd0;
    end else if (run) begin
      if (phase == 4'(GROUPS - 1)) begin
        phase_next = 4'd0;
        slot_next = slot + 8'd1;
        run_next = ~last_slot;
      end else begin
        phase_next = phase + 4'd1;
      end
    end
  end

  // Access of the next cycle
  logic       access_next;
  logic       write_next;
  logic [1:0] word_next;
  logic [1:0] bank_next;
  logic       carrier_next;
  logic [8:0] addr_next;

  assign access_next = run_next & (phase_next <= 4'(WRITE_PHASE));
  assign write_next = (phase_next == 4'(WRITE_PHASE));
  assign word_next = write_next ? 2'd0 : phase_next[1:0];
  assign bank_next = slot_next[1:0] ^ slot_next[3:2] ^ slot_next[5:4] ^ slot_next[7:6];
  assign carrier_next = accept ? carrier_new : carrier_q;
  assign addr_next = (carrier_next ? 9'(SLOTS) : 9'd0) + {1'b0, slot_next[7:2], word_next};

  logic [BANKS-1:0] access_en;
  logic             access_we;
  logic [8:0]       access_addr;
  logic [1:0]       bank;
  logic             first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      access_en <= '0;
      access_we <= 1'b0;
      first <= 1'b0;
    end else begin
      run <= run_next;
      for (int b = 0; b < BANKS; b++) begin
        access_en[b] <= access_next & (bank_next == 2'(b));
      end
      access_we <= write_next;
      first <= accept;
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      slot <= 8'd0;
      bank <= 2'd0;
    end else begin
      phase <= phase_next;
      slot <= slot_next;
      bank <= bank_next;
    end
  end

  always_ff @(posedge drain_clk) begin
    access_addr <= addr_next;
  end

  assign rel_en = access_en;
  assign rel_we = {BANKS{access_we}};
  assign rel_addr = {BANKS{access_addr}};
  assign rel_wdata = {BANKS{EMPTY_WORD}};

  // CONTROL DELAY
  // Step k is the slot stage k + 1 cycles later: step 2 meets the bank's read data, step 3 the field select.
  logic [3:0] step_valid;
  logic [3:0] step_first;
  logic [1:0] step_bank [4];
  logic [3:0] step_phase [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
      step_first <= '0;
    end else begin
      step_valid <= {step_valid[2:0], run};
      step_first <= {step_first[2:0], first};
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        step_bank[k] <= 2'd0;
        step_phase[k] <= 4'd0;
      end
    end else begin
      step_bank[0] <= bank;
      step_phase[0] <= phase;
      for (int k = 1; k < 4; k++) begin
        step_bank[k] <= step_bank[k-1];
        step_phase[k] <= step_phase[k-1];
      end
    end
  end

  // BANK SELECT
  // The record's 27 mantissa bytes form one bit stream, first bit in bit 215
  logic [63:0]         read_word;
  logic                read_valid;
  logic [TAG_BITS-1:0] record_tag;
  logic                record_torn;
  logic [3:0]          record_exponent;
  logic [215:0]        record_stream;

  assign read_word = rd_data[64*step_bank[2] +: 64];
  assign read_valid = step_valid[2] & (step_phase[2] < 4'(WRITE_PHASE));

  // Each word's fields load once a PRB, from their own gated clock
  logic [3:0] word_clk;

  for (genvar word = 0; word < WORDS_PER_RECORD; word++) begin : g_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid & (step_phase[2][1:0] == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  // Word 0 comes back while the slot stage is in phase 3 of the same PRB, so bank and access_addr still name its
  // slot. A record that its strobe cut holds words of two writes and gives zeros.
  always_ff @(posedge word_clk[0]) begin
    record_torn <= torn_valid[bank] & (torn_row[bank] == access_addr[8:2]);
    record_tag <= read_word[63:48];
    record_exponent <= read_word[43:40];
    record_stream[215:176] <= read_word[39:0];
  end

  always_ff @(posedge word_clk[1]) begin
    record_stream[175:112] <= read_word;
  end

  always_ff @(posedge word_clk[2]) begin
    record_stream[111:48] <= read_word;
  end

  always_ff @(posedge word_clk[3]) begin
    record_stream[47:0] <= read_word[63:16];
  end

  // TAG CHECK AND FIELD SELECT
  logic [15:0][GROUP_BITS-1:0] groups;
  logic                        tag_match;
  logic [GROUP_BITS-1:0]       field_mantissas;
  logic                        field_valid;
  logic                        field_first;
  logic [3:0]                  field_exponent;

  for (genvar g = 0; g < 16; g++) begin : g_group
    if (g < GROUPS) begin : g_used
      assign groups[g] = record_stream[215 - GROUP_BITS*g -: GROUP_BITS];
    end else begin : g_unused
      assign groups[g] = '0;
    end
  end

  assign tag_match = (record_tag == tag_q) & ~record_torn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_first <= 1'b0;
    end else begin
      field_valid <= step_valid[3];
      field_first <= step_first[3];
    end
  end

  // A record of another symbol, an empty one or a cut one gives zero mantissas and so zero elements
  always_ff @(posedge drain_clk) begin
    field_mantissas <= tag_match ? groups[step_phase[3]] : '0;
    field_exponent <= record_exponent;
  end

  // MULTIPLY, TWO STAGES
  logic       product_valid [2];
  logic       product_first [2];
  logic [3:0] product_exponent [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid[0] <= 1'b0;
      product_valid[1] <= 1'b0;
      product_first[0] <= 1'b0;
      product_first[1] <= 1'b0;
    end else begin
      product_valid[0] <= field_valid;
      product_valid[1] <= product_valid[0];
      product_first[0] <= field_first;
      product_first[1] <= product_first[0];
    end
  end

  always_ff @(posedge drain_clk) begin
    product_exponent[0] <= field_exponent;
    product_exponent[1] <= product_exponent[0];
  end

  // Lane 0 takes the even element, which comes first in the stream
  logic [16*LANES-1:0] result_i;
  logic [16*LANES-1:0] result_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [24:0] product_i;
    logic [24:0] product_q;

    gain_multiply u_multiply_i (
      .clk      (drain_clk),
      .mantissa (field_mantissas[GROUP_BITS - 18*lane - 1 -: 9]),
      .gain     (gain_q),
      .product  (product_i)
    );

    gain_multiply u_multiply_q (
      .clk      (drain_clk),
      .mantissa (field_mantissas[GROUP_BITS - 18*lane - 10 -: 9]),
      .gain     (gain_q),
      .product  (product_q)
    );

    shift_round_saturate u_scale_i (
      .product  (product_i),
      .exponent (product_exponent[1]),
      .result   (result_i[16*lane +: 16])
    );

    shift_round_saturate u_scale_q (
      .product  (product_q),
      .exponent (product_exponent[1]),
      .result   (result_q[16*lane +: 16])
    );
  end

  // OUTPUT REGISTER
  // Every egress bit is 0 while iq_valid is 0; the elements are 0 already when the drain clock stops, since
  // busy covers the cycle that clears them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
      iq_cc <= 1'b0;
      iq_first <= 1'b0;
    end else begin
      iq_valid <= product_valid[1];
      iq_cc <= product_valid[1] & carrier_q;
      iq_first <= product_valid[1] & product_first[1];
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_i <= '0;
      iq_q <= '0;
    end else begin
      iq_i <= product_valid[1] ? result_i : '0;
      iq_q <= product_valid[1] ? result_q : '0;
    end
  end

  assign busy = run | (|step_valid) | field_valid | product_valid[0] | product_valid[1] | iq_valid;

`ifndef SYNTHESIS
  // From a random start rst_n can read 1 before the top's synchroniser has been reset, with every register
  // still arbitrary, so the checks start only once this unit has been in reset. A scan shift leaves every
  // register arbitrary too, so the checks stop from the shift's first cycle until the reset that follows it
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  // Egress cycles of the current release, this one included
  localparam int ELEMENT_CYCLES = RE_PER_SYMBOL / LANES;
  logic [11:0] shown_before;
  logic [11:0] shown;

  assign shown = iq_first ? 12'd1 : shown_before + 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_before <= '0;
    end else if (iq_valid) begin
      shown_before <= shown;
    end
  end

  // Checks are clocked immediate assertions, since the four-state benches run this unit in Icarus
  logic last_shown;      // the cycle before showed a release's last element

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_shown <= 1'b0;
    end else begin
      last_shown <= iq_valid & (shown == 12'(ELEMENT_CYCLES));
    end
  end

  always @(posedge clk) begin
    if (rst_n & reset_seen) begin
      // iq_valid falls in the cycle after a release's last element
      if (last_shown) begin
        valid_falls: assert (!iq_valid)
          else $error("release: iq_valid held after the last element");
      end

      // the gated egress elements are 0 whenever iq_valid is 0
      if (!iq_valid) begin
        egress_idle: assert ((iq_i == '0) & (iq_q == '0))
          else $error("release: egress elements not 0 outside a release");
      end
    end
  end
`endif

endmodule

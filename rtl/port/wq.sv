// Record queue: a pool of records from which each bank writes its own oldest record, words 1, 2, 3, 0.
module wq
  import fta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // RECORDS FROM REALIGN
  input  logic                        rec_valid,
  input  logic                        rec_carrier,
  input  logic [1:0]                  rec_bank,
  input  logic [6:0]                  rec_row,
  input  logic [255:0]                rec_data,
  input  logic                        rec_late,       // realign dropped a late record

  // STROBES, REGISTERED BY FTA_PORT
  input  logic [1:0]                  tg_strobe_q,
  input  logic [1:0]                  strobe_half,    // bit c: ring half of carrier c's strobe

  // WRITE PORTS OF THE BANKS
  output logic [BANKS-1:0]            q_req,
  output logic [BANKS-1:0][8:0]       q_addr,
  output logic [BANKS-1:0][63:0]      q_wdata,
  input  logic [BANKS-1:0]            q_grant,

  // RECORDS CUT AT THE LAST STROBE, TO THE RELEASE
  output logic [BANKS-1:0]            torn_valid,
  output logic [BANKS-1:0][6:0]       torn_row,

  // EVENTS
  output logic [1:0]                  ev_overflow,
  output logic [1:0]                  ev_late_record
);

  // The depth comes from the cycle model of the record queue at both LANES values.
  // A place holds its record until the bank has written word 0, so no bank needs a write register.
  localparam int DEPTH = 5;
  localparam int RECORD_BITS = 240;       // tag and 28 PRB bytes; the last 16 bits of word 3 are 0

  // POOL STATE
  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0][2:0]             ahead;        // older records of the same bank in the pool
  logic [DEPTH-1:0][RECORD_BITS-1:0] entry_data;
  logic [DEPTH-1:0][6:0]             entry_row;
  logic [DEPTH-1:0][1:0]             entry_bank;
  logic [DEPTH-1:0]                  entry_carrier;
  logic [DEPTH-1:0]                  dead;         // its ring half was released while it waited
  logic [BANKS-1:0][1:0]             word;         // next word of each bank: 1, 2, 3, 0

  // ALLOCATION
  logic [DEPTH-1:0] take;
  logic             full;
  logic             push;

  // lowest free place
  always_comb begin
    logic found;
    found = 1'b0;
    take = '0;
    for (int place = 0; place < DEPTH; place++) begin
      if (!valid[place] && !found) begin
        take[place] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign full = &valid;
  assign push = rec_valid & ~full;

  // PLACE REGISTERS
  // Each place is loaded only by its own push, so its clock is gated and its flops need no enable mux.
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic load;
    logic place_clk;

    assign load = push & take[place];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry_data[place] <= rec_data[255:256-RECORD_BITS];
      entry_row[place] <= rec_row;
      entry_bank[place] <= rec_bank;
      entry_carrier[place] <= rec_carrier;
    end
  end

  // LATE RECORDS
  // A strobe releases its carrier's ring half from the next cycle on. Every record of that half still held here,
  // or arriving in the strobe's cycle, is dead: it writes no further word and leaves as a late record. A write
  // granted in the strobe's cycle still reaches the SRAM before the release's first read.
  logic [DEPTH-1:0] kill;
  logic             arrival_dead;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      kill[place] = tg_strobe_q[entry_carrier[place]]
                    & (entry_data[place][RECORD_BITS-TAG_BITS] == strobe_half[entry_carrier[place]]);
    end
  end

  assign arrival_dead = tg_strobe_q[rec_carrier] & (rec_data[256-TAG_BITS] == strobe_half[rec_carrier]);

  // HEADS
  // A bank's head is its record with no older one of the same bank in the pool.
  logic [DEPTH-1:0]            first;
  logic [BANKS-1:0][DEPTH-1:0] head;
  logic [BANKS-1:0]            dead_head;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      first[place] = valid[place] & (ahead[place] == 3'd0);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int place = 0; place < DEPTH; place++) begin
        head[bank][place] = first[place] & (entry_bank[place] == 2'(bank));
      end
      q_req[bank] = |(head[bank] & ~dead);
      dead_head[bank] = |(head[bank] & dead);
    end
  end

  // WRITE WORDS
  // Each place picks the word that its bank writes next; a bank then takes its head's word.
  // An unselected place gives zeros, so an idle port shows address row 0 and data 0.
  logic [DEPTH-1:0][63:0] place_word;
  logic [DEPTH-1:0][1:0]  place_word_index;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      place_word_index[place] = word[entry_bank[place]];
      case (place_word_index[place])
        2'd0: place_word[place] = entry_data[place][239:176];
        2'd1: place_word[place] = entry_data[place][175:112];
        2'd2: place_word[place] = entry_data[place][111:48];
        default: place_word[place] = {entry_data[place][47:0], 16'h0000};
      endcase
    end
  end

  logic [BANKS-1:0][6:0] head_row;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_row[bank] = '0;
      q_wdata[bank] = '0;
      for (int place = 0; place < DEPTH; place++) begin
        if (head[bank][place]) begin
          head_row[bank] = head_row[bank] | entry_row[place];
          q_wdata[bank] = q_wdata[bank] | place_word[place];
        end
      end
      q_addr[bank] = {head_row[bank], word[bank]};
    end
  end

  // GRANTS
  // q_grant comes late from the bank's arbiter, so it meets only the word counters, the frees and the counts.
  // A dead head leaves with no write, but only in a cycle without a push, so that the push's count of older
  // records, the deepest path here, sees only written records leave.
  logic [BANKS-1:0] written;
  logic [BANKS-1:0] finishing;
  logic [BANKS-1:0] dropping;
  logic [BANKS-1:0] leaving;
  logic [DEPTH-1:0] freed;
  logic [DEPTH-1:0] moves_up;
  logic [2:0]       same_bank;
  logic [2:0]       push_ahead;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      written[bank] = q_req[bank] & q_grant[bank];
      finishing[bank] = written[bank] & (word[bank] == 2'd0);
      dropping[bank] = dead_head[bank] & ~rec_valid;
      leaving[bank] = finishing[bank] | dropping[bank];
    end
    same_bank = '0;
    for (int place = 0; place < DEPTH; place++) begin
      freed[place] = first[place] & leaving[entry_bank[place]];
      moves_up[place] = valid[place] & ~first[place] & leaving[entry_bank[place]];
      same_bank = same_bank + 3'(valid[place] & (entry_bank[place] == rec_bank));
    end
    // the new record counts the older records of its bank that stay after this cycle
    push_ahead = same_bank - 3'(finishing[rec_bank]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      ahead <= '0;
      dead <= '0;
      word <= {BANKS{2'd1}};
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (dropping[bank]) begin
          word[bank] <= 2'd1;
        end else if (written[bank]) begin
          word[bank] <= word[bank] + 2'd1;
        end
      end
      for (int place = 0; place < DEPTH; place++) begin
        if (push & take[place]) begin
          valid[place] <= 1'b1;
          ahead[place] <= push_ahead;
          dead[place] <= arrival_dead;
        end else begin
          if (freed[place]) begin
            valid[place] <= 1'b0;
          end else if (moves_up[place]) begin
            ahead[place] <= ahead[place] - 3'd1;
          end
          dead[place] <= dead[place] | kill[place];
        end
      end
    end
  end

  // RECORDS CUT BY A STROBE
  // A dead head with words 1 to 3 written leaves its slot with an older word 0. In the cycle after a strobe the
  // dead heads are exactly the records that the strobe cut, so the release reads their slots as zeros.
  logic strobe_after;
  logic torn_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_after <= 1'b0;
    end else begin
      strobe_after <= |tg_strobe_q;
    end
  end

  clock_gate u_torn_gate (
    .clk         (clk),
    .enable      (strobe_after | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (torn_clk)
  );

  always_ff @(posedge torn_clk or negedge rst_n) begin
    if (!rst_n) begin
      torn_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        torn_valid[bank] <= dead_head[bank] & (word[bank] != 2'd1);
      end
    end
  end

  always_ff @(posedge torn_clk) begin
    torn_row <= head_row;
  end

  // EVENTS
  // A record dead on arrival at a full pool is late, not an overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overflow <= '0;
    end else begin
      ev_overflow[0] <= rec_valid & full & ~arrival_dead & ~rec_carrier;
      ev_overflow[1] <= rec_valid & full & ~arrival_dead & rec_carrier;
    end
  end

  // Late records of each carrier: realign's and those dropped at a full pool come at most one every three
  // cycles, but dead heads can leave in several banks at once. They wait in a count and leave as pulses at least
  // two cycles apart. A strobe kills at most the five records of the pool, so the count stays under 8.
  localparam int PENDING_BITS = 4;
  logic [PENDING_BITS-1:0] late_pending [2];
  logic [PENDING_BITS-1:0] late_arrived [2];
  logic [1:0]              late_next;
  logic                    arrival_late;
  logic [DEPTH-1:0]        dropped;

  assign arrival_late = rec_late | (rec_valid & full & arrival_dead);
  assign dropped = first & dead & {DEPTH{~rec_valid}};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      late_arrived[c] = {3'd0, arrival_late & (rec_carrier == 1'(c))};
      for (int place = 0; place < DEPTH; place++) begin
        late_arrived[c] = late_arrived[c] + {3'd0, dropped[place] & (entry_carrier[place] == 1'(c))};
      end
      late_next[c] = ~ev_late_record[c] & ((late_pending[c] != '0) | (late_arrived[c] != '0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_late_record <= '0;
      late_pending[0] <= '0;
      late_pending[1] <= '0;
    end else begin
      ev_late_record <= late_next;
      for (int c = 0; c < 2; c++) begin
        late_pending[c] <= late_pending[c] + late_arrived[c] - {3'd0, late_next[c]};
      end
    end
  end

`ifndef SYNTHESIS
  // From a random start rst_n can read 1 before the top's synchroniser has been reset, with every register
  // still arbitrary, so the check starts only once this unit has been in reset. A scan shift leaves every
  // register arbitrary too, so the check stops from the shift's first cycle until the reset that follows it
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  // each bank has at most one head, so a port never mixes two records
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    one_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      $onehot0(head[bank]))
      else $error("wq: bank %0d has two heads", bank);
  end
`endif

endmodule

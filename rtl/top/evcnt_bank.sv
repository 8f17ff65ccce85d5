// One counter SRAM: pre-counters, their read-add-write scheduler, the reset sweep and a read port.
module evcnt_bank #(
  parameter int              SOURCES = 2,
  parameter logic [8*SOURCES-1:0] ADDRESSES = '0,   // counter index of each source
  parameter logic [SOURCES-1:0]   LOST_MASK = '0    // sources that carry a lost count, not a pulse
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // EVENTS
  input  logic [7*SOURCES-1:0] events,              // increment of each source this cycle

  // READ PORT
  input  logic                 read_req,
  input  logic [7:0]           read_addr,
  output logic                 read_ack,
  output logic [31:0]          read_data,

  output logic                 sweep_done
);

  // Pre-counter widths, proved against the worst-case rate by the bound calculation of the unit tests
  localparam int PULSE_BITS = 9;
  localparam int LOST_BITS = 16;
  localparam int POINTER_BITS = $clog2(SOURCES);

  // Pre-counters are clocked in groups of 8 sources, one port and carrier each; the rest form a group of their
  // own, or join the last group when they are a single source. A group's gate opens on an event of one of its
  // sources and while the scheduler's pointer is in it.
  localparam int GROUP_SIZE = 8;
  localparam int WHOLE_GROUPS = SOURCES / GROUP_SIZE;
  localparam int GROUPS = (SOURCES % GROUP_SIZE >= 2 || WHOLE_GROUPS == 0) ? WHOLE_GROUPS + 1 : WHOLE_GROUPS;

  // PRE-COUNTERS
  logic                     pick;
  logic                     take_read;
  logic [POINTER_BITS-1:0]  pointer;
  logic [LOST_BITS-1:0]     candidate [SOURCES];
  logic [LOST_BITS-1:0]     flush;
  logic [GROUPS-1:0]        group_event;
  logic [GROUPS-1:0]        group_turn;
  logic [GROUPS-1:0]        group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = GROUP_SIZE * g;
    localparam int LAST = (g == GROUPS - 1) ? SOURCES - 1 : GROUP_SIZE * g + GROUP_SIZE - 1;

    always_comb begin
      group_event[g] = 1'b0;
      for (int k = FIRST; k <= LAST; k++) begin
        group_event[g] = group_event[g] | (|events[7*k +: 7]);
      end
    end

    if (g == 0) begin : g_from_zero
      assign group_turn[g] = pick & ~take_read & (32'(pointer) <= LAST);
    end else begin : g_from_first
      assign group_turn[g] = pick & ~take_read & (32'(pointer) >= FIRST) & (32'(pointer) <= LAST);
    end

    // Open during reset too: the pre-counters' zeros are read at the group's first turn, and a reset held from
    // time zero gives the flops no reset edge in simulation, so they then take their reset values from clock
    // edges while rst_n is 0
    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_event[g] | group_turn[g] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar k = 0; k < SOURCES; k++) begin : g_source
    localparam int WIDTH = LOST_MASK[k] ? LOST_BITS : PULSE_BITS;
    localparam int GROUP = (k / GROUP_SIZE < GROUPS) ? k / GROUP_SIZE : GROUPS - 1;
    logic [WIDTH-1:0] count;
    logic             cleared;

    // The scheduler takes the count and leaves only this cycle's increment
    assign cleared = pick & ~take_read & (pointer == POINTER_BITS'(k));

    always_ff @(posedge group_clk[GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= (cleared ? '0 : count) + WIDTH'(events[7*k +: 7]);
      end
    end

    assign candidate[k] = LOST_BITS'(count);
  end

  assign flush = candidate[pointer];

  // SWEEP
  logic       sweeping;
  logic [7:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweeping;

  // SLOTS
  // Reads are issued at the end of odd cycles and writes at the end of even ones, so a read-add-write
  // takes one read slot and the write slot three cycles later
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else if (!sweeping) begin
      phase <= ~phase;
    end
  end

  assign pick = ~sweeping & phase;

  // READ REQUEST
  logic       read_pending;
  logic [7:0] read_addr_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr_held <= '0;
    end else if (read_req) begin
      read_pending <= 1'b1;
      read_addr_held <= read_addr;
    end else if (pick) begin
      read_pending <= 1'b0;
    end
  end

  assign take_read = read_pending;

  // ROUND ROBIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pick && !take_read) begin
      pointer <= (pointer == POINTER_BITS'(SOURCES - 1)) ? '0 : pointer + POINTER_BITS'(1);
    end
  end

  // PIPELINE: REQUEST, SRAM READ, READ DATA
  logic                 stage_valid [3];
  logic                 stage_read [3];
  logic [7:0]           stage0_addr;
  logic [7:0]           stage1_addr;
  logic [7:0]           stage2_addr;
  logic [LOST_BITS-1:0] stage0_flush;
  logic [LOST_BITS-1:0] stage1_flush;
  logic [LOST_BITS-1:0] stage2_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_read[s] <= 1'b0;
      end
      stage0_addr <= '0;
      stage0_flush <= '0;
    end else begin
      stage_valid[0] <= pick & (take_read | (flush != '0));
      stage_read[0] <= take_read;
      stage0_addr <= take_read ? read_addr_held : ADDRESSES[8*pointer +: 8];
      stage0_flush <= flush;
      for (int s = 1; s < 3; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_read[s] <= stage_read[s-1];
      end
    end
  end

  // The payload of stages 1 and 2 moves only behind a valid entry
  logic stage1_clk;
  logic stage2_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_addr <= '0;
      stage1_flush <= '0;
    end else begin
      stage1_addr <= stage0_addr;
      stage1_flush <= stage0_flush;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_addr <= '0;
      stage2_flush <= '0;
    end else begin
      stage2_addr <= stage1_addr;
      stage2_flush <= stage1_flush;
    end
  end

  // SRAM PINS, FROM FLOPS
  logic        pin_men;
  logic        pin_wen;
  logic [7:0]  pin_addr;
  logic [31:0] pin_din;
  logic [31:0] sram_dout;
  logic [31:0] read_q;
  logic        write_back;

  assign write_back = stage_valid[2] & ~stage_read[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_addr <= '0;
    end else if (sweeping) begin
      pin_men <= 1'b1;
      pin_wen <= 1'b1;
      pin_addr <= sweep_addr;
    end else if (pick) begin
      pin_men <= take_read | (flush != '0);
      pin_wen <= 1'b0;
      pin_addr <= take_read ? read_addr_held : ADDRESSES[8*pointer +: 8];
    end else begin
      pin_men <= write_back;
      pin_wen <= 1'b1;
      pin_addr <= stage2_addr;
    end
  end

  // Write data loads for the sweep's zeros and for each write-back, which comes only in a write slot. The gate
  // is open through reset and the whole sweep; a reset held from time zero gives the flops no reset edge in
  // simulation, so they then take the sweep's zeros from clock edges while rst_n is 0.
  logic din_load;
  logic din_clk;

  assign din_load = sweeping | write_back | !rst_n;

  clock_gate u_din_gate (
    .clk         (clk),
    .enable      (din_load),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_din <= '0;
    end else if (sweeping) begin
      pin_din <= '0;
    end else begin
      pin_din <= read_q + 32'(stage2_flush);
    end
  end

  sram_256x32 u_sram (
    .clk   (clk),
    .men   (pin_men),
    .wen   (pin_wen),
    .ren   (~pin_wen),
    .addr  (pin_addr),
    .wdata (pin_din),
    .rdata (sram_dout)
  );

  // DOUT goes straight into a flop, in the cycle after each read, with stage 2's payload
  always_ff @(posedge stage2_clk) begin
    read_q <= sram_dout;
  end

  // READ ANSWER
  logic answer;
  logic answer_clk;

  assign answer = stage_valid[2] & stage_read[2];

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= answer;
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_q;
    end
  end

endmodule

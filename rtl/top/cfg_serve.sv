// RMA request server: the request in service, its word accesses to registers and counters, and its response data.
module cfg_serve
  import fta_pkg::*;
  import cfg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // WAITING REQUEST
  input  logic                    offer,
  output logic                    take,
  input  logic [47:0]             offer_dst,
  input  logic [47:0]             offer_src,
  input  logic                    offer_vlan,
  input  logic [15:0]             offer_tci,
  input  logic [7:0]              offer_rma_id,
  input  logic [3:0]              offer_read_write,
  input  logic [15:0]             offer_element,
  input  logic [47:0]             offer_address,
  input  logic [15:0]             offer_length,
  input  logic [32*MAX_WORDS-1:0] offer_data,
  input  logic                    offer_fail,

  // REQUEST IN SERVICE, TO THE RESPONSE SENDER
  output logic                    send,
  input  logic                    shift,         // the sender used two data words
  input  logic                    sent,          // the last beat is out of the sender's hands
  output logic [47:0]             dst,
  output logic [47:0]             src,
  output logic                    vlan,
  output logic [15:0]             tci,
  output logic [7:0]              rma_id,
  output logic [3:0]              read_write,
  output logic [15:0]             element,
  output logic [47:0]             address,
  output logic [15:0]             length,
  output logic                    fail,
  output logic [79:0]             window,        // data words 0 and 1, and the high half of word 2

  // PARTITION REGISTERS
  output logic [3:0]              reg_req,
  output logic                    reg_we,
  output logic [5:0]              reg_addr,
  output logic [31:0]             reg_wdata,
  input  logic [3:0]              reg_ack,
  input  logic [127:0]            reg_rdata,

  // COUNTERS
  input  logic                    counters_ready,
  output logic                    count_req,
  output logic [7:0]              count_index,
  input  logic                    count_ack,
  input  logic [31:0]             count_data,

  // TOP REGISTERS
  input  logic                    tg_valid,
  input  logic [26:0]             grid_time,

  output logic                    ev_served
);

  typedef enum logic [2:0] {
    IDLE,
    READY,
    STEP,
    ACCESS,
    SEND
  } state_t;

  state_t            state;
  logic [4:0]        step;
  logic [14:0]       word_addr;      // byte address bits 16:2
  logic              high_address;   // byte address bits 47:16 not all zero
  logic [31:0]       pair_first;
  logic [31:0]       data [MAX_WORDS];
  logic [31:0]       scratch;

  // TAKE A REQUEST
  assign take = offer & (state == IDLE);

  // WORD DECODE
  logic        is_read;
  logic        active;
  logic        in_range;
  logic        top_word;
  logic        partition_word;
  logic        counter_word;
  logic [1:0]  partition;
  logic [31:0] write_word;
  logic [31:0] top_value;
  logic [31:0] result;
  logic        complete;
  logic        issue_partition;
  logic        issue_counter;

  assign is_read = (read_write == 4'd0);
  assign active = (step < length[6:2]);
  assign in_range = ~high_address & ~word_addr[14];
  assign top_word = in_range & (word_addr[13:2] == 12'd0);
  assign partition_word = in_range & (word_addr[13:8] == 6'b000100);
  assign counter_word = in_range & (word_addr[13:8] == 6'b001000);
  assign partition = word_addr[7:6];
  assign write_word = step[0] ? data[1] : data[0];

  always_comb begin
    case (word_addr[1:0])
      2'd0: top_value = DESIGN_ID;
      2'd1: top_value = 32'(LANES);
      2'd2: top_value = scratch;
      default: top_value = {tg_valid, 4'd0, grid_time};
    endcase
  end

  assign issue_partition = (state == STEP) & active & partition_word;
  assign issue_counter = (state == STEP) & active & counter_word & is_read;

  // A step ends in its own cycle unless it waits for a partition or a counter
  always_comb begin
    complete = 1'b0;
    result = '0;
    if (state == STEP && !issue_partition && !issue_counter) begin
      complete = 1'b1;
      result = (active && top_word && is_read) ? top_value : '0;
    end else if (state == ACCESS && partition_word && reg_ack[partition]) begin
      complete = 1'b1;
      result = reg_rdata[32*partition +: 32];
    end else if (state == ACCESS && !partition_word && count_ack) begin
      complete = 1'b1;
      result = count_data;
    end
  end

  // SEQUENCE
  logic last_step;

  assign last_step = (step == 5'(MAX_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ev_served <= 1'b0;
    end else begin
      ev_served <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= READY;
          end
        end
        // Requests wait until the counters are clear
        READY: begin
          if (fail) begin
            state <= SEND;
          end else if (counters_ready) begin
            state <= STEP;
          end
        end
        STEP: begin
          if (issue_partition || issue_counter) begin
            state <= ACCESS;
          end
        end
        default: begin
        end
      endcase
      if (complete) begin
        state <= STEP;
        if (last_step) begin
          ev_served <= 1'b1;
          state <= (read_write == 4'd2) ? IDLE : SEND;
        end
      end
      if (state == SEND && sent) begin
        state <= IDLE;
      end
    end
  end

  // STEP AND WORD ADDRESS
  // Loaded in READY and at the end of each step; complete never comes in READY
  logic position_load;
  logic position_clk;

  assign position_load = (state == READY) | complete;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      word_addr <= '0;
    end else if (complete) begin
      step <= step + 5'd1;
      word_addr <= word_addr + 15'd1;
    end else begin
      step <= '0;
      word_addr <= {1'b0, address[15:2]};
    end
  end

  assign send = (state == SEND);

  // BUS REQUESTS, FROM REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= '0;
      count_req <= 1'b0;
      count_index <= '0;
    end else begin
      reg_req <= '0;
      count_req <= 1'b0;
      if (issue_partition) begin
        reg_req[partition] <= 1'b1;
      end
      if (issue_counter) begin
        count_req <= 1'b1;
        count_index <= word_addr[7:0];
      end
    end
  end

  // Request payload, loaded with each partition request; the request lines stay on the free clock
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_partition),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_we <= ~is_read;
      reg_addr <= word_addr[5:0];
      reg_wdata <= is_read ? '0 : write_word;
    end
  end

  // SCRATCH
  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = (state == STEP) & active & top_word & ~is_read & (word_addr[1:0] == 2'd2);

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= write_word;
    end
  end

  // REQUEST FIELDS
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      dst <= '0;
      src <= '0;
      vlan <= 1'b0;
      tci <= '0;
      rma_id <= '0;
      read_write <= '0;
      element <= '0;
      address <= '0;
      length <= '0;
      fail <= 1'b0;
      high_address <= 1'b0;
    end else begin
      dst <= offer_dst;
      src <= offer_src;
      vlan <= offer_vlan;
      tci <= offer_tci;
      rma_id <= offer_rma_id;
      read_write <= offer_read_write;
      element <= offer_element;
      address <= offer_address;
      length <= offer_length;
      fail <= offer_fail;
      high_address <= (offer_address[47:16] != 32'd0);
    end
  end

  // DATA WORDS
  // Words move down by two after every odd step and every data beat sent, so the word in use is always
  // word 0 or 1 and read results enter at the top in pairs
  logic data_move;
  logic data_clk;

  assign data_move = take | (complete & step[0]) | shift;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_move),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The first word of each pair waits here for the second
  logic pair_load;
  logic pair_clk;

  assign pair_load = complete & ~step[0];

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_first <= '0;
    end else begin
      pair_first <= result;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < MAX_WORDS; w++) begin
        data[w] <= '0;
      end
    end else if (take) begin
      for (int w = 0; w < MAX_WORDS; w++) begin
        data[w] <= offer_data[32*w +: 32];
      end
    end else begin
      for (int w = 0; w < MAX_WORDS - 2; w++) begin
        data[w] <= data[w+2];
      end
      data[MAX_WORDS-2] <= pair_first;
      data[MAX_WORDS-1] <= result;
    end
  end

  assign window = {data[2][31:16], data[1], data[0]};

endmodule

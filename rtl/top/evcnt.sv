// Event counters of every port, carrier and of the configuration agent, in two counter SRAMs.
module evcnt
  import fta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CARRIER EVENTS, BIT 2p+c
  input  logic [7:0]  ev_accepted,
  input  logic [55:0] ev_lost,            // 7 bits at 14p+7c
  input  logic [7:0]  ev_duplicate,
  input  logic [7:0]  ev_early,
  input  logic [7:0]  ev_late,
  input  logic [7:0]  ev_overflow,
  input  logic [7:0]  ev_late_record,
  input  logic [7:0]  ev_released,

  // PORT EVENTS, BIT p
  input  logic [3:0]  ev_frame_drop,
  input  logic [3:0]  ev_section_drop,
  input  logic [3:0]  ev_rma_drop,

  // AGENT EVENTS
  input  logic        ev_rma_served,
  input  logic        ev_rma_failed,
  input  logic        ev_rma_queue_drop,

  // READ PORT
  input  logic        read_req,
  input  logic [7:0]  read_index,
  output logic        read_ack,
  output logic [31:0] read_data,

  output logic        sweep_done
);

  // Counter i lives in bank i[4]: carrier 0 and even ports' events in bank 0, the rest in bank 1,
  // so that each bank carries half of every port's load
  localparam int CARRIER_SOURCES = 4 * 8;
  localparam int PORT_SOURCES = 2 * 3;
  localparam int SOURCES0 = CARRIER_SOURCES + PORT_SOURCES + 3;
  localparam int SOURCES1 = CARRIER_SOURCES + PORT_SOURCES;

  // SOURCE TABLES
  function automatic logic [8*SOURCES0-1:0] address_table(input int bank, input int sources);
    logic [8*SOURCES0-1:0] table_bits;
    table_bits = '0;
    for (int k = 0; k < sources; k++) begin
      logic [7:0] index;
      if (k < CARRIER_SOURCES) begin
        index = 8'(32 * (k / 8) + 16 * bank + (k % 8));
      end else if (k < CARRIER_SOURCES + PORT_SOURCES) begin
        index = 8'(128 + 16 * (2 * ((k - CARRIER_SOURCES) / 3) + bank) + (k - CARRIER_SOURCES) % 3);
      end else begin
        index = 8'(192 + (k - CARRIER_SOURCES - PORT_SOURCES));
      end
      table_bits[8*k +: 8] = index;
    end
    return table_bits;
  endfunction

  function automatic logic [SOURCES0-1:0] lost_table(input int sources);
    logic [SOURCES0-1:0] mask;
    mask = '0;
    for (int k = 0; k < sources && k < CARRIER_SOURCES; k++) begin
      mask[k] = (k % 8 == EV_LOST);
    end
    return mask;
  endfunction

  localparam logic [8*SOURCES0-1:0] ADDRESSES0 = address_table(0, SOURCES0);
  localparam logic [8*SOURCES0-1:0] ADDRESSES1 = address_table(1, SOURCES1);
  localparam logic [SOURCES0-1:0] LOST0 = lost_table(SOURCES0);
  localparam logic [SOURCES0-1:0] LOST1 = lost_table(SOURCES1);

  // EVENT VECTORS OF EACH BANK
  logic [7*SOURCES0-1:0] events0;
  logic [7*SOURCES1-1:0] events1;
  logic [7:0]            pulses [2][4][8];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 2; c++) begin
        pulses[c][p][EV_ACCEPTED] = 8'(ev_accepted[2*p+c]);
        pulses[c][p][EV_LOST] = 8'(ev_lost[14*p+7*c +: 7]);
        pulses[c][p][EV_DUPLICATE] = 8'(ev_duplicate[2*p+c]);
        pulses[c][p][EV_EARLY] = 8'(ev_early[2*p+c]);
        pulses[c][p][EV_LATE] = 8'(ev_late[2*p+c]);
        pulses[c][p][EV_OVERFLOW] = 8'(ev_overflow[2*p+c]);
        pulses[c][p][EV_LATE_RECORD] = 8'(ev_late_record[2*p+c]);
        pulses[c][p][EV_RELEASED] = 8'(ev_released[2*p+c]);
      end
    end
    for (int k = 0; k < CARRIER_SOURCES; k++) begin
      events0[7*k +: 7] = pulses[0][k/8][k%8][6:0];
      events1[7*k +: 7] = pulses[1][k/8][k%8][6:0];
    end
    for (int q = 0; q < 2; q++) begin
      for (int b = 0; b < 2; b++) begin
        logic [20:0] port_events;
        port_events = {6'd0, ev_rma_drop[2*q+b], 6'd0, ev_section_drop[2*q+b], 6'd0, ev_frame_drop[2*q+b]};
        if (b == 0) begin
          events0[7*(CARRIER_SOURCES+3*q) +: 21] = port_events;
        end else begin
          events1[7*(CARRIER_SOURCES+3*q) +: 21] = port_events;
        end
      end
    end
    events0[7*(CARRIER_SOURCES+PORT_SOURCES) +: 21] = {6'd0, ev_rma_queue_drop, 6'd0, ev_rma_failed, 6'd0, ev_rma_served};
  end

  // BANKS
  logic        bank_ack [2];
  logic [31:0] bank_data [2];
  logic        bank_done [2];

  evcnt_bank #(
    .SOURCES   (SOURCES0),
    .ADDRESSES (ADDRESSES0),
    .LOST_MASK (LOST0)
  ) u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .events    (events0),
    .read_req  (read_req & ~read_index[4]),
    .read_addr (read_index),
    .read_ack  (bank_ack[0]),
    .read_data (bank_data[0]),
    .sweep_done(bank_done[0])
  );

  evcnt_bank #(
    .SOURCES   (SOURCES1),
    .ADDRESSES (ADDRESSES1[8*SOURCES1-1:0]),
    .LOST_MASK (LOST1[SOURCES1-1:0])
  ) u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .events    (events1),
    .read_req  (read_req & read_index[4]),
    .read_addr (read_index),
    .read_ack  (bank_ack[1]),
    .read_data (bank_data[1]),
    .sweep_done(bank_done[1])
  );

  // READ ANSWER
  assign read_ack = bank_ack[0] | bank_ack[1];
  assign read_data = bank_ack[1] ? bank_data[1] : bank_data[0];
  assign sweep_done = bank_done[0] & bank_done[1];

endmodule

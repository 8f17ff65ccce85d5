// One fronthaul port: parse, check, realign, store and release two antenna-carriers.
module fta_port
  import fta_pkg::*;
(
  // CLOCK AND RESET (north, unregistered)
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  port_id,

  // INGRESS FROM THE MAC (west)
  input  logic [63:0]                 rx_tdata,
  input  logic [7:0]                  rx_tkeep,
  input  logic                        rx_tvalid,
  input  logic                        rx_tlast,
  output logic                        rx_tready,

  // EGRESS TO THE MODULATOR (east)
  output logic                        iq_valid,
  output logic                        iq_cc,
  output logic                        iq_first,
  output logic [16*LANES-1:0]         iq_i,
  output logic [16*LANES-1:0]         iq_q,

  // TIME GRID (north)
  input  logic                        tg_valid,
  input  logic [1:0]                  tg_strobe,
  input  logic [2*TAG_BITS-1:0]       tg_next_tag,
  input  logic [2*REMAIN_BITS-1:0]    tg_remain,

  // REGISTER BUS (north)
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [5:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // EVENTS (north)
  output logic [1:0]                  ev_accepted,
  output logic [13:0]                 ev_lost,
  output logic [1:0]                  ev_duplicate,
  output logic [1:0]                  ev_early,
  output logic [1:0]                  ev_late,
  output logic [1:0]                  ev_overflow,
  output logic [1:0]                  ev_late_record,
  output logic [1:0]                  ev_released,
  output logic                        ev_frame_drop,
  output logic                        ev_section_drop,
  output logic                        ev_rma_drop,

  // REMOTE MEMORY ACCESS FORWARD (north)
  output logic [63:0]                 rma_tdata,
  output logic [7:0]                  rma_tkeep,
  output logic                        rma_tvalid,
  output logic                        rma_tlast,

  // SCAN (north, unregistered)
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_CHAINS-1:0]      scan_in,
  output logic [PORT_CHAINS-1:0]      scan_out
);

  // TIME GRID EDGE REGISTERS
  logic                     tg_valid_q;
  logic [1:0]               tg_strobe_q;
  logic [2*TAG_BITS-1:0]    tg_next_tag_q;
  logic [2*REMAIN_BITS-1:0] tg_remain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tg_valid_q <= 1'b0;
      tg_strobe_q <= 2'b00;
      tg_remain_q <= '0;
    end else begin
      tg_valid_q <= tg_valid;
      tg_strobe_q <= tg_strobe;
      tg_remain_q <= tg_remain;
    end
  end

  // The next tags move once a symbol and at an epoch load, with no strobe of their own at this edge, so their
  // clock runs when the bus differs from the register
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((tg_next_tag != tg_next_tag_q) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tg_next_tag_q <= '0;
    end else begin
      tg_next_tag_q <= tg_next_tag;
    end
  end

  // REGISTER BUS EDGE REGISTERS
  // No register is wider than 16 bits, so reg_wdata[31:16] is not taken in
  logic        reg_req_q;
  logic        reg_we_q;
  logic [5:0]  reg_addr_q;
  logic [15:0] reg_wdata_q;
  logic        regs_ack;
  logic [31:0] regs_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req_q <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
      reg_ack <= regs_ack;
    end
  end

  // The request's fields are read only with reg_req_q, so they load only with a request
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (reg_req | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_we_q <= 1'b0;
      reg_addr_q <= '0;
      reg_wdata_q <= '0;
    end else begin
      reg_we_q <= reg_we;
      reg_addr_q <= reg_addr;
      reg_wdata_q <= reg_wdata[15:0];
    end
  end

  // The answer is 0 except in the cycle after a read's answer, so it moves only when one of the two acknowledge
  // stages is high
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (regs_ack | reg_ack | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= regs_rdata;
    end
  end

  // REGISTERS
  logic                  sweep_done;
  logic                  ingress_open;           // rx_tready follows it by one register
  logic [1:0]            carrier_en;
  logic [15:0]           eaxc0;
  logic [15:0]           eaxc1;
  logic [15:0]           gain0;
  logic [15:0]           gain1;
  logic [BOUND_BITS-1:0] open0;
  logic [BOUND_BITS-1:0] open1;
  logic [BOUND_BITS-1:0] close0;
  logic [BOUND_BITS-1:0] close1;
  logic [1:0]            eaxc_write;

  port_regs u_regs (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (reg_req_q),
    .we         (reg_we_q),
    .addr       (reg_addr_q),
    .wdata      (reg_wdata_q),
    .ack        (regs_ack),
    .rdata      (regs_rdata),
    .sweep_done (sweep_done),
    .port_id    (port_id),
    .carrier_en (carrier_en),
    .eaxc0      (eaxc0),
    .eaxc1      (eaxc1),
    .gain0      (gain0),
    .gain1      (gain1),
    .open0      (open0),
    .open1      (open1),
    .close0     (close0),
    .close1     (close1),
    .eaxc_write (eaxc_write)
  );

  // PARSER
  logic                hdr_valid;
  logic                hdr_carrier;
  logic [7:0]          hdr_seq;
  logic [TAG_BITS-1:0] hdr_tag;
  logic                verdict_valid;
  logic                verdict_accept;
  logic                sec_valid;
  logic                sec_first;
  logic [2:0]          sec_lane;
  logic                sec_last;
  logic [3:0]          sec_stop;
  logic                sec_cut;
  logic                sec_abort;
  logic [63:0]         sec_data;
  logic                sec_carrier;
  logic [TAG_BITS-1:0] sec_tag;
  logic                pkt_accept;
  logic                parse_frame_drop;
  logic                parse_rma_drop;

  // rma_* leave straight from the parser's output registers
  rx_parse u_parse (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .port_id        (port_id),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tvalid      (rx_tvalid),
    .rx_tlast       (rx_tlast),
    .rx_tready      (rx_tready),
    .sweep_done     (ingress_open),
    .carrier_en     (carrier_en),
    .eaxc0          (eaxc0),
    .eaxc1          (eaxc1),
    .hdr_valid      (hdr_valid),
    .hdr_carrier    (hdr_carrier),
    .hdr_seq        (hdr_seq),
    .hdr_tag        (hdr_tag),
    .verdict_valid  (verdict_valid),
    .verdict_accept (verdict_accept),
    .sec_valid      (sec_valid),
    .sec_first      (sec_first),
    .sec_lane       (sec_lane),
    .sec_last       (sec_last),
    .sec_stop       (sec_stop),
    .sec_cut        (sec_cut),
    .sec_abort      (sec_abort),
    .sec_data       (sec_data),
    .sec_carrier    (sec_carrier),
    .sec_tag        (sec_tag),
    .pkt_accept     (pkt_accept),
    .rma_tdata      (rma_tdata),
    .rma_tkeep      (rma_tkeep),
    .rma_tvalid     (rma_tvalid),
    .rma_tlast      (rma_tlast),
    .ev_frame_drop  (parse_frame_drop),
    .ev_rma_drop    (parse_rma_drop)
  );

  // SEQUENCE AND WINDOW
  logic [1:0]  check_accepted;
  logic [13:0] check_lost;
  logic [1:0]  check_duplicate;
  logic [1:0]  check_early;
  logic [1:0]  check_late;

  seq_win u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .tg_valid       (tg_valid_q),
    .tg_strobe      (tg_strobe_q),
    .tg_next_tag    (tg_next_tag_q),
    .tg_remain      (tg_remain_q),
    .open0          (open0),
    .open1          (open1),
    .close0         (close0),
    .close1         (close1),
    .eaxc_write     (eaxc_write),
    .hdr_valid      (hdr_valid),
    .hdr_carrier    (hdr_carrier),
    .hdr_seq        (hdr_seq),
    .hdr_tag        (hdr_tag),
    .verdict_valid  (verdict_valid),
    .verdict_accept (verdict_accept),
    .ev_accepted    (check_accepted),
    .ev_lost        (check_lost),
    .ev_duplicate   (check_duplicate),
    .ev_early       (check_early),
    .ev_late        (check_late)
  );

  // REALIGN
  logic         rec_valid;
  logic         rec_carrier;
  logic [1:0]   rec_bank;
  logic [6:0]   rec_row;
  logic [255:0] rec_data;
  logic         rec_late;
  logic         align_section_drop;

  realign u_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sec_valid       (sec_valid),
    .sec_first       (sec_first),
    .sec_lane        (sec_lane),
    .sec_last        (sec_last),
    .sec_stop        (sec_stop),
    .sec_cut         (sec_cut),
    .sec_abort       (sec_abort),
    .sec_data        (sec_data),
    .sec_carrier     (sec_carrier),
    .sec_tag         (sec_tag),
    .pkt_accept      (pkt_accept),
    .tg_strobe_q     (tg_strobe_q),
    .tg_next_tag_q   (tg_next_tag_q),
    .rec_valid       (rec_valid),
    .rec_carrier     (rec_carrier),
    .rec_bank        (rec_bank),
    .rec_row         (rec_row),
    .rec_data        (rec_data),
    .rec_late        (rec_late),
    .ev_section_drop (align_section_drop)
  );

  // RECORD QUEUE
  logic [BANKS-1:0]       q_req;
  logic [BANKS-1:0][8:0]  q_addr;
  logic [BANKS-1:0][63:0] q_wdata;
  logic [BANKS-1:0]       q_grant;
  logic [BANKS-1:0]       torn_valid;
  logic [BANKS-1:0][6:0]  torn_row;
  logic [1:0]             queue_overflow;
  logic [1:0]             queue_late_record;

  wq u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_carrier    (rec_carrier),
    .rec_bank       (rec_bank),
    .rec_row        (rec_row),
    .rec_data       (rec_data),
    .rec_late       (rec_late),
    .tg_strobe_q    (tg_strobe_q),
    .strobe_half    ({tg_next_tag_q[TAG_BITS], tg_next_tag_q[0]}),
    .q_req          (q_req),
    .q_addr         (q_addr),
    .q_wdata        (q_wdata),
    .q_grant        (q_grant),
    .torn_valid     (torn_valid),
    .torn_row       (torn_row),
    .ev_overflow    (queue_overflow),
    .ev_late_record (queue_late_record)
  );

  // BANKS
  logic [BANKS-1:0]      rel_en;
  logic [BANKS-1:0]      rel_we;
  logic [9*BANKS-1:0]    rel_addr;
  logic [64*BANKS-1:0]   rel_wdata;
  logic [64*BANKS-1:0]   rd_data;
  logic [BANKS-1:0]      bank_swept;
  logic [BANKS-1:0]      bank_last;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .rel_en     (rel_en[b]),
      .rel_we     (rel_we[b]),
      .rel_addr   (rel_addr[9*b +: 9]),
      .rel_wdata  (rel_wdata[64*b +: 64]),
      .rd_data    (rd_data[64*b +: 64]),
      .q_req      (q_req[b]),
      .q_addr     (q_addr[b]),
      .q_wdata    (q_wdata[b]),
      .q_grant    (q_grant[b]),
      .sweep_last (bank_last[b]),
      .sweep_done (bank_swept[b])
    );
  end

  assign sweep_done = &bank_swept;

  // The ingress opens in the cycle of the sweep's last write, so rx_tready rises as the sweep ends. The banks
  // sweep in step, since no release can start before the sweep is done.
  assign ingress_open = sweep_done | (&bank_last);

  // RELEASE
  // iq_* leave straight from the release's last stage, which is the edge register
  logic [1:0] release_released;

  symbol_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .strobe_q      (tg_strobe_q),
    .tg_next_tag_q (tg_next_tag_q),
    .gain0         (gain0),
    .gain1         (gain1),
    .sweep_done    (sweep_done),
    .torn_valid    (torn_valid),
    .torn_row      (torn_row),
    .rel_en        (rel_en),
    .rel_we        (rel_we),
    .rel_addr      (rel_addr),
    .rel_wdata     (rel_wdata),
    .rd_data       (rd_data),
    .iq_valid      (iq_valid),
    .iq_cc         (iq_cc),
    .iq_first      (iq_first),
    .iq_i          (iq_i),
    .iq_q          (iq_q),
    .ev_released   (release_released)
  );

  // EVENT EDGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_accepted <= 2'b00;
      ev_lost <= 14'd0;
      ev_duplicate <= 2'b00;
      ev_early <= 2'b00;
      ev_late <= 2'b00;
      ev_overflow <= 2'b00;
      ev_late_record <= 2'b00;
      ev_released <= 2'b00;
      ev_frame_drop <= 1'b0;
      ev_section_drop <= 1'b0;
      ev_rma_drop <= 1'b0;
    end else begin
      ev_accepted <= check_accepted;
      ev_lost <= check_lost;
      ev_duplicate <= check_duplicate;
      ev_early <= check_early;
      ev_late <= check_late;
      ev_overflow <= queue_overflow;
      ev_late_record <= queue_late_record;
      ev_released <= release_released;
      ev_frame_drop <= parse_frame_drop;
      ev_section_drop <= align_section_drop;
      ev_rma_drop <= parse_rma_drop;
    end
  end

  // SCAN
  // Chains are stitched in the flow; until then the outputs stand tied low
  assign scan_out = '0;

`ifndef SYNTHESIS
  // From a random start rst_n can read 1 before the top's synchroniser has been reset, with every register
  // still arbitrary, so the checks start only once this partition has been in reset. A scan shift leaves every
  // register arbitrary too, so the checks stop from the shift's first cycle until the reset that follows it
  logic reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end

  // Pulses whose causes are at least two cycles apart: a packet's verdict, a record, a release, a frame's section
  // or RMA drop, and each carrier's strobe. Each lasts one cycle. ev_frame_drop is left out, since one-beat
  // frames back to back drop in consecutive cycles; it is held to its cause instead.
  localparam int PULSES = 20;
  logic [PULSES-1:0] pulses;
  logic [PULSES-1:0] pulses_before;      // the pulses of the cycle before
  logic              frame_drop_before;  // the parser's frame drop of the cycle before

  assign pulses = {ev_accepted, |ev_lost[13:7], |ev_lost[6:0], ev_duplicate, ev_early, ev_late, ev_overflow,
                   ev_late_record, ev_released, ev_section_drop, ev_rma_drop, tg_strobe_q};

  // Checks are clocked immediate assertions on registered copies, which hold from a random start too
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_before <= '0;
      frame_drop_before <= 1'b0;
    end else begin
      pulses_before <= pulses;
      frame_drop_before <= parse_frame_drop;
    end
  end

  always @(posedge clk) begin
    if (rst_n & reset_seen) begin
      for (int index = 0; index < PULSES; index++) begin : pulse_check
        if (pulses_before[index]) begin
          pulse_once: assert (!pulses[index])
            else $error("fta_port: pulse %0d held for a second cycle", index);
        end
      end
      frame_drop_follows: assert (ev_frame_drop == frame_drop_before)
        else $error("fta_port: ev_frame_drop does not follow its cause");
    end
  end
`endif

endmodule

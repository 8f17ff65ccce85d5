// Four-port eCPRI fronthaul time aligner with its time grid, configuration agent and event counters.
module fta_top
  import fta_pkg::*;
(
  // CLOCKS AND RESET
  input  logic                        clk,
  input  logic                        samp_clk,
  input  logic                        rst_n,

  // INGRESS FROM THE MACS
  input  logic [63:0]                 rx0_tdata,
  input  logic [7:0]                  rx0_tkeep,
  input  logic                        rx0_tvalid,
  input  logic                        rx0_tlast,
  output logic                        rx0_tready,
  input  logic [63:0]                 rx1_tdata,
  input  logic [7:0]                  rx1_tkeep,
  input  logic                        rx1_tvalid,
  input  logic                        rx1_tlast,
  output logic                        rx1_tready,
  input  logic [63:0]                 rx2_tdata,
  input  logic [7:0]                  rx2_tkeep,
  input  logic                        rx2_tvalid,
  input  logic                        rx2_tlast,
  output logic                        rx2_tready,
  input  logic [63:0]                 rx3_tdata,
  input  logic [7:0]                  rx3_tkeep,
  input  logic                        rx3_tvalid,
  input  logic                        rx3_tlast,
  output logic                        rx3_tready,

  // EGRESS TO THE MODULATOR
  output logic                        iq0_valid,
  output logic                        iq0_cc,
  output logic                        iq0_first,
  output logic [16*LANES-1:0]         iq0_i,
  output logic [16*LANES-1:0]         iq0_q,
  output logic                        iq1_valid,
  output logic                        iq1_cc,
  output logic                        iq1_first,
  output logic [16*LANES-1:0]         iq1_i,
  output logic [16*LANES-1:0]         iq1_q,
  output logic                        iq2_valid,
  output logic                        iq2_cc,
  output logic                        iq2_first,
  output logic [16*LANES-1:0]         iq2_i,
  output logic [16*LANES-1:0]         iq2_q,
  output logic                        iq3_valid,
  output logic                        iq3_cc,
  output logic                        iq3_first,
  output logic [16*LANES-1:0]         iq3_i,
  output logic [16*LANES-1:0]         iq3_q,

  // CONFIGURATION RESPONSE TO MAC 0
  output logic [63:0]                 cfg_tx_tdata,
  output logic [7:0]                  cfg_tx_tkeep,
  output logic                        cfg_tx_tvalid,
  output logic                        cfg_tx_tlast,
  input  logic                        cfg_tx_tready,

  // EPOCH ON THE SAMPLE CLOCK
  input  logic                        epoch_load,
  input  logic [26:0]                 epoch_sample,

  // SCAN
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TOP_CHAINS-1:0]       scan_in,
  output logic [TOP_CHAINS-1:0]       scan_out
);

  // RESETS
  logic rst_clk_n;
  logic rst_samp_n;

  rst_sync u_rst_sync (
    .clk        (clk),
    .samp_clk   (samp_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_clk_n  (rst_clk_n),
    .rst_samp_n (rst_samp_n)
  );

  // TIME GRID
  logic                     tg_valid;
  logic [1:0]               tg_strobe;
  logic [2*TAG_BITS-1:0]    tg_next_tag;
  logic [2*REMAIN_BITS-1:0] tg_remain;
  logic [26:0]              grid_time;

  tgrid u_tgrid (
    .clk          (clk),
    .samp_clk     (samp_clk),
    .rst_clk_n    (rst_clk_n),
    .rst_samp_n   (rst_samp_n),
    .scan_en      (scan_en),
    .epoch_load   (epoch_load),
    .epoch_sample (epoch_sample),
    .tg_valid     (tg_valid),
    .tg_strobe    (tg_strobe),
    .tg_next_tag  (tg_next_tag),
    .tg_remain    (tg_remain),
    .grid_time    (grid_time)
  );

  // NORTH EDGES OF THE PARTITIONS, TOP SIDE
  logic [3:0]               reg_req;
  logic                     reg_we;
  logic [5:0]               reg_addr;
  logic [31:0]              reg_wdata;
  logic [3:0]               reg_ack;
  logic [127:0]             reg_rdata;
  logic [7:0]               ev_accepted;
  logic [55:0]              ev_lost;
  logic [7:0]               ev_duplicate;
  logic [7:0]               ev_early;
  logic [7:0]               ev_late;
  logic [7:0]               ev_overflow;
  logic [7:0]               ev_late_record;
  logic [7:0]               ev_released;
  logic [3:0]               ev_frame_drop;
  logic [3:0]               ev_section_drop;
  logic [3:0]               ev_rma_drop;

  // Partition side of each edge
  logic                     port_tg_valid [4];
  logic [1:0]               port_tg_strobe [4];
  logic [2*TAG_BITS-1:0]    port_tg_next_tag [4];
  logic [2*REMAIN_BITS-1:0] port_tg_remain [4];
  logic                     port_reg_req [4];
  logic                     port_reg_we [4];
  logic [5:0]               port_reg_addr [4];
  logic [31:0]              port_reg_wdata [4];
  logic                     port_reg_ack [4];
  logic [31:0]              port_reg_rdata [4];
  logic [1:0]               port_ev_accepted [4];
  logic [13:0]              port_ev_lost [4];
  logic [1:0]               port_ev_duplicate [4];
  logic [1:0]               port_ev_early [4];
  logic [1:0]               port_ev_late [4];
  logic [1:0]               port_ev_overflow [4];
  logic [1:0]               port_ev_late_record [4];
  logic [1:0]               port_ev_released [4];
  logic                     port_ev_frame_drop [4];
  logic                     port_ev_section_drop [4];
  logic                     port_ev_rma_drop [4];
  logic [63:0]              port_rma_tdata [4];
  logic [7:0]               port_rma_tkeep [4];
  logic                     port_rma_tvalid [4];
  logic                     port_rma_tlast [4];

  for (genvar p = 0; p < 4; p++) begin : g_edge
    port_edge u_edge (
      .clk                  (clk),
      .rst_n                (rst_clk_n),
      .scan_en              (scan_en),
      .tg_valid             (tg_valid),
      .tg_strobe            (tg_strobe),
      .tg_next_tag          (tg_next_tag),
      .tg_remain            (tg_remain),
      .reg_req              (reg_req[p]),
      .reg_we               (reg_we),
      .reg_addr             (reg_addr),
      .reg_wdata            (reg_wdata),
      .port_tg_valid        (port_tg_valid[p]),
      .port_tg_strobe       (port_tg_strobe[p]),
      .port_tg_next_tag     (port_tg_next_tag[p]),
      .port_tg_remain       (port_tg_remain[p]),
      .port_reg_req         (port_reg_req[p]),
      .port_reg_we          (port_reg_we[p]),
      .port_reg_addr        (port_reg_addr[p]),
      .port_reg_wdata       (port_reg_wdata[p]),
      .port_reg_ack         (port_reg_ack[p]),
      .port_reg_rdata       (port_reg_rdata[p]),
      .port_ev_accepted     (port_ev_accepted[p]),
      .port_ev_lost         (port_ev_lost[p]),
      .port_ev_duplicate    (port_ev_duplicate[p]),
      .port_ev_early        (port_ev_early[p]),
      .port_ev_late         (port_ev_late[p]),
      .port_ev_overflow     (port_ev_overflow[p]),
      .port_ev_late_record  (port_ev_late_record[p]),
      .port_ev_released     (port_ev_released[p]),
      .port_ev_frame_drop   (port_ev_frame_drop[p]),
      .port_ev_section_drop (port_ev_section_drop[p]),
      .port_ev_rma_drop     (port_ev_rma_drop[p]),
      .reg_ack              (reg_ack[p]),
      .reg_rdata            (reg_rdata[32*p +: 32]),
      .ev_accepted          (ev_accepted[2*p +: 2]),
      .ev_lost              (ev_lost[14*p +: 14]),
      .ev_duplicate         (ev_duplicate[2*p +: 2]),
      .ev_early             (ev_early[2*p +: 2]),
      .ev_late              (ev_late[2*p +: 2]),
      .ev_overflow          (ev_overflow[2*p +: 2]),
      .ev_late_record       (ev_late_record[2*p +: 2]),
      .ev_released          (ev_released[2*p +: 2]),
      .ev_frame_drop        (ev_frame_drop[p]),
      .ev_section_drop      (ev_section_drop[p]),
      .ev_rma_drop          (ev_rma_drop[p])
    );
  end

  // RMA FRAMES OF PORT 0, TOP SIDE
  // The other ports forward nothing, since their strap is not 0
  logic [63:0] rma_tdata;
  logic [7:0]  rma_tkeep;
  logic        rma_tvalid;
  logic        rma_tlast;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      rma_tdata <= '0;
      rma_tkeep <= '0;
      rma_tvalid <= 1'b0;
      rma_tlast <= 1'b0;
    end else begin
      rma_tdata <= port_rma_tdata[0];
      rma_tkeep <= port_rma_tkeep[0];
      rma_tvalid <= port_rma_tvalid[0];
      rma_tlast <= port_rma_tlast[0];
    end
  end

  // CONFIGURATION AGENT
  logic        counters_ready;
  logic        count_req;
  logic [7:0]  count_index;
  logic        count_ack;
  logic [31:0] count_data;
  logic        ev_rma_served;
  logic        ev_rma_failed;
  logic        ev_rma_queue_drop;

  cfg_agent u_cfg_agent (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .rma_tdata      (rma_tdata),
    .rma_tkeep      (rma_tkeep),
    .rma_tvalid     (rma_tvalid),
    .rma_tlast      (rma_tlast),
    .cfg_tx_tdata   (cfg_tx_tdata),
    .cfg_tx_tkeep   (cfg_tx_tkeep),
    .cfg_tx_tvalid  (cfg_tx_tvalid),
    .cfg_tx_tlast   (cfg_tx_tlast),
    .cfg_tx_tready  (cfg_tx_tready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .counters_ready (counters_ready),
    .count_req      (count_req),
    .count_index    (count_index),
    .count_ack      (count_ack),
    .count_data     (count_data),
    .tg_valid       (tg_valid),
    .grid_time      (grid_time),
    .ev_served      (ev_rma_served),
    .ev_failed      (ev_rma_failed),
    .ev_dropped     (ev_rma_queue_drop)
  );

  // EVENT COUNTERS
  evcnt u_evcnt (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .ev_accepted       (ev_accepted),
    .ev_lost           (ev_lost),
    .ev_duplicate      (ev_duplicate),
    .ev_early          (ev_early),
    .ev_late           (ev_late),
    .ev_overflow       (ev_overflow),
    .ev_late_record    (ev_late_record),
    .ev_released       (ev_released),
    .ev_frame_drop     (ev_frame_drop),
    .ev_section_drop   (ev_section_drop),
    .ev_rma_drop       (ev_rma_drop),
    .ev_rma_served     (ev_rma_served),
    .ev_rma_failed     (ev_rma_failed),
    .ev_rma_queue_drop (ev_rma_queue_drop),
    .read_req          (count_req),
    .read_index        (count_index),
    .read_ack          (count_ack),
    .read_data         (count_data),
    .sweep_done        (counters_ready)
  );

  // PARTITIONS
  fta_port u_port0 (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .port_id         (2'd0),
    .rx_tdata        (rx0_tdata),
    .rx_tkeep        (rx0_tkeep),
    .rx_tvalid       (rx0_tvalid),
    .rx_tlast        (rx0_tlast),
    .rx_tready       (rx0_tready),
    .iq_valid        (iq0_valid),
    .iq_cc           (iq0_cc),
    .iq_first        (iq0_first),
    .iq_i            (iq0_i),
    .iq_q            (iq0_q),
    .tg_valid        (port_tg_valid[0]),
    .tg_strobe       (port_tg_strobe[0]),
    .tg_next_tag     (port_tg_next_tag[0]),
    .tg_remain       (port_tg_remain[0]),
    .reg_req         (port_reg_req[0]),
    .reg_we          (port_reg_we[0]),
    .reg_addr        (port_reg_addr[0]),
    .reg_wdata       (port_reg_wdata[0]),
    .reg_ack         (port_reg_ack[0]),
    .reg_rdata       (port_reg_rdata[0]),
    .ev_accepted     (port_ev_accepted[0]),
    .ev_lost         (port_ev_lost[0]),
    .ev_duplicate    (port_ev_duplicate[0]),
    .ev_early        (port_ev_early[0]),
    .ev_late         (port_ev_late[0]),
    .ev_overflow     (port_ev_overflow[0]),
    .ev_late_record  (port_ev_late_record[0]),
    .ev_released     (port_ev_released[0]),
    .ev_frame_drop   (port_ev_frame_drop[0]),
    .ev_section_drop (port_ev_section_drop[0]),
    .ev_rma_drop     (port_ev_rma_drop[0]),
    .rma_tdata       (port_rma_tdata[0]),
    .rma_tkeep       (port_rma_tkeep[0]),
    .rma_tvalid      (port_rma_tvalid[0]),
    .rma_tlast       (port_rma_tlast[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_CHAINS*0 +: PORT_CHAINS]),
    .scan_out        (scan_out[PORT_CHAINS*0 +: PORT_CHAINS])
  );

  fta_port u_port1 (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .port_id         (2'd1),
    .rx_tdata        (rx1_tdata),
    .rx_tkeep        (rx1_tkeep),
    .rx_tvalid       (rx1_tvalid),
    .rx_tlast        (rx1_tlast),
    .rx_tready       (rx1_tready),
    .iq_valid        (iq1_valid),
    .iq_cc           (iq1_cc),
    .iq_first        (iq1_first),
    .iq_i            (iq1_i),
    .iq_q            (iq1_q),
    .tg_valid        (port_tg_valid[1]),
    .tg_strobe       (port_tg_strobe[1]),
    .tg_next_tag     (port_tg_next_tag[1]),
    .tg_remain       (port_tg_remain[1]),
    .reg_req         (port_reg_req[1]),
    .reg_we          (port_reg_we[1]),
    .reg_addr        (port_reg_addr[1]),
    .reg_wdata       (port_reg_wdata[1]),
    .reg_ack         (port_reg_ack[1]),
    .reg_rdata       (port_reg_rdata[1]),
    .ev_accepted     (port_ev_accepted[1]),
    .ev_lost         (port_ev_lost[1]),
    .ev_duplicate    (port_ev_duplicate[1]),
    .ev_early        (port_ev_early[1]),
    .ev_late         (port_ev_late[1]),
    .ev_overflow     (port_ev_overflow[1]),
    .ev_late_record  (port_ev_late_record[1]),
    .ev_released     (port_ev_released[1]),
    .ev_frame_drop   (port_ev_frame_drop[1]),
    .ev_section_drop (port_ev_section_drop[1]),
    .ev_rma_drop     (port_ev_rma_drop[1]),
    .rma_tdata       (port_rma_tdata[1]),
    .rma_tkeep       (port_rma_tkeep[1]),
    .rma_tvalid      (port_rma_tvalid[1]),
    .rma_tlast       (port_rma_tlast[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_CHAINS*1 +: PORT_CHAINS]),
    .scan_out        (scan_out[PORT_CHAINS*1 +: PORT_CHAINS])
  );

  fta_port u_port2 (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .port_id         (2'd2),
    .rx_tdata        (rx2_tdata),
    .rx_tkeep        (rx2_tkeep),
    .rx_tvalid       (rx2_tvalid),
    .rx_tlast        (rx2_tlast),
    .rx_tready       (rx2_tready),
    .iq_valid        (iq2_valid),
    .iq_cc           (iq2_cc),
    .iq_first        (iq2_first),
    .iq_i            (iq2_i),
    .iq_q            (iq2_q),
    .tg_valid        (port_tg_valid[2]),
    .tg_strobe       (port_tg_strobe[2]),
    .tg_next_tag     (port_tg_next_tag[2]),
    .tg_remain       (port_tg_remain[2]),
    .reg_req         (port_reg_req[2]),
    .reg_we          (port_reg_we[2]),
    .reg_addr        (port_reg_addr[2]),
    .reg_wdata       (port_reg_wdata[2]),
    .reg_ack         (port_reg_ack[2]),
    .reg_rdata       (port_reg_rdata[2]),
    .ev_accepted     (port_ev_accepted[2]),
    .ev_lost         (port_ev_lost[2]),
    .ev_duplicate    (port_ev_duplicate[2]),
    .ev_early        (port_ev_early[2]),
    .ev_late         (port_ev_late[2]),
    .ev_overflow     (port_ev_overflow[2]),
    .ev_late_record  (port_ev_late_record[2]),
    .ev_released     (port_ev_released[2]),
    .ev_frame_drop   (port_ev_frame_drop[2]),
    .ev_section_drop (port_ev_section_drop[2]),
    .ev_rma_drop     (port_ev_rma_drop[2]),
    .rma_tdata       (port_rma_tdata[2]),
    .rma_tkeep       (port_rma_tkeep[2]),
    .rma_tvalid      (port_rma_tvalid[2]),
    .rma_tlast       (port_rma_tlast[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_CHAINS*2 +: PORT_CHAINS]),
    .scan_out        (scan_out[PORT_CHAINS*2 +: PORT_CHAINS])
  );

  fta_port u_port3 (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .port_id         (2'd3),
    .rx_tdata        (rx3_tdata),
    .rx_tkeep        (rx3_tkeep),
    .rx_tvalid       (rx3_tvalid),
    .rx_tlast        (rx3_tlast),
    .rx_tready       (rx3_tready),
    .iq_valid        (iq3_valid),
    .iq_cc           (iq3_cc),
    .iq_first        (iq3_first),
    .iq_i            (iq3_i),
    .iq_q            (iq3_q),
    .tg_valid        (port_tg_valid[3]),
    .tg_strobe       (port_tg_strobe[3]),
    .tg_next_tag     (port_tg_next_tag[3]),
    .tg_remain       (port_tg_remain[3]),
    .reg_req         (port_reg_req[3]),
    .reg_we          (port_reg_we[3]),
    .reg_addr        (port_reg_addr[3]),
    .reg_wdata       (port_reg_wdata[3]),
    .reg_ack         (port_reg_ack[3]),
    .reg_rdata       (port_reg_rdata[3]),
    .ev_accepted     (port_ev_accepted[3]),
    .ev_lost         (port_ev_lost[3]),
    .ev_duplicate    (port_ev_duplicate[3]),
    .ev_early        (port_ev_early[3]),
    .ev_late         (port_ev_late[3]),
    .ev_overflow     (port_ev_overflow[3]),
    .ev_late_record  (port_ev_late_record[3]),
    .ev_released     (port_ev_released[3]),
    .ev_frame_drop   (port_ev_frame_drop[3]),
    .ev_section_drop (port_ev_section_drop[3]),
    .ev_rma_drop     (port_ev_rma_drop[3]),
    .rma_tdata       (port_rma_tdata[3]),
    .rma_tkeep       (port_rma_tkeep[3]),
    .rma_tvalid      (port_rma_tvalid[3]),
    .rma_tlast       (port_rma_tlast[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[PORT_CHAINS*3 +: PORT_CHAINS]),
    .scan_out        (scan_out[PORT_CHAINS*3 +: PORT_CHAINS])
  );

  // The top's own chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1:4*PORT_CHAINS] = '0;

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

  // port 0's RMA valid reaches the agent one cycle later, every cycle
  rma_valid_follows: assert property (@(posedge clk) disable iff (!rst_clk_n || !reset_seen)
    $past(rst_clk_n) |-> (rma_tvalid == $past(port_rma_tvalid[0])))
    else $error("fta_top: rma_tvalid does not follow port 0's");
`endif

endmodule

// Configuration agent: serves the RMA requests that port 0 forwards and answers on the response stream.
module cfg_agent
  import cfg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FORWARDED RMA FRAMES
  input  logic [63:0]  rma_tdata,
  input  logic [7:0]   rma_tkeep,
  input  logic         rma_tvalid,
  input  logic         rma_tlast,

  // RESPONSE STREAM TO MAC 0
  output logic [63:0]  cfg_tx_tdata,
  output logic [7:0]   cfg_tx_tkeep,
  output logic         cfg_tx_tvalid,
  output logic         cfg_tx_tlast,
  input  logic         cfg_tx_tready,

  // PARTITION REGISTERS, ONE REQUEST LINE EACH
  output logic [3:0]   reg_req,
  output logic         reg_we,
  output logic [5:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_ack,
  input  logic [127:0] reg_rdata,

  // COUNTERS
  input  logic         counters_ready,
  output logic         count_req,
  output logic [7:0]   count_index,
  input  logic         count_ack,
  input  logic [31:0]  count_data,

  // TIME
  input  logic         tg_valid,
  input  logic [26:0]  grid_time,

  // EVENTS
  output logic         ev_served,
  output logic         ev_failed,
  output logic         ev_dropped
);

  // WAITING REQUEST
  logic                    offer;
  logic                    take;
  logic [47:0]             offer_dst;
  logic [47:0]             offer_src;
  logic                    offer_vlan;
  logic [15:0]             offer_tci;
  logic [7:0]              offer_rma_id;
  logic [3:0]              offer_read_write;
  logic [15:0]             offer_element;
  logic [47:0]             offer_address;
  logic [15:0]             offer_length;
  logic [32*MAX_WORDS-1:0] offer_data;
  logic                    offer_fail;

  // REQUEST IN SERVICE
  logic                    send;
  logic                    shift;
  logic                    sent;
  logic [47:0]             dst;
  logic [47:0]             src;
  logic                    vlan;
  logic [15:0]             tci;
  logic [7:0]              rma_id;
  logic [3:0]              read_write;
  logic [15:0]             element;
  logic [47:0]             address;
  logic [15:0]             length;
  logic                    fail;
  logic [79:0]             window;

  cfg_parse u_parse (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rma_tdata  (rma_tdata),
    .rma_tkeep  (rma_tkeep),
    .rma_tvalid (rma_tvalid),
    .rma_tlast  (rma_tlast),
    .offer      (offer),
    .take       (take),
    .dst        (offer_dst),
    .src        (offer_src),
    .vlan       (offer_vlan),
    .tci        (offer_tci),
    .rma_id     (offer_rma_id),
    .read_write (offer_read_write),
    .element    (offer_element),
    .address    (offer_address),
    .length     (offer_length),
    .data       (offer_data),
    .fail       (offer_fail),
    .ev_failed  (ev_failed),
    .ev_dropped (ev_dropped)
  );

  cfg_serve u_serve (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .offer          (offer),
    .take           (take),
    .offer_dst      (offer_dst),
    .offer_src      (offer_src),
    .offer_vlan     (offer_vlan),
    .offer_tci      (offer_tci),
    .offer_rma_id   (offer_rma_id),
    .offer_read_write (offer_read_write),
    .offer_element  (offer_element),
    .offer_address  (offer_address),
    .offer_length   (offer_length),
    .offer_data     (offer_data),
    .offer_fail     (offer_fail),
    .send           (send),
    .shift          (shift),
    .sent           (sent),
    .dst            (dst),
    .src            (src),
    .vlan           (vlan),
    .tci            (tci),
    .rma_id         (rma_id),
    .read_write     (read_write),
    .element        (element),
    .address        (address),
    .length         (length),
    .fail           (fail),
    .window         (window),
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
    .ev_served      (ev_served)
  );

  cfg_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .send          (send),
    .shift         (shift),
    .sent          (sent),
    .dst           (dst),
    .src           (src),
    .vlan          (vlan),
    .tci           (tci),
    .rma_id        (rma_id),
    .read_write    (read_write),
    .element       (element),
    .address       (address),
    .length        (length),
    .fail          (fail),
    .window        (window),
    .cfg_tx_tdata  (cfg_tx_tdata),
    .cfg_tx_tkeep  (cfg_tx_tkeep),
    .cfg_tx_tvalid (cfg_tx_tvalid),
    .cfg_tx_tlast  (cfg_tx_tlast),
    .cfg_tx_tready (cfg_tx_tready)
  );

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

  // each event pulse lasts one cycle: a request is served, failed or dropped at most once per frame
  served_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ev_served |=> !ev_served)
    else $error("cfg_agent: ev_served longer than one cycle");

  failed_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ev_failed |=> !ev_failed)
    else $error("cfg_agent: ev_failed longer than one cycle");

  dropped_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ev_dropped |=> !ev_dropped)
    else $error("cfg_agent: ev_dropped longer than one cycle");
`endif

endmodule

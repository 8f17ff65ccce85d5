// Top-side registers of one partition's north edge: grid and register requests out, answers and events in.
module port_edge
  import fta_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FROM THE TOP LOGIC
  input  logic                     tg_valid,
  input  logic [1:0]               tg_strobe,
  input  logic [2*TAG_BITS-1:0]    tg_next_tag,
  input  logic [2*REMAIN_BITS-1:0] tg_remain,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [5:0]               reg_addr,
  input  logic [31:0]              reg_wdata,

  // TO THE PARTITION
  output logic                     port_tg_valid,
  output logic [1:0]               port_tg_strobe,
  output logic [2*TAG_BITS-1:0]    port_tg_next_tag,
  output logic [2*REMAIN_BITS-1:0] port_tg_remain,
  output logic                     port_reg_req,
  output logic                     port_reg_we,
  output logic [5:0]               port_reg_addr,
  output logic [31:0]              port_reg_wdata,

  // FROM THE PARTITION
  input  logic                     port_reg_ack,
  input  logic [31:0]              port_reg_rdata,
  input  logic [1:0]               port_ev_accepted,
  input  logic [13:0]              port_ev_lost,
  input  logic [1:0]               port_ev_duplicate,
  input  logic [1:0]               port_ev_early,
  input  logic [1:0]               port_ev_late,
  input  logic [1:0]               port_ev_overflow,
  input  logic [1:0]               port_ev_late_record,
  input  logic [1:0]               port_ev_released,
  input  logic                     port_ev_frame_drop,
  input  logic                     port_ev_section_drop,
  input  logic                     port_ev_rma_drop,

  // TO THE TOP LOGIC
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic [1:0]               ev_accepted,
  output logic [13:0]              ev_lost,
  output logic [1:0]               ev_duplicate,
  output logic [1:0]               ev_early,
  output logic [1:0]               ev_late,
  output logic [1:0]               ev_overflow,
  output logic [1:0]               ev_late_record,
  output logic [1:0]               ev_released,
  output logic                     ev_frame_drop,
  output logic                     ev_section_drop,
  output logic                     ev_rma_drop
);

  // OUTWARD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_tg_valid <= 1'b0;
      port_tg_strobe <= '0;
      port_tg_next_tag <= '0;
      port_tg_remain <= '0;
      port_reg_req <= 1'b0;
      port_reg_we <= 1'b0;
      port_reg_addr <= '0;
      port_reg_wdata <= '0;
    end else begin
      port_tg_valid <= tg_valid;
      port_tg_strobe <= tg_strobe;
      port_tg_next_tag <= tg_next_tag;
      port_tg_remain <= tg_remain;
      port_reg_req <= reg_req;
      port_reg_we <= reg_we;
      port_reg_addr <= reg_addr;
      port_reg_wdata <= reg_wdata;
    end
  end

  // INWARD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      ev_accepted <= '0;
      ev_lost <= '0;
      ev_duplicate <= '0;
      ev_early <= '0;
      ev_late <= '0;
      ev_overflow <= '0;
      ev_late_record <= '0;
      ev_released <= '0;
      ev_frame_drop <= 1'b0;
      ev_section_drop <= 1'b0;
      ev_rma_drop <= 1'b0;
    end else begin
      reg_ack <= port_reg_ack;
      ev_accepted <= port_ev_accepted;
      ev_lost <= port_ev_lost;
      ev_duplicate <= port_ev_duplicate;
      ev_early <= port_ev_early;
      ev_late <= port_ev_late;
      ev_overflow <= port_ev_overflow;
      ev_late_record <= port_ev_late_record;
      ev_released <= port_ev_released;
      ev_frame_drop <= port_ev_frame_drop;
      ev_section_drop <= port_ev_section_drop;
      ev_rma_drop <= port_ev_rma_drop;
    end
  end

  // The read data is taken only with the partition's answer, which the agent reads it with
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (port_reg_ack),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= port_reg_rdata;
    end
  end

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

  // the partition's answer and event pulses reach the top one cycle later, each for exactly the cycles the
  // partition drives it
  logic [31:0] inward;
  logic [31:0] port_inward;

  assign inward = {reg_ack, ev_accepted, ev_lost, ev_duplicate, ev_early, ev_late, ev_overflow, ev_late_record,
                   ev_released, ev_frame_drop, ev_section_drop, ev_rma_drop};
  assign port_inward = {port_reg_ack, port_ev_accepted, port_ev_lost, port_ev_duplicate, port_ev_early,
                        port_ev_late, port_ev_overflow, port_ev_late_record, port_ev_released, port_ev_frame_drop,
                        port_ev_section_drop, port_ev_rma_drop};

  events_follow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(rst_n) |-> (inward == $past(port_inward)))
    else $error("port_edge: an event or answer pulse does not follow the partition's");
`endif

endmodule

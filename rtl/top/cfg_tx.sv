// RMA response sender: builds the response beats and holds each one while the MAC is not ready.
module cfg_tx
  import cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REQUEST IN SERVICE
  input  logic        send,
  output logic        shift,
  output logic        sent,
  input  logic [47:0] dst,
  input  logic [47:0] src,
  input  logic        vlan,
  input  logic [15:0] tci,
  input  logic [7:0]  rma_id,
  input  logic [3:0]  read_write,
  input  logic [15:0] element,
  input  logic [47:0] address,
  input  logic [15:0] length,
  input  logic        fail,
  input  logic [79:0] window,

  // RESPONSE STREAM TO MAC 0
  output logic [63:0] cfg_tx_tdata,
  output logic [7:0]  cfg_tx_tkeep,
  output logic        cfg_tx_tvalid,
  output logic        cfg_tx_tlast,
  input  logic        cfg_tx_tready
);

  // FRAME SIZE
  logic [7:0]  data_bytes;
  logic [7:0]  frame_bytes;
  logic [3:0]  last_beat;
  logic [15:0] payload;
  logic [7:0]  status;
  logic [7:0]  last_keep;

  assign data_bytes = (read_write == 4'd0 && !fail) ? length[7:0] : 8'd0;
  assign frame_bytes = 8'(HEADER_BYTES) + (vlan ? 8'd4 : 8'd0) + data_bytes;
  assign last_beat = 4'((frame_bytes - 8'd1) >> 3);
  assign payload = 16'(RMA_HEADER_BYTES) + 16'(data_bytes);
  assign status = {read_write, fail ? STATUS_FAILURE : STATUS_RESPONSE};
  assign last_keep = (frame_bytes[2:0] == 3'd0) ? 8'hff : ~(8'hff << frame_bytes[2:0]);

  // UNTAGGED BEATS
  // The request's source is the response's destination
  // The untagged response from beat 3 on is the address, length and data, so data beats come from the
  // three lowest data words, which move down by two after each one
  logic [3:0]  index;
  logic [15:0] untagged [4];
  logic [31:0] word0;
  logic [31:0] word1;
  logic [15:0] word2_high;

  assign word0 = window[31:0];
  assign word1 = window[63:32];
  assign word2_high = window[79:64];

  always_comb begin
    case (index)
      4'd0: untagged = '{src[47:32], src[31:16], src[15:0], dst[47:32]};
      4'd1: untagged = '{dst[31:16], dst[15:0], ETHERTYPE_ECPRI, ECPRI_RMA};
      4'd2: untagged = '{payload, {rma_id, status}, element, address[47:32]};
      4'd3: untagged = '{address[31:16], address[15:0], length, word0[31:16]};
      default: untagged = '{word0[15:0], word1[31:16], word1[15:0], word2_high};
    endcase
  end

  // TAGGED BEATS
  // With a VLAN tag every beat from the second on is the untagged one moved by four bytes
  logic [31:0] carry;
  logic [63:0] next_beat;

  always_comb begin
    if (!vlan || index == 4'd0) begin
      next_beat = beat(untagged[0], untagged[1], untagged[2], untagged[3]);
    end else if (index == 4'd1) begin
      next_beat = beat(untagged[0], untagged[1], VLAN_TPID, tci);
    end else begin
      next_beat = beat(carry[31:16], carry[15:0], untagged[0], untagged[1]);
    end
  end

  // OUTPUT REGISTER
  logic load;

  assign load = send & (~cfg_tx_tvalid | cfg_tx_tready);
  assign shift = load & (index >= 4'd4);
  assign sent = load & (index == last_beat);

  // The beat and its position load only with a new beat; the valid stays on the free clock
  logic beat_clk;

  // Open during reset too, since the first load reads index; a reset held from time zero gives the flops no
  // reset edge in simulation, so they then take their reset values from clock edges while rst_n is 0
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      carry <= '0;
      cfg_tx_tdata <= '0;
      cfg_tx_tkeep <= '0;
      cfg_tx_tlast <= 1'b0;
    end else begin
      index <= (index == last_beat) ? 4'd0 : index + 4'd1;
      carry <= {untagged[2], untagged[3]};
      cfg_tx_tdata <= next_beat;
      cfg_tx_tkeep <= (index == last_beat) ? last_keep : 8'hff;
      cfg_tx_tlast <= (index == last_beat);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tx_tvalid <= 1'b0;
    end else if (load) begin
      cfg_tx_tvalid <= 1'b1;
    end else if (cfg_tx_tready) begin
      cfg_tx_tvalid <= 1'b0;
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

  // a beat that waits for the MAC stays valid and unchanged
  tx_hold: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    cfg_tx_tvalid & ~cfg_tx_tready |=> cfg_tx_tvalid & $stable({cfg_tx_tdata, cfg_tx_tkeep, cfg_tx_tlast}))
    else $error("cfg_tx: a waiting beat changed or lost its valid");
`endif

endmodule

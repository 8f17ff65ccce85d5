// Ingress edge and header parser of one port: checks, carrier match, verdict request and RMA forward.
module rx_parse
  import fta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  port_id,

  // INGRESS FROM THE MAC
  input  logic [63:0]                 rx_tdata,
  input  logic [7:0]                  rx_tkeep,
  input  logic                        rx_tvalid,
  input  logic                        rx_tlast,
  output logic                        rx_tready,

  // CONFIGURATION AND STATUS
  input  logic                        sweep_done,
  input  logic [1:0]                  carrier_en,
  input  logic [15:0]                 eaxc0,
  input  logic [15:0]                 eaxc1,

  // HEADER TO SEQ_WIN AND ITS VERDICT
  output logic                        hdr_valid,
  output logic                        hdr_carrier,
  output logic [7:0]                  hdr_seq,
  output logic [TAG_BITS-1:0]         hdr_tag,
  input  logic                        verdict_valid,
  input  logic                        verdict_accept,

  // SECTION BYTES TO REALIGN
  output logic                        sec_valid,
  output logic                        sec_first,      // first beat; bytes start at sec_lane
  output logic [2:0]                  sec_lane,
  output logic                        sec_last,       // last beat; bytes end before sec_stop
  output logic [3:0]                  sec_stop,
  output logic                        sec_cut,        // with sec_last: frame ended before the payload did
  output logic                        sec_abort,      // with sec_last: keep rule broken, frame dropped
  output logic [63:0]                 sec_data,
  output logic                        sec_carrier,
  output logic [TAG_BITS-1:0]         sec_tag,
  output logic                        pkt_accept,     // verdict of the packet whose records are completing

  // REMOTE MEMORY ACCESS FORWARD
  output logic [63:0]                 rma_tdata,
  output logic [7:0]                  rma_tkeep,
  output logic                        rma_tvalid,
  output logic                        rma_tlast,

  // EVENTS
  output logic                        ev_frame_drop,
  output logic                        ev_rma_drop
);

  // A frame's type is known by its third beat, and the first beat leaves in the cycle after that
  localparam int HOLD_BEATS = 3;

  // EDGE REGISTERS
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_valid;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_tready <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_keep <= '0;
      beat_data <= '0;
    end else begin
      rx_tready <= sweep_done;
      beat_valid <= rx_tvalid & rx_tready;
      beat_last <= rx_tlast;
      beat_keep <= rx_tkeep;
      beat_data <= rx_tdata;
    end
  end

  function automatic logic [7:0] lane(input logic [63:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  // BEAT CLOCK
  // The frame state, the section count and the section bytes change only with a beat, so their clock runs only
  // then, and during reset. A reset that is low from time zero has no falling edge in simulation, so these
  // registers take their reset values from clock edges while rst_n is 0.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // BEAT INDEX AND KEEP RULE
  logic [2:0] beat_index;     // 0 to 3, then 4 for every later beat
  logic       keep_bad;
  logic [3:0] keep_end;       // lanes of the frame in this beat

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (beat_last) begin
      beat_index <= '0;
    end else if (beat_index != 3'd4) begin
      beat_index <= beat_index + 3'd1;
    end
  end

  always_comb begin
    keep_end = 4'd0;
    case (beat_keep)
      8'h01: keep_end = 4'd1;
      8'h03: keep_end = 4'd2;
      8'h07: keep_end = 4'd3;
      8'h0f: keep_end = 4'd4;
      8'h1f: keep_end = 4'd5;
      8'h3f: keep_end = 4'd6;
      8'h7f: keep_end = 4'd7;
      8'hff: keep_end = 4'd8;
      default: keep_end = 4'd0;
    endcase
  end

  assign keep_bad = beat_valid & (beat_last ? (keep_end == 4'd0) : (beat_keep != 8'hff));

  // FIELDS BY BEAT
  // Without a VLAN tag h = 14, with one h = 18; the beat holding byte h+11 is beat 3 in both.
  logic        first_beat;
  logic        vlan_now;
  logic        vlan;
  logic        decide_now;
  logic [15:0] ethertype;
  logic [3:0]  revision;       // bits 7:4 of byte h
  logic        concatenation;  // C bit of byte h
  logic [7:0]  message_type;
  logic        type_present;
  logic        eth_ok;
  logic        type_iq;
  logic        type_rma;

  assign first_beat = beat_valid & (beat_index == 3'd0);
  assign vlan_now = {lane(beat_data, 4), lane(beat_data, 5)} == 16'h8100;

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan <= 1'b0;
    end else if (beat_last) begin
      vlan <= 1'b0;
    end else if (beat_index == 3'd1) begin
      vlan <= vlan_now;
    end
  end

  assign decide_now = beat_valid & (((beat_index == 3'd1) & ~vlan_now) | ((beat_index == 3'd2) & vlan));
  assign ethertype = vlan ? {lane(beat_data, 0), lane(beat_data, 1)} : {lane(beat_data, 4), lane(beat_data, 5)};
  assign revision = vlan ? beat_data[23:20] : beat_data[55:52];
  assign concatenation = vlan ? beat_data[16] : beat_data[48];
  assign message_type = vlan ? lane(beat_data, 3) : lane(beat_data, 7);
  assign type_present = ~beat_last | (vlan ? beat_keep[3] : beat_keep[7]);
  assign eth_ok = (ethertype == 16'haefe) & (revision == 4'd1) & ~concatenation;
  assign type_iq = eth_ok & type_present & ~keep_bad & (message_type == 8'd0);
  assign type_rma = eth_ok & type_present & ~keep_bad & (message_type == 8'd4);

  // FRAME STATE
  logic frame_iq;             // message type 0 with good common header
  logic frame_decided;        // message type known or frame dropped
  logic frame_rma;            // message type 4 with good common header
  logic frame_forward;        // RMA frame forwarded to the agent
  logic frame_dropped;        // frame drop counted

  // IQ HEADER FIELDS
  logic [15:0] payload_size;
  logic [15:0] pcid;
  logic        pcid_match0;
  logic        pcid_match1;
  logic [3:0]  direction;      // dataDirection and payloadVersion
  logic [15:0] symbol_time;
  logic [7:0]  seq_field;
  logic [7:0]  frame_field;
  logic        carrier_match;
  logic        carrier_pick;
  logic        direction_ok;
  logic        time_ok;
  logic        length_ok;
  logic        hdr_ok;
  logic        hdr_check;

  logic        payload_size_ok_q;  // at least 9
  logic        carrier_match_q;
  logic        carrier_pick_q;
  logic [7:0]  seq_q;
  logic [7:0]  frame_q;
  logic [3:0]  direction_q;

  assign payload_size = vlan ? {lane(beat_data, 4), lane(beat_data, 5)} : {lane(beat_data, 0), lane(beat_data, 1)};
  assign pcid = vlan ? {lane(beat_data, 6), lane(beat_data, 7)} : {lane(beat_data, 2), lane(beat_data, 3)};
  assign pcid_match0 = carrier_en[0] & (pcid == eaxc0);
  assign pcid_match1 = carrier_en[1] & (pcid == eaxc1);
  assign carrier_match = pcid_match0 | pcid_match1;
  assign carrier_pick = ~pcid_match0;

  // beat 2 holds size and eAxC ID in both layouts, and sequence, direction and frameId without VLAN
  logic fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      ((beat_valid & (beat_index == 3'd2)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_size_ok_q <= 1'b0;
      carrier_match_q <= 1'b0;
      carrier_pick_q <= 1'b0;
      seq_q <= '0;
      frame_q <= '0;
      direction_q <= '0;
    end else begin
      payload_size_ok_q <= payload_size >= 16'd9;
      carrier_match_q <= carrier_match;
      carrier_pick_q <= carrier_pick;
      seq_q <= lane(beat_data, 4);
      direction_q <= beat_data[55:52];
      frame_q <= lane(beat_data, 7);
    end
  end

  assign direction = vlan ? beat_data[23:20] : direction_q;
  assign seq_field = vlan ? lane(beat_data, 0) : seq_q;
  assign frame_field = vlan ? lane(beat_data, 3) : frame_q;
  assign symbol_time = vlan ? {lane(beat_data, 4), lane(beat_data, 5)} : {lane(beat_data, 0), lane(beat_data, 1)};
  assign direction_ok = direction == 4'b1001;
  assign time_ok = (symbol_time[15:12] <= 4'd9) & (symbol_time[11:6] == 6'd0) & (symbol_time[5:0] <= 6'd13);

  // the frame must reach byte h+12 and the payload must too
  assign length_ok = (~beat_last | (vlan ? beat_keep[6] : beat_keep[2])) & payload_size_ok_q;
  assign hdr_check = beat_valid & (beat_index == 3'd3) & frame_iq;
  assign hdr_ok = hdr_check & ~keep_bad & carrier_match_q & direction_ok & time_ok & length_ok;

  // DROP DECISIONS
  logic drop_type;
  logic drop_short;
  logic drop_header;
  logic drop_now;
  logic decide_event;
  logic forward_now;
  logic rma_drop_now;

  assign drop_type = decide_now & ~type_iq & ~type_rma;
  assign drop_short = beat_valid & beat_last & (beat_index < 3'd3) & ~frame_rma & ~(decide_now & type_rma);
  assign drop_header = hdr_check & ~hdr_ok;
  assign drop_now = (keep_bad | drop_type | drop_short | drop_header) & ~frame_dropped;

  assign decide_event = ~frame_decided & (decide_now | keep_bad | (beat_valid & beat_last));
  assign forward_now = decide_now & type_rma & (port_id == 2'd0);
  assign rma_drop_now = ~frame_decided & decide_now & type_rma & (port_id != 2'd0);

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_iq <= 1'b0;
      frame_rma <= 1'b0;
      frame_decided <= 1'b0;
      frame_forward <= 1'b0;
      frame_dropped <= 1'b0;
    end else if (beat_last) begin
      frame_iq <= 1'b0;
      frame_rma <= 1'b0;
      frame_decided <= 1'b0;
      frame_forward <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      if (decide_event) begin
        frame_decided <= 1'b1;
        frame_iq <= decide_now & type_iq;
        frame_rma <= decide_now & type_rma;
        frame_forward <= forward_now;
      end else if (drop_now) begin
        frame_iq <= 1'b0;
      end
      frame_dropped <= (frame_dropped & ~first_beat) | drop_now;
    end
  end

  // DROP PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_drop <= 1'b0;
      ev_rma_drop <= 1'b0;
    end else begin
      ev_frame_drop <= drop_now;
      ev_rma_drop <= rma_drop_now;
    end
  end

  // HEADER TO SEQ_WIN
  // hdr_valid is the second register after the beat holding byte h+11: HDR_DELAY = 3 at the ports.
  logic hdr_pass;
  logic header_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_pass <= 1'b0;
      hdr_valid <= 1'b0;
      pkt_accept <= 1'b0;
    end else begin
      hdr_pass <= hdr_ok;
      hdr_valid <= hdr_pass;
      if (verdict_valid) begin
        pkt_accept <= verdict_accept;
      end
    end
  end

  // The header fields load on every header beat of an IQ frame, a rejected one too, so that the enable is two
  // gates after flops. Both readers take them only after an accepted header (sec_first one cycle later,
  // hdr_valid two), and the next header beat comes at least four beats later.
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (hdr_check | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_carrier <= 1'b0;
      hdr_seq <= '0;
      hdr_tag <= '0;
    end else begin
      hdr_carrier <= carrier_pick_q;
      hdr_seq <= seq_field;
      hdr_tag <= {frame_field, symbol_time[15:12], symbol_time[3:0]};
    end
  end

  assign sec_carrier = hdr_carrier;
  assign sec_tag = hdr_tag;

  // SECTION BYTES
  // remain counts the bytes from the start of the current beat to the end of the payload.
  logic        sec_on;
  logic [15:0] remain;
  logic        payload_ends;
  logic [3:0]  end_lane;
  logic [3:0]  stop_lane;
  logic        sec_beat;
  logic        sec_end;

  assign payload_ends = (remain[15:4] == 12'd0) & (remain[3:0] <= 4'd8);
  assign end_lane = beat_last ? keep_end : 4'd8;
  assign stop_lane = (payload_ends & (remain[3:0] < end_lane)) ? remain[3:0] : end_lane;
  assign sec_beat = hdr_ok | (sec_on & beat_valid);
  assign sec_end = payload_ends | beat_last | keep_bad;

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      remain <= '0;
      sec_on <= 1'b0;
    end else begin
      if (beat_index == 3'd2) begin
        remain <= payload_size - (vlan ? 16'd2 : 16'd6);
      end else begin
        remain <= remain - 16'd8;
      end
      if (sec_beat) begin
        sec_on <= ~sec_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_valid <= 1'b0;
      sec_first <= 1'b0;
      sec_lane <= '0;
      sec_last <= 1'b0;
      sec_stop <= '0;
      sec_cut <= 1'b0;
      sec_abort <= 1'b0;
    end else begin
      sec_valid <= sec_beat;
      sec_first <= hdr_ok;
      sec_lane <= vlan ? 3'd6 : 3'd2;
      sec_last <= sec_beat & sec_end;
      sec_stop <= stop_lane;
      sec_cut <= beat_last & ~(payload_ends & (remain[3:0] <= end_lane));
      sec_abort <= keep_bad;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_data <= '0;
    end else begin
      sec_data <= beat_data;
    end
  end

  // RMA HOLD
  // Beats wait here until their frame's message type is known; then they leave, forwarded or discarded.
  logic [HOLD_BEATS-1:0][63:0] hold_data;
  logic [HOLD_BEATS-1:0][7:0]  hold_keep;
  logic [HOLD_BEATS-1:0]       hold_last;
  logic [HOLD_BEATS-1:0]       hold_full;
  logic [HOLD_BEATS-1:0]       hold_known;
  logic [HOLD_BEATS-1:0]       hold_forward;
  logic [HOLD_BEATS-1:0]       hold_current;  // beat of the frame now at the edge
  logic [1:0]                  write_index;
  logic [1:0]                  read_index;
  logic                        pop;
  logic                        known_now;
  logic                        forward_value;

  function automatic logic [1:0] next_hold(input logic [1:0] index);
    return (index == 2'(HOLD_BEATS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign known_now = frame_decided | decide_event;
  assign forward_value = frame_decided ? frame_forward : forward_now;
  assign pop = hold_full[read_index] & hold_known[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= '0;
      hold_known <= '0;
      hold_forward <= '0;
      hold_current <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      for (int entry = 0; entry < HOLD_BEATS; entry++) begin
        if (decide_event & ~first_beat & hold_current[entry]) begin
          hold_known[entry] <= 1'b1;
          hold_forward[entry] <= forward_now;
        end
        if (first_beat) begin
          hold_current[entry] <= 1'b0;
        end
      end
      if (pop) begin
        hold_full[read_index] <= 1'b0;
        read_index <= next_hold(read_index);
      end
      if (beat_valid) begin
        hold_full[write_index] <= 1'b1;
        hold_known[write_index] <= known_now;
        hold_forward[write_index] <= forward_value;
        hold_current[write_index] <= 1'b1;
        write_index <= next_hold(write_index);
      end
    end
  end

  // Each entry is loaded only by its own beat, so its clock is gated and its flops need no enable mux
  for (genvar entry = 0; entry < HOLD_BEATS; entry++) begin : g_hold
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (write_index == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hold_data[entry] <= beat_data;
      hold_keep[entry] <= beat_keep;
      hold_last[entry] <= beat_last;
    end
  end

  // RMA OUTPUT
  logic forward_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rma_tvalid <= 1'b0;
    end else begin
      rma_tvalid <= pop & hold_forward[read_index];
    end
  end

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      rma_tdata <= '0;
      rma_tkeep <= '0;
      rma_tlast <= 1'b0;
    end else begin
      rma_tdata <= hold_data[read_index];
      rma_tkeep <= hold_keep[read_index];
      rma_tlast <= hold_last[read_index];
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

  // the hold never overruns: a frame's type is known by its third beat
  hold_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    beat_valid |-> (~hold_full[write_index] | pop))
    else $error("rx_parse: RMA hold overrun");
`endif

endmodule

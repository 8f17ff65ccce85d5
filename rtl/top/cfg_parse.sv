// RMA request parser: removes the VLAN tag, takes the fields and data into the waiting place, and judges the request.
module cfg_parse
  import cfg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FORWARDED RMA FRAMES, NO BACKPRESSURE
  input  logic [63:0]             rma_tdata,
  input  logic [7:0]              rma_tkeep,
  input  logic                    rma_tvalid,
  input  logic                    rma_tlast,

  // WAITING REQUEST
  output logic                    offer,         // a judged request waits
  input  logic                    take,          // the server takes it this cycle
  output logic [47:0]             dst,
  output logic [47:0]             src,
  output logic                    vlan,
  output logic [15:0]             tci,
  output logic [7:0]              rma_id,
  output logic [3:0]              read_write,
  output logic [15:0]             element,
  output logic [47:0]             address,
  output logic [15:0]             length,
  output logic [32*MAX_WORDS-1:0] data,
  output logic                    fail,          // answer with a Failure, valid with offer

  // EVENTS
  output logic                    ev_failed,
  output logic                    ev_dropped
);

  // STREAM STAGE
  // A beat is passed on when the next one arrives, so that with a VLAN tag every later beat can be moved up by
  // four bytes; the parser then sees one layout. The last beat is passed on in the cycle after it.
  logic [63:0] held_data;
  logic [3:0]  held_bytes;
  logic        held_valid;
  logic        held_last;
  logic        strip;
  logic        emit;
  logic        s_first;
  logic        s_last;
  logic [63:0] s_data;
  logic [3:0]  s_index;                 // position of the beat passed on, saturating

  assign emit = held_valid & (rma_tvalid | held_last);
  assign s_first = emit & (s_index == 4'd0);
  assign s_last = emit & held_last;
  assign s_data = (strip && s_index >= 4'd2) ? {rma_tdata[31:0], held_data[63:32]} : held_data;

  // The beat registers load only with a beat; the valid stays on the free clock
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rma_tvalid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
      held_bytes <= '0;
      held_last <= 1'b0;
    end else begin
      held_data <= rma_tdata;
      held_last <= rma_tlast;
      // Bytes of the beat: all 8 but on the last, up to its highest kept lane
      held_bytes <= 4'd8;
      if (rma_tlast) begin
        held_bytes <= '0;
        for (int k = 0; k < 8; k++) begin
          if (rma_tkeep[k]) begin
            held_bytes <= 4'(k + 1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= rma_tvalid | (held_valid & ~emit);
    end
  end

  // BEAT POSITION IN THE FRAME
  logic [7:0]  frame_bytes;
  logic [8:0]  bytes_next;
  logic [15:0] last_halfword;
  logic        emit_clk;

  assign bytes_next = {1'b0, s_first ? 8'd0 : frame_bytes} + 9'(held_bytes);

  // Open during reset too, since the first emit reads s_index and strip; a reset held from time zero gives the
  // flops no reset edge in simulation, so they then take their reset values from clock edges while rst_n is 0
  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_index <= '0;
      strip <= 1'b0;
      frame_bytes <= '0;
      last_halfword <= '0;
    end else begin
      s_index <= held_last ? 4'd0 : ((s_index == 4'hf) ? s_index : s_index + 4'd1);
      if (s_index == 4'd1) begin
        strip <= (halfword(held_data, 2) == VLAN_TPID);
      end
      if (held_last) begin
        strip <= 1'b0;
      end
      // Saturates above the longest frame that is judged by its length
      frame_bytes <= bytes_next[8] ? 8'hff : bytes_next[7:0];
      last_halfword <= halfword(s_data, 3);
    end
  end

  // WAITING PLACE
  typedef enum logic [1:0] {
    EMPTY,
    FILL,
    JUDGE,
    HELD
  } place_t;

  place_t place;
  logic   accepted;
  logic   place_free;
  logic   needs_place;
  logic   start_frame;

  // The place is free in this cycle if it is empty or its request leaves now
  assign place_free = (place == EMPTY) || (place == JUDGE && (!needs_place || take)) || (place == HELD && take);
  assign start_frame = s_first & place_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= EMPTY;
      accepted <= 1'b0;
    end else begin
      case (place)
        JUDGE: place <= (needs_place && !take) ? HELD : EMPTY;
        HELD: place <= take ? EMPTY : HELD;
        FILL: place <= s_last ? JUDGE : FILL;
        default: place <= EMPTY;
      endcase
      if (start_frame) begin
        place <= s_last ? JUDGE : FILL;
      end
      if (s_first) begin
        accepted <= place_free;
      end
    end
  end

  // FIELDS, EACH GROUP CLOCKED ONLY IN THE BEAT THAT CARRIES IT
  logic [11:0] group_write;
  logic [11:0] group_clk;
  logic        write_beat;

  assign write_beat = emit & (s_first ? place_free : accepted);

  for (genvar g = 0; g < 12; g++) begin : g_group
    assign group_write[g] = write_beat & (s_index == 4'(g));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  logic [15:0] payload_field;
  logic [6:0]  payload_room;   // payload size, saturated at 127: a message longer than 76 bytes is never short
  logic [15:0] id_rw;          // RMA ID, Read/Write and Req/Resp
  logic [15:0] src_high;
  logic [31:0] src_low;
  logic [15:0] address_high;
  logic [31:0] address_low;

  always_ff @(posedge group_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      dst <= '0;
      src_high <= '0;
    end else begin
      dst <= {halfword(s_data, 0), halfword(s_data, 1), halfword(s_data, 2)};
      src_high <= halfword(s_data, 3);
    end
  end

  always_ff @(posedge group_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      src_low <= '0;
      vlan <= 1'b0;
      tci <= '0;
    end else begin
      src_low <= {halfword(s_data, 0), halfword(s_data, 1)};
      vlan <= (halfword(s_data, 2) == VLAN_TPID);
      tci <= halfword(s_data, 3);
    end
  end

  assign payload_field = halfword(s_data, 0);

  always_ff @(posedge group_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      payload_room <= '0;
      id_rw <= '0;
      element <= '0;
      address_high <= '0;
    end else begin
      payload_room <= (payload_field > 16'd127) ? 7'd127 : payload_field[6:0];
      id_rw <= halfword(s_data, 1);
      element <= halfword(s_data, 2);
      address_high <= halfword(s_data, 3);
    end
  end

  always_ff @(posedge group_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      address_low <= '0;
      length <= '0;
    end else begin
      address_low <= {halfword(s_data, 0), halfword(s_data, 1)};
      length <= halfword(s_data, 2);
    end
  end

  assign src = {src_high, src_low};
  assign address = {address_high, address_low};

  // Data word 2i starts in the last halfword of beat 3 + i
  for (genvar i = 0; i < MAX_WORDS / 2; i++) begin : g_pair
    logic [63:0] pair;

    always_ff @(posedge group_clk[4+i] or negedge rst_n) begin
      if (!rst_n) begin
        pair <= '0;
      end else begin
        pair <= {halfword(s_data, 1), halfword(s_data, 2), last_halfword, halfword(s_data, 0)};
      end
    end

    assign data[64*i +: 64] = pair;
  end

  // VERDICT, IN THE CYCLE AFTER THE LAST BEAT
  logic [7:0] header_bytes;
  logic       too_short;
  logic       data_short;
  logic       ignored;
  logic       bad_length;
  logic       bad_request;
  logic       fail_now;
  logic       judged;
  logic       fail_held;

  assign judged = (place == JUDGE);
  assign rma_id = id_rw[15:8];
  assign read_write = id_rw[7:4];
  assign header_bytes = vlan ? 8'(HEADER_BYTES + 4) : 8'(HEADER_BYTES);
  // The message ends with the frame or with its payload size, whichever comes first; bytes past the payload size
  // are padding. A frame too short for beat 2 leaves payload_room stale, but is too short by its bytes alone.
  // Lengths over 64 fail anyway, so the payload's bound on the data needs only 7 bits.
  assign too_short = (frame_bytes < header_bytes) || (payload_room < 7'(RMA_HEADER_BYTES));
  assign data_short = (16'(frame_bytes) < 16'(header_bytes) + length) ||
                      (payload_room < 7'(RMA_HEADER_BYTES) + length[6:0]);
  assign ignored = (id_rw[3:0] != 4'd0);
  assign bad_length = (length < 16'd4) || (length > 16'd64) || (length[1:0] != 2'd0);
  assign bad_request = (read_write > 4'd2) || (address[1:0] != 2'd0) || bad_length;
  // A write whose data ends before its length fails too
  assign fail_now = bad_request || ((read_write != 4'd0) && data_short);
  assign needs_place = ~too_short & ~ignored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_held <= 1'b0;
    end else if (judged) begin
      fail_held <= fail_now;
    end
  end

  assign fail = judged ? fail_now : fail_held;

  assign offer = (judged && needs_place) || (place == HELD);

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_failed <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      ev_failed <= judged & (too_short | ignored | fail_now);
      ev_dropped <= s_first & ~place_free;
    end
  end

endmodule

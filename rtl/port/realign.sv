// Byte realigner: packs each PRB of the accepted sections into a tagged 256-bit record with its bank and row.
module realign
  import fta_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // SECTION BYTES FROM RX_PARSE
  input  logic                        sec_valid,
  input  logic                        sec_first,
  input  logic [2:0]                  sec_lane,
  input  logic                        sec_last,
  input  logic [3:0]                  sec_stop,
  input  logic                        sec_cut,
  input  logic                        sec_abort,
  input  logic [63:0]                 sec_data,
  input  logic                        sec_carrier,
  input  logic [TAG_BITS-1:0]         sec_tag,
  input  logic                        pkt_accept,

  // TIME GRID, REGISTERED BY FTA_PORT
  input  logic [1:0]                  tg_strobe_q,
  input  logic [2*TAG_BITS-1:0]       tg_next_tag_q,

  // RECORDS TO WQ
  output logic                        rec_valid,
  output logic                        rec_carrier,
  output logic [1:0]                  rec_bank,
  output logic [6:0]                  rec_row,        // 53 x carrier + slot div 4
  output logic [255:0]                rec_data,       // word 0 in bits 255:192

  output logic                        rec_late,       // a record of an accepted packet dropped as late

  // EVENTS
  output logic                        ev_section_drop
);

  localparam int HEADER_BYTES = 6;

  // A beat holds at most three units: the end of one, a whole 6-byte section header, and the start of
  // a PRB. PRBs go to two buffers in turn, each written through its own byte rotator, so that the PRB
  // that ends in a beat and the one that starts in it are written in the same cycle.

  // FRAME
  // Gated registers with a reset also clock while rst_n is 0, since a reset that is low from time zero has no
  // falling edge in simulation.
  logic                carrier;
  logic [TAG_BITS-1:0] tag;
  logic                frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((sec_valid & sec_first) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= 1'b0;
      tag <= '0;
    end else begin
      carrier <= sec_carrier;
      tag <= sec_tag;
    end
  end

  // CONTROL STATE
  logic [4:0] unit_left;      // bytes of the open unit still to come
  logic       unit_header;    // the open unit is a section header
  logic [6:0] prb_left;       // PRBs of the section after the open one
  logic [6:0] prb_number;     // PRB of the open record
  logic       stride_two;     // rb of the section
  logic       buffer_open;    // buffer of the open or next record
  logic [2:0] lane_open;      // start lane of the open or next record
  logic       dead;           // a bad section ended the frame's sections
  logic       dropped;        // section drop counted for this frame

  // SECTION DECODE RESULTS
  logic       decode_valid;
  logic       decode_bad;
  logic [6:0] decode_left;
  logic [6:0] decode_start;
  logic       decode_stride;

  // UNITS OF THIS BEAT
  logic [4:0] end1;           // end of unit 1 in lanes
  logic [5:0] end2;           // end of unit 2 in lanes
  logic       unit1_header;
  logic       unit1_ends;
  logic       unit2_header;
  logic       unit2_in;
  logic [3:0] stop;
  logic       prb_end;
  logic       prb_complete;
  logic       prb_start;
  logic [2:0] start_lane;
  logic       buffer_new;
  logic [4:0] got;
  logic       header_write;
  logic       header_done;
  logic [2:0] header_low;
  logic [2:0] header_high;
  logic [4:0] left_next;
  logic       header_next;
  logic       clean_end;
  logic       end_drop;
  logic       frame_start;
  logic       dead_now;       // dead, cleared by the first beat of a frame
  logic       dropped_now;
  logic       ev_section_drop_next;

  assign stop = sec_last ? sec_stop : 4'd8;
  assign unit1_header = sec_first | unit_header;
  assign end1 = sec_first ? ({2'b00, sec_lane} + 5'd6) : unit_left;
  assign unit1_ends = end1 <= 5'd8;
  assign unit2_header = ~unit1_header & (prb_left == 7'd0);
  assign end2 = {1'b0, end1} + (unit2_header ? 6'd6 : 6'd28);
  assign unit2_in = end1 < 5'd8;

  assign prb_end = ~unit1_header & unit1_ends;
  assign prb_complete = prb_end & (end1 <= {1'b0, stop});
  assign prb_start = unit2_in & (~unit2_header | (end2 < 6'd8));
  assign start_lane = unit2_header ? end2[2:0] : end1[2:0];
  assign buffer_new = buffer_open ^ prb_end;
  assign got = 5'd28 - end1;

  // section header bytes in this beat, by index within the header
  assign header_write = unit1_header | (unit2_header & unit2_in);
  assign header_done = (unit1_header & (end1 <= {1'b0, stop})) | (unit2_header & unit2_in & (end2 <= {2'b00, stop}));
  always_comb begin
    if (unit1_header) begin
      header_low = (end1 < 5'd6) ? 3'(5'd6 - end1) : 3'd0;
      header_high = (end1 > 5'd8) ? 3'(5'd14 - end1) : 3'd6;
    end else begin
      header_low = 3'd0;
      header_high = (end1 < 5'd2) ? 3'd6 : 3'(5'd8 - end1);
    end
  end

  // open unit at the start of the next beat
  always_comb begin
    if (~unit1_ends) begin
      left_next = end1 - 5'd8;
      header_next = unit1_header;
    end else if (end1 == 5'd8) begin
      left_next = unit2_header ? 5'd6 : 5'd28;
      header_next = unit2_header;
    end else if (~unit2_header) begin
      left_next = end1 + 5'd20;
      header_next = 1'b0;
    end else if (end2 > 6'd8) begin
      left_next = end1 - 5'd2;
      header_next = 1'b1;
    end else if (end2 == 6'd8) begin
      left_next = 5'd28;
      header_next = 1'b0;
    end else begin
      left_next = end1 + 5'd26;
      header_next = 1'b0;
    end
  end

  // a frame's sections end cleanly only at the end of a section's last PRB
  assign clean_end = ~sec_cut & prb_end & (end1 == {1'b0, stop}) & (prb_left == 7'd0);
  assign frame_start = sec_valid & sec_first;
  assign dead_now = dead & ~frame_start;
  assign dropped_now = dropped & ~frame_start;
  assign end_drop = sec_valid & sec_last & ~clean_end & ~sec_abort & ~dead_now;

  // SECTION CLOCK
  // The unit state and the data stage change only with section bytes or a section decode. The data stage's
  // registers are read only behind write_q, header_write_q and finish_q, which are 0 after a cycle without
  // section bytes, so they load nothing else.
  logic section_clk;

  clock_gate u_section_gate (
    .clk         (clk),
    .enable      (sec_valid | decode_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (section_clk)
  );

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_left <= '0;
      unit_header <= 1'b0;
      prb_left <= '0;
      prb_number <= '0;
      stride_two <= 1'b0;
      buffer_open <= 1'b0;
      lane_open <= '0;
    end else begin
      if (sec_valid) begin
        unit_left <= left_next;
        unit_header <= header_next;
        buffer_open <= buffer_new;
        if (unit1_header | unit1_ends) begin
          lane_open <= start_lane;
        end
        if (prb_end) begin
          prb_number <= prb_number + (stride_two ? 7'd2 : 7'd1);
          if (prb_left != 7'd0) begin
            prb_left <= prb_left - 7'd1;
          end
        end
        if (sec_first) begin
          prb_left <= '0;
        end
      end
      if (decode_valid) begin
        prb_left <= decode_left;
        prb_number <= decode_start;
        stride_two <= decode_stride;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead <= 1'b0;
      dropped <= 1'b0;
    end else begin
      dead <= dead_now | (decode_valid & decode_bad);
      dropped <= dropped_now | ev_section_drop_next;
    end
  end

  // DATA STAGE CONTROL
  logic [63:0]      data_q;
  logic [1:0]       write_q;
  logic [1:0][2:0]  rotate_q;
  logic [1:0][4:0]  low_q;
  logic [1:0][5:0]  high_q;
  logic             header_buffer_q;
  logic             header_write_q;
  logic [2:0]       header_low_q;
  logic [2:0]       header_high_q;
  logic             header_done_q;
  logic             finish_q;
  logic             finish_buffer_q;
  logic [6:0]       finish_prb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      header_write_q <= 1'b0;
      header_done_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        write_q[buffer] <= sec_valid & ((~unit1_header & (buffer_open == buffer[0]))
                                      | (prb_start & (buffer_new == buffer[0])));
      end
      header_write_q <= sec_valid & header_write;
      header_done_q <= sec_valid & header_done;
      finish_q <= sec_valid & prb_complete & ~dead_now & ~sec_abort;
    end
  end

  always_ff @(posedge section_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_q <= '0;
      low_q <= '0;
      high_q <= '0;
      header_buffer_q <= 1'b0;
      header_low_q <= '0;
      header_high_q <= '0;
      finish_buffer_q <= 1'b0;
      finish_prb_q <= '0;
      data_q <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if ((buffer_new == buffer[0]) & (prb_start | header_write)) begin
          rotate_q[buffer] <= start_lane;
          low_q[buffer] <= 5'd0;
          high_q[buffer] <= 6'd8 - {3'd0, start_lane};
        end else begin
          rotate_q[buffer] <= lane_open;
          low_q[buffer] <= got;
          high_q[buffer] <= {1'b0, got} + 6'd8;
        end
      end
      header_buffer_q <= buffer_new;
      header_low_q <= header_low;
      header_high_q <= header_high;
      finish_buffer_q <= buffer_open;
      finish_prb_q <= prb_number;
      data_q <= sec_data;
    end
  end

  // DATA STAGE: ROTATE AND WRITE
  logic [1:0][63:0]               rotated;
  logic [1:0][PRB_BYTES-1:0][7:0] prb_buffer;
  logic [4:1][7:0]                header;         // bytes 1 to 4; sectionId and the reserved byte are not used

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      rotated[buffer] = 64'({data_q, data_q} >> {rotate_q[buffer], 3'b000});
    end
  end

  // Each buffer's clock runs only in its write cycles; the byte range still selects within a write
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_q[buffer]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int index = 0; index < PRB_BYTES; index++) begin
        if ((5'(index) >= low_q[buffer]) & (6'(index) < high_q[buffer])) begin
          prb_buffer[buffer][index] <= rotated[buffer][8*(index%8) +: 8];
        end
      end
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_write_q),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int index = 1; index < HEADER_BYTES - 1; index++) begin
      if ((3'(index) >= header_low_q) & (3'(index) < header_high_q)) begin
        header[index] <= rotated[header_buffer_q][8*(index+2) +: 8];
      end
    end
  end

  // SECTION DECODE
  // The header is complete one cycle after its last beat and is decoded into the control state in the
  // next cycle, just before the first PRB of the section can end (three beats after the header).
  logic [9:0] start_prb;
  logic [7:0] prb_count;
  logic [8:0] span;
  logic [10:0] last_prb;
  logic       section_bad;
  logic       header_ready;

  assign start_prb = {header[1][1:0], header[2]};
  assign prb_count = (header[3] == 8'd0) ? 8'(PRBS) : header[3];
  assign span = header[1][3] ? {prb_count - 8'd1, 1'b0} : {1'b0, prb_count - 8'd1};
  assign last_prb = {1'b0, start_prb} + {2'b00, span};
  assign section_bad = (header[4] != 8'h91) | header[1][2] | (last_prb > 11'(PRBS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_ready <= 1'b0;
    end else begin
      header_ready <= header_done_q;
    end
  end

  assign decode_valid = header_ready & ~dead;
  assign decode_bad = section_bad;
  assign decode_left = 7'(prb_count - 8'd1);
  assign decode_start = start_prb[6:0];
  assign decode_stride = header[1][3];

  // SECTION DROP EVENT
  assign ev_section_drop_next = ((decode_valid & decode_bad) | end_drop) & ~dropped_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_section_drop <= 1'b0;
    end else begin
      ev_section_drop <= ev_section_drop_next;
    end
  end

  // RING ADDRESS AND LATE CHECK
  logic [1:0][TAG_BITS-1:0] strobe_tag;
  logic [1:0]               strobe_seen;
  logic [7:0]               slot;
  logic                     half_strobe;    // a strobe of the frame's carrier for the frame's ring half
  logic                     frame_dead;     // such a strobe came after the frame's first section beat
  logic                     late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (tg_strobe_q[index]) begin
          strobe_seen[index] <= 1'b1;
        end
      end
    end
  end

  // A carrier's strobe tag loads once a symbol
  for (genvar index = 0; index < 2; index++) begin : g_strobe
    logic strobe_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tg_strobe_q[index] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (strobe_clk)
    );

    always_ff @(posedge strobe_clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_tag[index] <= '0;
      end else begin
        strobe_tag[index] <= tg_next_tag_q[TAG_BITS*index +: TAG_BITS];
      end
    end
  end

  // A strobe releases one ring half, so every later record of a frame that was open at the strobe of its own
  // half is late, even after the carrier's next strobe has moved the strobe tag on
  assign half_strobe = tg_strobe_q[carrier] & (tg_next_tag_q[TAG_BITS*carrier] == tag[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dead <= 1'b0;
    end else begin
      frame_dead <= ~frame_start & (frame_dead | half_strobe);
    end
  end

  assign slot = (tag[0] ? 8'(PRBS) : 8'd0) + {1'b0, finish_prb_q};
  assign late = (strobe_seen[carrier] & (strobe_tag[carrier] == tag)) | frame_dead | half_strobe;

  logic       record_q;
  logic       record_buffer_q;
  logic       record_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= 1'b0;
      record_buffer_q <= 1'b0;
      record_late_q <= 1'b0;
      rec_bank <= '0;
      rec_row <= '0;
    end else begin
      record_q <= finish_q;
      record_buffer_q <= finish_buffer_q;
      record_late_q <= late;
      rec_bank <= slot[1:0] ^ slot[3:2] ^ slot[5:4] ^ slot[7:6];
      rec_row <= {1'b0, slot[7:2]} + (carrier ? 7'(ROWS) : 7'd0);
    end
  end

  // RECORD OUT
  // The finished buffer is read in place: the next record that uses it starts at least three beats later.
  logic [PRB_BYTES*8-1:0] record_bytes;

  always_comb begin
    for (int index = 0; index < PRB_BYTES; index++) begin
      record_bytes[8*(PRB_BYTES-1-index) +: 8] = prb_buffer[record_buffer_q][index];
    end
  end

  // A strobe in this cycle is wq's to judge, since the record enters wq with it
  assign rec_valid = record_q & pkt_accept & ~record_late_q;
  assign rec_late = record_q & pkt_accept & record_late_q;
  assign rec_carrier = carrier;
  assign rec_data = {tag, record_bytes, 16'h0000};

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

  // a section decode never meets the end of a PRB
  decode_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    decode_valid |-> ~(sec_valid & prb_end))
    else $error("realign: section decode met the end of a PRB");
`endif

endmodule

// One ring bank: SRAM, reset sweep, read-over-write arbiter and read-data capture.
module bank
  import fta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // RELEASE PORT, ALWAYS SERVED
  input  logic        rel_en,
  input  logic        rel_we,
  input  logic [8:0]  rel_addr,
  input  logic [63:0] rel_wdata,
  output logic [63:0] rd_data,       // 3 cycles after a read at rel_*

  // QUEUE PORT
  input  logic        q_req,
  input  logic [8:0]  q_addr,
  input  logic [63:0] q_wdata,
  output logic        q_grant,

  // RESET SWEEP
  output logic        sweep_last,         // the sweep's last write is issued this cycle
  output logic        sweep_done
);

  localparam int SWEEP_RECORDS = CARRIERS * ROWS;
  localparam logic [63:0] EMPTY_WORD = {12'd0, EMPTY_SYMBOL, 48'd0};

  // ARBITER
  logic       sweep_write;
  logic       queue_write;
  logic [6:0] sweep_row;

  assign sweep_write = ~rel_en & ~sweep_done;
  assign q_grant = ~rel_en & sweep_done;
  assign queue_write = q_req & q_grant;
  assign sweep_last = sweep_write & (sweep_row == 7'(SWEEP_RECORDS - 1));

  // RESET SWEEP
  // Word 0 of record r sits at 212 x c + 4 x row, which is 4 x r over both carriers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_row <= 7'd0;
      sweep_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'(SWEEP_RECORDS - 1)) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // SRAM REQUEST REGISTER
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= rel_en | sweep_write | queue_write;
      sram_wen <= rel_en ? rel_we : (sweep_write | queue_write);
      sram_ren <= rel_en & ~rel_we;
    end
  end

  // Address and write data load only for a granted access, so they hold between accesses while the control
  // flops above return to idle. The sweep's writes keep the gate open from reset until the sweep ends.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rel_en | !sweep_done | queue_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rel_en) begin
      sram_addr <= rel_addr;
      sram_wdata <= rel_wdata;
    end else if (!sweep_done) begin
      sram_addr <= {sweep_row, 2'b00};
      sram_wdata <= EMPTY_WORD;
    end else begin
      sram_addr <= q_addr;
      sram_wdata <= q_wdata;
    end
  end

  // SRAM
  sram_512x64 u_sram (
    .clk   (clk),
    .men   (sram_men),
    .wen   (sram_wen),
    .ren   (sram_ren),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // READ-DATA CAPTURE
  // DOUT enters the flops with no logic before it, because it arrives 6.7 ns into the cycle
  logic dout_valid;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
    end else begin
      dout_valid <= sram_ren;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (dout_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= sram_rdata;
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

  // Checks are clocked immediate assertions, since the four-state benches run this unit in Icarus
  logic                     granted_before;      // a granted access in the cycle before
  logic [SWEEP_RECORDS-1:0] swept_rows;          // rows whose word 0 the SRAM took as empty since the reset
  logic                     sweep_ended;
  logic                     sweep_checked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_before <= 1'b0;
      swept_rows <= '0;
      sweep_ended <= 1'b0;
      sweep_checked <= 1'b0;
    end else begin
      granted_before <= rel_en | sweep_write | queue_write;
      sweep_ended <= sweep_done;
      sweep_checked <= sweep_ended;
      if (sram_men & sram_wen & (sram_addr[1:0] == 2'b00) & (sram_wdata == EMPTY_WORD) & !sweep_ended
          & (sram_addr[8:2] < 7'(SWEEP_RECORDS))) begin
        swept_rows[sram_addr[8:2]] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n & reset_seen) begin
      // A_MEN is low in every cycle after one without a granted access, so the macro never repeats an access
      if (!granted_before) begin
        men_granted: assert (!sram_men)
          else $error("bank: A_MEN high without a granted access");
      end

      // the sweep has written word 0 of every record as empty by the cycle after its last write left the pins
      if (sweep_ended & !sweep_checked) begin
        sweep_complete: assert (&swept_rows)
          else $error("bank: the reset sweep left word 0 of a record unwritten");
      end
    end
  end
`endif

endmodule

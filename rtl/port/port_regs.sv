// Configuration and status registers of a partition behind its register bus.
module port_regs
  import fta_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST, FROM THE EDGE REGISTERS
  input  logic                  req,
  input  logic                  we,
  input  logic [5:0]            addr,
  input  logic [15:0]           wdata,

  // ANSWER, TO THE EDGE REGISTERS
  output logic                  ack,
  output logic [31:0]           rdata,

  // STATUS
  input  logic                  sweep_done,
  input  logic [1:0]            port_id,

  // CONFIGURATION
  output logic [1:0]            carrier_en,
  output logic [15:0]           eaxc0,
  output logic [15:0]           eaxc1,
  output logic [15:0]           gain0,
  output logic [15:0]           gain1,
  output logic [BOUND_BITS-1:0] open0,
  output logic [BOUND_BITS-1:0] open1,
  output logic [BOUND_BITS-1:0] close0,
  output logic [BOUND_BITS-1:0] close1,
  output logic [1:0]            eaxc_write
);

  // WORD ADDRESSES
  localparam logic [5:0] ADDR_STATUS = 6'd0;
  localparam logic [5:0] ADDR_CTRL = 6'd1;
  localparam logic [5:0] ADDR_EAXC0 = 6'd2;
  localparam logic [5:0] ADDR_EAXC1 = 6'd3;
  localparam logic [5:0] ADDR_GAIN0 = 6'd4;
  localparam logic [5:0] ADDR_GAIN1 = 6'd5;
  localparam logic [5:0] ADDR_OPEN0 = 6'd6;
  localparam logic [5:0] ADDR_CLOSE0 = 6'd7;
  localparam logic [5:0] ADDR_OPEN1 = 6'd8;
  localparam logic [5:0] ADDR_CLOSE1 = 6'd9;

  // RESET VALUES
  localparam logic [BOUND_BITS-1:0] OPEN_DEFAULT = BOUND_BITS'(OPEN_RESET);
  localparam logic [BOUND_BITS-1:0] CLOSE_DEFAULT = BOUND_BITS'(CLOSE_MIN);

  // WRITE DECODE
  logic write;
  logic config_write;
  logic clock_enable;
  logic gated_clk;

  assign write = req & we;
  assign config_write = write & (addr >= ADDR_CTRL) & (addr <= ADDR_CLOSE1);

  // The configuration bank only changes on a write, so its clock runs only then, and during reset.
  // A reset that is low from time zero has no falling edge in simulation, so the bank takes its
  // reset values from clock edges while rst_n is 0.
  assign clock_enable = config_write | !rst_n;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONFIGURATION BANK
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_en <= 2'b00;
      eaxc0 <= 16'd0;
      eaxc1 <= 16'd1;
      gain0 <= GAIN_UNITY;
      gain1 <= GAIN_UNITY;
      open0 <= OPEN_DEFAULT;
      open1 <= OPEN_DEFAULT;
      close0 <= CLOSE_DEFAULT;
      close1 <= CLOSE_DEFAULT;
    end else if (config_write) begin
      case (addr)
        ADDR_CTRL: carrier_en <= wdata[1:0];
        ADDR_EAXC0: eaxc0 <= wdata[15:0];
        ADDR_EAXC1: eaxc1 <= wdata[15:0];
        ADDR_GAIN0: gain0 <= wdata[15:0];
        ADDR_GAIN1: gain1 <= wdata[15:0];
        ADDR_OPEN0: open0 <= wdata[BOUND_BITS-1:0];
        ADDR_CLOSE0: close0 <= wdata[BOUND_BITS-1:0];
        ADDR_OPEN1: open1 <= wdata[BOUND_BITS-1:0];
        ADDR_CLOSE1: close1 <= wdata[BOUND_BITS-1:0];
        default: ;
      endcase
    end
  end

  // EAXC WRITE PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eaxc_write <= 2'b00;
    end else begin
      eaxc_write[0] <= write & (addr == ADDR_EAXC0);
      eaxc_write[1] <= write & (addr == ADDR_EAXC1);
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (addr)
      ADDR_STATUS: read_value = {24'd0, 4'(LANES), port_id, 1'b0, sweep_done};
      ADDR_CTRL: read_value = {30'd0, carrier_en};
      ADDR_EAXC0: read_value = {16'd0, eaxc0};
      ADDR_EAXC1: read_value = {16'd0, eaxc1};
      ADDR_GAIN0: read_value = {16'd0, gain0};
      ADDR_GAIN1: read_value = {16'd0, gain1};
      ADDR_OPEN0: read_value = {{(32-BOUND_BITS){1'b0}}, open0};
      ADDR_CLOSE0: read_value = {{(32-BOUND_BITS){1'b0}}, close0};
      ADDR_OPEN1: read_value = {{(32-BOUND_BITS){1'b0}}, open1};
      ADDR_CLOSE1: read_value = {{(32-BOUND_BITS){1'b0}}, close1};
      default: read_value = 32'd0;
    endcase
  end

  // ANSWER
  // The read data is 0 except in the cycle after a read, so it moves only in a request's cycle and the one after
  logic answer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (req | ack | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (req & !we) begin
      rdata <= read_value;
    end else begin
      rdata <= 32'd0;
    end
  end

endmodule

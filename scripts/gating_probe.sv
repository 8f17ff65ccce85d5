// Counts the clock edges at which an enable is high, for the gating report; bound in, never instantiated.
module gating_probe #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] enable,
  input logic             test_enable
);

  // Sampled at the rising edge, as the gate's latch holds the enable through the high phase
  longint unsigned cycles = 0;
  longint unsigned any_high = 0;   // edges with any enable bit high
  longint unsigned bits_high = 0;  // enable bits high, summed over the edges
  longint unsigned test_high = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    any_high <= any_high + longint'(|enable);
    bits_high <= bits_high + longint'($countones(enable));
    test_high <= test_high + longint'(test_enable);
  end

  final begin
    $display("GATING_PROBE %m %0d %0d %0d %0d %0d", WIDTH, cycles, any_high, bits_high, test_high);
  end

endmodule

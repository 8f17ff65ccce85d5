// Counts one SRAM macro's clock edges by the state of its enables, for the access-based energy estimate.
module sram_access_probe #(
  parameter string CELL = ""
) (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren
);

  longint unsigned edges [8];      // by {men, wen, ren} at the rising edge

  initial begin
    for (int state = 0; state < 8; state++)
      edges[state] = 0;
  end

  always @(posedge clk)
    edges[{men, wen, ren}] <= edges[{men, wen, ren}] + 1;

  // One line a macro: its path, its cell and the edges of states 0 to 7
  final
    $display("SRAM_ACCESS %m %s %0d %0d %0d %0d %0d %0d %0d %0d", CELL, edges[0], edges[1], edges[2], edges[3],
             edges[4], edges[5], edges[6], edges[7]);

endmodule

// Every macro of either level; a bind whose cell is not in the design is left out by the compiler
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_probe #(.CELL("RM_IHPSG13_1P_512x64_c2_bm_bist")) u_access_probe (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_access_probe #(.CELL("RM_IHPSG13_1P_256x32_c2_bm_bist")) u_access_probe (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

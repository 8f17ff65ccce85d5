// Frame constants and halfword packing of the configuration agent.
package cfg_pkg;

  // FRAME CONSTANTS
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [15:0] VLAN_TPID = 16'h8100;
  localparam logic [15:0] ECPRI_RMA = 16'h1004;      // revision 1, C = 0, message type 4
  localparam int HEADER_BYTES = 30;                   // untagged frame up to the end of the RMA length field
  localparam int RMA_HEADER_BYTES = 12;
  localparam int MAX_WORDS = 16;                      // 64 bytes
  localparam logic [31:0] DESIGN_ID = 32'h46544101;

  // REQ/RESP NIBBLE OF A RESPONSE
  localparam logic [3:0] STATUS_RESPONSE = 4'd1;
  localparam logic [3:0] STATUS_FAILURE = 4'd2;

  // Halfword j of a beat, big-endian: byte lane 2j is its high byte
  function automatic logic [15:0] halfword(input logic [63:0] data, input int j);
    halfword = {data[16*j +: 8], data[16*j+8 +: 8]};
  endfunction

  // A beat from four halfwords, the first on lanes 0 and 1
  function automatic logic [63:0] beat(input logic [15:0] h0, input logic [15:0] h1, input logic [15:0] h2,
                                       input logic [15:0] h3);
    beat = {h3[7:0], h3[15:8], h2[7:0], h2[15:8], h1[7:0], h1[15:8], h0[7:0], h0[15:8]};
  endfunction

endpackage

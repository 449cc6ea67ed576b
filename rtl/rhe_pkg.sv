// Shared constants of the row hash engine.
package rhe_pkg;

  // DESCRIPTOR FIELDS
  localparam int DescIndexLsb  = 0;
  localparam int DescKindLsb   = 6;
  localparam int DescAsciiBit  = 9;
  localparam int DescLatin1Bit = 10;
  localparam int DescStripBit  = 11;
  localparam int DescKeyBit    = 12;
  localparam int DescLastBit   = 13;
  localparam int DescWidthLsb  = 14;
  localparam int DescBits      = 28;

  // COLUMN KINDS
  localparam logic [2:0] KindInt       = 3'd0;
  localparam logic [2:0] KindUint      = 3'd1;
  localparam logic [2:0] KindFloat     = 3'd2;
  localparam logic [2:0] KindChar      = 3'd3;
  localparam logic [2:0] KindVarchar   = 3'd4;
  localparam logic [2:0] KindBinary    = 3'd5;
  localparam logic [2:0] KindVarbinary = 3'd6;
  localparam logic [2:0] KindReserved  = 3'd7;

  // HASH CONSTANTS
  localparam logic [31:0] LaneInit0  = 32'h243F6A88;
  localparam logic [31:0] LaneInit1  = 32'h85A308D3;
  localparam logic [31:0] LaneInit2  = 32'h13198A2E;
  localparam logic [31:0] LaneInit3  = 32'h03707344;
  localparam logic [31:0] Mix1       = 32'hCC9E2D51;
  localparam logic [31:0] Mix2       = 32'h1B873593;
  localparam logic [31:0] LaneAdd    = 32'hE6546B64;
  localparam logic [63:0] ColumnMul  = 64'h9E3779B97F4A7C15;
  localparam logic [63:0] FinalMul1  = 64'hFF51AFD7ED558CCD;
  localparam logic [63:0] FinalMul2  = 64'hC4CEB9FE1A85EC53;
  localparam logic [63:0] NullToken  = 64'h4E554C4C4E554C4C;

  // ROW HEADER
  localparam int HeaderBytes = 10;

  // REGISTER MAP
  localparam logic [31:0] IdValue = 32'h52484501;

endpackage

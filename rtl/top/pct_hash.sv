// XOR fold of a destination into bank, set and tag
module pct_hash #(
  parameter int SETS = 64,
  localparam int SET_BITS = $clog2(SETS),
  localparam int INDEX_BITS = 3 + SET_BITS,
  localparam int TAG_BITS = 32 - INDEX_BITS
) (
  input  logic [31:0]         destination,
  output logic [2:0]          bank,
  output logic [SET_BITS-1:0] set,
  output logic [TAG_BITS-1:0] tag
);

  // Every size folds bank and low six set bits as at 64 sets, so a
  // destination keeps its bank; 256 sets add two bits from the next two
  // pairs. With the tag the index gives the destination back.
  logic [10:0] index;

  assign index[8:0] = destination[8:0] ^ destination[17:9] ^ destination[26:18] ^ {4'b0000, destination[31:27]};
  assign index[10:9] = destination[10:9] ^ destination[12:11];
  assign bank = index[2:0];
  assign set = index[INDEX_BITS-1:3];
  assign tag = destination[31:INDEX_BITS];

endmodule

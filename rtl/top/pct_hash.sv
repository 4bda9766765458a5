// XOR fold of a destination into bank, set and tag
module pct_hash (
  input  logic [31:0] destination,
  output logic [2:0]  bank,
  output logic [5:0]  set,
  output logic [22:0] tag
);

  logic [8:0] index;

  assign index = destination[8:0] ^ destination[17:9] ^ destination[26:18] ^ {4'b0000, destination[31:27]};
  assign bank = index[2:0];
  assign set = index[8:3];
  assign tag = destination[31:9];

endmodule

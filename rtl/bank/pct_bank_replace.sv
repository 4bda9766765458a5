// Re-reference replacement of one set.
// A hit sets the way's value to 0. A miss takes the lowest invalid way or,
// with all ways valid, ages the set until some way reaches 3 and takes the
// lowest such way. The new way gets the tag, the valid bit and value 2.
module pct_bank_replace #(
  parameter int SETS = 64,
  localparam int TAG_BITS = 32 - 3 - $clog2(SETS),
  localparam int TAG_WORD_BITS = 1 + 2 + TAG_BITS
) (
  input  logic [3:0][TAG_WORD_BITS-1:0] tag_words,
  input  logic [3:0]                    hit,
  input  logic [TAG_BITS-1:0]           tag,
  output logic [3:0][TAG_WORD_BITS-1:0] new_tag_words,
  output logic [3:0]                    way,
  output logic                          miss,
  output logic                          evict
);

  logic [3:0]      valid;
  logic [3:0][1:0] value;
  logic [3:0]      invalid_way;
  logic [1:0]      largest;
  logic [1:0]      raise;
  logic [3:0]      at_largest;
  logic [3:0]      aged_way;
  logic            all_valid;

  for (genvar w = 0; w < 4; w++) begin : g_fields
    assign valid[w] = tag_words[w][TAG_BITS+2];
    assign value[w] = tag_words[w][TAG_BITS+1:TAG_BITS];
  end

  assign miss = hit == 4'b0000;
  assign all_valid = &valid;
  assign evict = miss && all_valid;

  // lowest invalid way
  assign invalid_way[0] = !valid[0];
  assign invalid_way[1] = valid[0] && !valid[1];
  assign invalid_way[2] = &valid[1:0] && !valid[2];
  assign invalid_way[3] = &valid[2:0] && !valid[3];

  // ageing when every way is valid
  always_comb begin
    largest = value[0];
    for (int w = 1; w < 4; w++) begin
      if (value[w] > largest) begin
        largest = value[w];
      end
    end
  end

  assign raise = 2'd3 - largest;

  for (genvar w = 0; w < 4; w++) begin : g_largest
    assign at_largest[w] = value[w] == largest;
  end

  assign aged_way[0] = at_largest[0];
  assign aged_way[1] = !at_largest[0] && at_largest[1];
  assign aged_way[2] = !(|at_largest[1:0]) && at_largest[2];
  assign aged_way[3] = !(|at_largest[2:0]) && at_largest[3];

  assign way = !miss ? hit : (all_valid ? aged_way : invalid_way);

  // new tag words
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      new_tag_words[w] = tag_words[w];
      if (hit[w]) begin
        new_tag_words[w][TAG_BITS+1:TAG_BITS] = 2'd0;
      end else if (miss && way[w]) begin
        new_tag_words[w] = {1'b1, 2'd2, tag};
      end else if (evict) begin
        new_tag_words[w][TAG_BITS+1:TAG_BITS] = value[w] + raise;
      end
    end
  end

endmodule

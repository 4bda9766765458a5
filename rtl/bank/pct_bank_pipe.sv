// Delay line of plain registers
module pct_bank_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Kept whole, because a lane may carry bits that only a metal-only change
  // reads (the low bits of the live record's ECN fraction).
  (* keep *) logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign out = stage[STAGES-1];

endmodule

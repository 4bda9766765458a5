// Two-flop synchronizer for a level that crosses into clk
module pct_sync2 (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk) begin
    if (reset) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], d};
    end
  end

  assign q = stages[1];

endmodule

// Reset synchronizer: asynchronous assertion, release on the second clock edge
module pct_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign sync_reset_n = stages[1];

endmodule

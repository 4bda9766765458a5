// Core reset synchronizer and its pipeline to the top logic and the banks
module pct_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sync_reset_n,
  output logic       core_reset,
  output logic [7:0] bank_rst_n
);

  logic stage_reset_n;

  pct_reset_sync u_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (sync_reset_n)
  );

  always_ff @(posedge clk) begin
    stage_reset_n <= sync_reset_n;
  end

  // One register per bank, all at the same depth, so that every bank leaves
  // reset in the same cycle and each has a local driver for its reset net.
  // They are kept apart in synthesis, which would join equal registers.
  for (genvar k = 0; k < 8; k++) begin : gen_bank
    (* keep *) logic reset_n;

    always_ff @(posedge clk) begin
      reset_n <= stage_reset_n;
    end

    assign bank_rst_n[k] = reset_n;
  end

  // The top's own copy has one register more, standing for the register at
  // the bank's rst_n pin, so the top and every bank are in reset at exactly
  // the same edges. A credit or response that a bank sends before the reset
  // is then cleared on both sides and never counted after it.
  (* keep *) logic top_reset_n;

  always_ff @(posedge clk) begin
    top_reset_n <= stage_reset_n;
  end

  always_ff @(posedge clk) begin
    core_reset <= !top_reset_n;
  end

endmodule

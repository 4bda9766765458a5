// Core time base and the tick broadcast to the banks
module pct_time_base (
  input  logic        clk,
  input  logic        sync_reset_n,
  output logic [31:0] time_now,
  output logic [15:0] tick
);

  // The count takes its reset straight from the synchronizer, not from the
  // deeper copy that the rest of the top uses, so it reads 0 after the release
  // edge of rst_n and equals the send times of the NIC.
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      time_now <= 32'd0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  // tick broadcast
  always_ff @(posedge clk) begin
    tick <= time_now[21:6];
  end

endmodule

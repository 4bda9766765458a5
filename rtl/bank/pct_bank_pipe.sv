// Delay line of registers, each stage behind a clock gate of its own
module pct_bank_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [STAGES-1:0] load,
  input  logic [WIDTH-1:0]  in,
  output logic [WIDTH-1:0]  out
);

  // Kept whole, because a lane may carry bits that only a metal-only change
  // reads (the low bits of the live record's ECN fraction).
  (* keep *) logic [STAGES-1:0][WIDTH-1:0] stage;

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    logic stage_clk;

    pct_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    if (index == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stage[0] <= in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign out = stage[STAGES-1];

endmodule

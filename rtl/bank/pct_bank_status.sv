// Status word with clear on read
module pct_bank_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  events,
  input  logic        ecn_saturated,
  input  logic        read,
  output logic        valid,
  output logic [15:0] word
);

  logic [6:0]  status;
  logic [14:0] word_low;

  // Bit 15 is reserved in the base revision and its set input is tied low.
  // Its flop and read path must survive synthesis, so that a metal-only
  // change can connect the set input.
  (* keep *) logic status_saturated;
  (* keep *) logic word_saturated;

  // A read clears the bits it returns, and an event in the same cycle
  // stays for the next read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      status_saturated <= 1'b0;
      valid <= 1'b0;
    end else begin
      status <= (read ? 7'd0 : status) | events;
      status_saturated <= (read ? 1'b0 : status_saturated) | ecn_saturated;
      valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    word_low <= read ? {8'd0, status} : 15'd0;
    word_saturated <= read && status_saturated;
  end

  assign word = {word_saturated, word_low};

endmodule

// Status word with clear on read
module pct_bank_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  events,
  input  logic        read,
  output logic        valid,
  output logic [15:0] word
);

  logic [6:0]  status;
  logic [14:0] word_low;
  logic        reserved;

  // A read clears the bits it returns, and an event in the same cycle
  // stays for the next read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      valid <= 1'b0;
    end else begin
      status <= (read ? 7'd0 : status) | events;
      valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    word_low <= read ? {8'd0, status} : 15'd0;
  end

  // Bit 15 is reserved and reads 0. It is driven by its own tie cell, which
  // the respin replaces by a gate after a spare flop.
  pct_tie_low u_reserved (
    .low (reserved)
  );

  assign word = {reserved, word_low};

endmodule

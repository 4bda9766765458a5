// Score of one path record over two cycles (S1, S2)
module pct_bank_scorer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        products_load,
  input  logic        sum_load,
  input  logic [7:0]  weight_ecn,
  input  logic [7:0]  weight_rtt,
  input  logic [7:0]  weight_loss,
  input  logic [31:0] record,
  output logic [24:0] score,
  output logic [9:0]  ecn
);

  logic [9:0]  record_ecn;
  logic [15:0] record_srtt;
  logic [5:0]  record_loss;
  logic [23:0] loss_sum;
  logic [23:0] rtt_loss_sum;
  logic [17:0] ecn_product;
  logic [9:0]  ecn_carried;

  assign record_ecn = record[9:0];
  assign record_srtt = record[25:10];
  assign record_loss = record[31:26];

  // The loss weight is added once for each loss in the history, so no
  // popcount stands in front of the product. The RTT product has room for
  // these six rows in 24 bits.
  always_comb begin
    loss_sum = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (record_loss[bit_index]) begin
        loss_sum = loss_sum + 24'(weight_loss);
      end
    end
  end

  // stage clocks
  logic products_clk;
  logic sum_clk;

  pct_clock_gate u_products_gate (
    .clk         (clk),
    .enable      (products_load),
    .test_enable (test_enable),
    .gated_clk   (products_clk)
  );

  pct_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // S1: products
  always_ff @(posedge products_clk) begin
    rtt_loss_sum <= 24'(weight_rtt) * 24'(record_srtt) + loss_sum;
    ecn_product <= 18'(weight_ecn) * 18'(record_ecn);
    ecn_carried <= record_ecn;
  end

  // S2: sum
  always_ff @(posedge sum_clk) begin
    score <= 25'(rtt_loss_sum) + 25'(ecn_product);
    ecn <= ecn_carried;
  end

endmodule

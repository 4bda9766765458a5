// Four-state reset test of the RTL, at 256 sets with BANK_SETS=256: no control output stays unknown after either reset
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_NS = 1.000;
  localparam real REG_CLK_NS = 5.0;
  localparam int CLEAR_CYCLES = 700;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b1;

  // reg_clk starts with the first register port reset, so that the port is still unknown
  // when its reset arrives, as the core domain is when rst_n first falls.
  bit reg_clk_on = 1'b0;
  always #(CLK_NS / 2) clk = ~clk;
  always #(REG_CLK_NS / 2) if (reg_clk_on) reg_clk = ~reg_clk;

  // Idle inputs
  logic ack_valid = 1'b0, lkp_valid = 1'b0, rsp_ready = 1'b1;
  logic [95:0] ack_data = '0;
  logic [63:0] lkp_data = '0;
  logic reg_req = 1'b0, reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;

  logic ack_ready, lkp_ready, rsp_valid, reg_ack;
  logic [23:0] rsp_data;
  logic [31:0] reg_rdata;
  logic [18:0] scan_out;

`ifdef BANK_SETS
  if (`BANK_SETS != 256) begin : g_wrong_sets
    $fatal(1, "reset_x_tb: BANK_SETS is 256 for the derivative, not %0d", `BANK_SETS);
  end

  euphrates_pct_s256 dut (.*);
`else
  euphrates_pct dut (.*);
`endif

  // Control outputs
  // Core side: ack_ready, lkp_ready and rsp_valid, which fall within four clk edges of rst_n
  // being sampled low. Register side: reg_ack, low while reg_rst_n is low, and reg_rdata,
  // which the interface holds at 0 whenever reg_ack is low.
  wire [2:0] core_controls = {ack_ready, lkp_ready, rsp_valid};
  wire [32:0] register_controls = {reg_ack, reg_rdata};

  // Checks
  // A side is checked at every falling edge of its clock from the first time its own reset
  // has acted, through the other reset and after both.
  bit core_checked = 1'b0;
  bit register_checked = 1'b0;
  int core_samples = 0;
  int register_samples = 0;
  int errors = 0;

  task automatic report(string text);
    if (errors < 10) $display("ERROR %0.1f ns: %s", $realtime, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        report($sformatf("ack_ready %b lkp_ready %b rsp_valid %b (rst_n %b, reg_rst_n %b)",
                         ack_ready, lkp_ready, rsp_valid, rst_n, reg_rst_n));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(register_controls)) begin
        report($sformatf("reg_ack %b reg_rdata %h (rst_n %b, reg_rst_n %b)", reg_ack, reg_rdata, rst_n, reg_rst_n));
      end else if (!reg_ack && reg_rdata != 0) begin
        report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
    end
  end

  // Resets
  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (core_controls !== 3'b000) begin
      report($sformatf("core controls %b four edges into rst_n, not 000", core_controls));
    end
    core_checked = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);
    $display("%0.1f ns: rst_n released %0d cycles ago, ack_ready %b lkp_ready %b rsp_valid %b, reg_ack %b",
             $realtime, CLEAR_CYCLES, ack_ready, lkp_ready, rsp_valid, reg_ack);
  endtask

  task automatic register_reset();
    if (reg_clk_on) @(negedge reg_clk);
    reg_clk_on = 1'b1;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) report($sformatf("reg_ack %b two edges into reg_rst_n, not 0", reg_ack));
    register_checked = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);
    $display("%0.1f ns: reg_rst_n released 20 cycles ago, reg_ack %b reg_rdata %h, ack_ready %b lkp_ready %b rsp_valid %b",
             $realtime, reg_ack, reg_rdata, ack_ready, lkp_ready, rsp_valid);
  endtask

  // One read of WEIGHT_ECN, so that reg_ack is seen to rise once both sides are out of reset
  task automatic read_weight();
    @(negedge reg_clk);
    reg_addr = 8'h00;
    reg_write = 1'b0;
    reg_req = 1'b1;
    fork
      begin
        @(posedge reg_clk iff reg_ack === 1'b1);
        $display("%0.1f ns: WEIGHT_ECN reads %h", $realtime, reg_rdata);
        if (reg_rdata !== 32'd32) report($sformatf("WEIGHT_ECN reads %h after reset, not 32", reg_rdata));
      end
      begin
        repeat (100) @(posedge reg_clk);
        report("no reg_ack within 100 reg_clk cycles of a read");
      end
    join_any
    disable fork;
    @(negedge reg_clk) reg_req = 1'b0;
    repeat (10) @(posedge reg_clk);
  endtask

  // Sequence
  // Every flip-flop starts unknown. rst_n is low from the start and reg_rst_n high. The core
  // domain is reset first, because its assertions read unknown state once its synchronizer
  // has released.
  initial begin
    core_reset();
    register_reset();

    // Each reset again, now that the other side is checked
    core_reset();
    register_reset();
    read_weight();

    $display("checked at %0d clk and %0d reg_clk falling edges", core_samples, register_samples);
    if (errors || !core_samples || !register_samples) begin
      $error("%0d unknown or wrong control outputs", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

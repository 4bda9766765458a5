// Response queue of one bank in the egress, behind the spine register.
// A response arriving at an empty queue is offered straight from the spine
// register. Each stored response keeps its arrival time, and sticky flags
// mark it late once it has waited 48 cycles since it arrived there and
// overdue once it has waited 64.
module pct_response_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [6:0]  now,

  input  logic        bank_rsp_valid,
  input  logic [23:0] bank_rsp_data,
  input  logic [7:0]  bank_rsp_seq,
  input  logic        bank_rsp_free,

  input  logic        pop,
  output logic        head_valid,
  output logic [23:0] head_data,
  output logic [7:0]  head_seq,
  output logic        head_free,
  output logic        head_late,
  output logic        head_overdue
);

  localparam int WIDTH = 40;
  localparam int DEPTH = 6;

  logic             arrival_valid;
  logic [23:0]      arrival_data;
  logic [7:0]       arrival_seq;
  logic             arrival_free;
  logic [2:0]       stored;
  logic [2:0]       stored_next;
  logic             stored_any;
  logic             arrival_kept;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] slot_write;
  logic [DEPTH-1:0] slot_clk;
  logic [WIDTH-1:0] slot_entry [DEPTH];
  logic [DEPTH-1:0] slot_late;
  logic [DEPTH-1:0] slot_overdue;
  logic [WIDTH-1:0] stored_entry;
  logic [23:0]      stored_data;
  logic [7:0]       stored_seq;
  logic             stored_free;

  // spine register
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= bank_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= bank_rsp_data;
    arrival_seq <= bank_rsp_seq;
    arrival_free <= bank_rsp_free;
  end

  // Like the ingress, an arrival is written into the free slot even when it
  // leaves at once, and the count of stored entries says whether it stays.
  // Both slot pointers are one-hot registers, so the gate enables come from
  // registers and the head select is a single AND-OR.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    logic [6:0] waited;

    assign slot_write[i] = arrival_valid & write_slot[i];

    pct_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge slot_clk[i]) begin
      entry <= {arrival_data, arrival_seq, arrival_free, now};
    end

    assign slot_entry[i] = entry;

    // The flag is set one cycle ahead, when the waiting time reaches 63, to
    // keep the subtraction off the priority choice. The time is taken modulo
    // 128, so the check catches it while it lies between 63 and 127.
    assign waited = now - entry[6:0];

    always_ff @(posedge clk) begin
      if (slot_write[i]) begin
        slot_late[i] <= 1'b0;
        slot_overdue[i] <= 1'b0;
      end else begin
        slot_late[i] <= slot_late[i] | (waited >= 7'd47);
        slot_overdue[i] <= slot_overdue[i] | (waited >= 7'd63);
      end
    end
  end

  // occupancy, with stored_any in a register of its own for the head select
  assign stored_next = stored + {2'd0, arrival_valid} - {2'd0, pop};
  assign arrival_kept = arrival_valid & (stored_any | !pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 3'd0;
      stored_any <= 1'b0;
      read_slot <= DEPTH'(1);
      write_slot <= DEPTH'(1);
    end else begin
      stored <= stored_next;
      stored_any <= stored_next != 3'd0;
      if (pop & stored_any) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (arrival_kept) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
    end
  end

  // head
  always_comb begin
    stored_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_entry = stored_entry | (slot_entry[i] & {WIDTH{read_slot[i]}});
    end
  end

  assign {stored_data, stored_seq, stored_free} = stored_entry[WIDTH-1:7];
  assign head_valid = stored_any | arrival_valid;
  assign head_data = stored_any ? stored_data : arrival_data;
  assign head_seq = stored_any ? stored_seq : arrival_seq;
  assign head_free = stored_any ? stored_free : arrival_free;
  assign head_late = stored_any & ((slot_late & read_slot) != '0);
  assign head_overdue = stored_any & ((slot_overdue & read_slot) != '0);

  // The bank's six response credits hold the spine register and the queue
  // to six entries.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pop && !head_valid));
      assert (!(arrival_valid && stored == 3'(DEPTH)));
      assert (stored <= 3'(DEPTH));
      assert (!stored_any || $onehot(read_slot));
      assert (!arrival_valid || $onehot(write_slot));
    end
  end

endmodule

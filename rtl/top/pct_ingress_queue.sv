// Two-entry skid buffer of one request stream behind its pin register.
// The stream's queue is the stored entries, oldest first, then the entry in
// the pin register. Dispatch takes the head or, with pop_second, the second
// entry, straight from the pin register if need be. Every entry counts the
// older requests of the other stream that still wait, which are always the
// first entries of the other queue, so the ordering rule compares a bank with
// at most two entries there.
module pct_ingress_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             pin_valid,
  input  logic [2:0]       pin_bank,
  input  logic [WIDTH-1:0] pin_payload,
  input  logic [1:0]       pin_older,

  input  logic             pop,
  input  logic             pop_second,
  input  logic             other_pop,
  input  logic             other_pop_second,

  output logic             head_valid,
  output logic [2:0]       head_bank,
  output logic [WIDTH-1:0] head_payload,
  output logic [1:0]       head_older,
  output logic             second_valid,
  output logic [2:0]       second_bank,
  output logic [WIDTH-1:0] second_payload,
  output logic [1:0]       second_older,
  output logic [1:0]       stored,
  output logic [1:0]       stored_next
);

  logic             read_slot;
  logic             write_slot;
  logic             stored_any;
  logic             pin_taken;
  logic [1:0]       pin_older_next;
  logic [1:0]       slot_write;
  logic [1:0]       slot_clk;
  logic [2:0]       slot_bank [2];
  logic [WIDTH-1:0] slot_payload [2];
  logic [1:0]       slot_older [2];

  assign write_slot = read_slot ^ stored[0];

  // A count falls when the other stream takes one of the requests it counts,
  // its head, or its second entry when both are counted.
  assign pin_taken = other_pop & (other_pop_second ? pin_older[1] : pin_older != 2'd0);
  assign pin_older_next = pin_older - {1'b0, pin_taken};

  // The pin entry is written into the free slot whenever it is valid, also
  // when dispatch takes it straight away, so that the gate enable comes from
  // registers. The count of stored entries says whether it was kept.
  for (genvar i = 0; i < 2; i++) begin : gen_slot
    assign slot_write[i] = pin_valid & (write_slot == 1'(i));

    pct_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [2:0]       bank;
    logic [WIDTH-1:0] payload;

    always_ff @(posedge slot_clk[i]) begin
      bank <= pin_bank;
      payload <= pin_payload;
    end

    assign slot_bank[i] = bank;
    assign slot_payload[i] = payload;

    // older requests of the other stream
    logic taken;

    assign taken = other_pop & (other_pop_second ? slot_older[i][1] : slot_older[i] != 2'd0);

    always_ff @(posedge clk) begin
      if (slot_write[i]) begin
        slot_older[i] <= pin_older_next;
      end else begin
        slot_older[i] <= slot_older[i] - {1'b0, taken};
      end
    end
  end

  assign stored_next = stored + {1'b0, pin_valid} - {1'b0, pop};

  // occupancy, with stored_any in a register of its own for the head select
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 2'd0;
      stored_any <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      stored <= stored_next;
      stored_any <= stored_next != 2'd0;
      read_slot <= read_slot ^ (pop & !pop_second & stored_any);
    end
  end

  // queue view for dispatch
  assign head_valid = stored_any | pin_valid;
  assign head_bank = stored_any ? slot_bank[read_slot] : pin_bank;
  assign head_payload = stored_any ? slot_payload[read_slot] : pin_payload;
  assign head_older = stored_any ? slot_older[read_slot] : pin_older;
  assign second_valid = stored[1] | (stored[0] & pin_valid);
  assign second_bank = stored[1] ? slot_bank[!read_slot] : pin_bank;
  assign second_payload = stored[1] ? slot_payload[!read_slot] : pin_payload;
  assign second_older = stored[1] ? slot_older[!read_slot] : pin_older;

  // The ready rule keeps the stored entries and the pin entry at two or fewer.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pop && !head_valid));
      assert (!(pop_second && !(pop && second_valid)));
      assert (!(pin_valid && stored == 2'd2));
      assert (stored != 2'd3);
    end
  end

endmodule

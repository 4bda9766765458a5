// Flowlet decision on the word read in M.
// A lookup matches an entry by partial tag and is live when that entry's
// age is within the gap. Otherwise the victim rule picks the target entry.
// The target gets the lookup's tag and tick, and its path is chosen in D.
// A scrub keeps both entries and only moves last-seen times older than
// SCRUB_AGE ticks up to that age. It passes entry 0 as the target with live
// set, so D keeps its path. A lookup applies the same clamp to the entry it
// keeps, because a scrub of its word may land between its read and its
// write, and the lookup's write must not undo it.
module pct_bank_flowlet (
  input  logic        scrub,
  input  logic [63:0] word,
  input  logic [11:0] flow_tag,
  input  logic [15:0] lookup_tick,
  input  logic [15:0] current_tick,
  input  logic [15:0] gap,
  output logic        live,
  output logic        current_valid,
  output logic [2:0]  current_path,
  output logic        target,
  output logic        entry_valid,
  output logic [11:0] entry_tag,
  output logic [15:0] entry_time,
  output logic [31:0] other_entry
);

  localparam logic [15:0] SCRUB_AGE = 16'd49152;

  logic [1:0]       valid;
  logic [1:0][11:0] tag;
  logic [1:0][15:0] time_seen;
  logic [1:0][2:0]  path;
  logic [1:0][15:0] age;
  logic [1:0]       match;
  logic [1:0]       expired;
  logic [1:0][31:0] clamped;
  logic             matched_entry;
  logic             victim;
  logic             kept_entry;

  for (genvar e = 0; e < 2; e++) begin : g_entries
    logic [15:0] age_now;
    logic [15:0] time_clamped;

    assign valid[e] = word[32*e + 31];
    assign tag[e] = word[32*e + 19 +: 12];
    assign time_seen[e] = word[32*e + 3 +: 16];
    assign path[e] = word[32*e +: 3];

    assign age[e] = lookup_tick - time_seen[e];
    assign match[e] = valid[e] && tag[e] == flow_tag;
    assign expired[e] = age[e] > gap;

    // scrub clamp
    assign age_now = current_tick - time_seen[e];
    assign time_clamped = (valid[e] && age_now > SCRUB_AGE) ? current_tick - SCRUB_AGE : time_seen[e];
    assign clamped[e] = {valid[e], tag[e], time_clamped, path[e]};
  end

  // lookup decision
  assign matched_entry = !match[0];
  assign current_valid = |match;
  assign current_path = scrub ? path[0] : path[matched_entry];
  assign live = scrub || (current_valid && !expired[matched_entry]);

  always_comb begin
    if (current_valid) begin
      victim = matched_entry;
    end else if (!valid[0]) begin
      victim = 1'b0;
    end else if (!valid[1]) begin
      victim = 1'b1;
    end else if (expired[0]) begin
      victim = 1'b0;
    end else if (expired[1]) begin
      victim = 1'b1;
    end else begin
      victim = age[1] > age[0];
    end
  end

  // new target entry and the entry kept
  assign target = scrub ? 1'b0 : victim;
  assign entry_valid = scrub ? valid[0] : 1'b1;
  assign entry_tag = scrub ? tag[0] : flow_tag;
  assign entry_time = scrub ? clamped[0][18:3] : lookup_tick;
  assign kept_entry = !target;
  assign other_entry = clamped[kept_entry];

endmodule

// Logic of the metal-only respin, on the base bank's nets
// Each input is a net of the routed base bank: a net kept by name, the
// inverted output (QN) of a base register, or a spare's own tie. Synthesis
// maps this module onto the spare cells' types alone, and the ECO stage
// wires each gate into a spare (flow/pct_bank/respin_edits.tcl names the
// net behind every port).
module pct_bank_respin_logic (
  // Tie rule: the switch register's input, from an inverter whose input
  // stays on its spare cluster's tie
  input  logic       spare_low,
  output logic       tie_rule_set,

  // Sticky ECN status bit, held inverted: the spare scan flop has only an
  // inverted output, which drives bit 15 of the status word
  input  logic       lookup_n,
  input  logic [9:0] chosen_ecn,
  input  logic       read_valid_n,
  input  logic       reset_n_n,
  input  logic       saturated,
  output logic       saturated_next_n
);

  assign tie_rule_set = !spare_low;

  // The bit is cleared at the end of the cycle after a read, and a reset
  // clears it.
  assign saturated_next_n = !(!reset_n_n
      && ((saturated && read_valid_n) || (!lookup_n && &chosen_ecn)));

endmodule

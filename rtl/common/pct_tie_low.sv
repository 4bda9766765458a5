// Tie-low cell of the ASAP7 library
// A net that the metal-only respin will drive from a spare gate starts on
// its own tie cell. Synthesis cannot fold a library cell's output, so the
// logic that reads the net keeps its live input.
module pct_tie_low (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L (low)
  );

endmodule

// Simulation model of the ASAP7 tie-low cell, for simulator runs outside sign-off
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule

// Simulation model of the kit's TIEHIx1 tie-high cell.
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule

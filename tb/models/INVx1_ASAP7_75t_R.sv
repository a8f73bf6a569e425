// Simulation model of INVx1_ASAP7_75t_R

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

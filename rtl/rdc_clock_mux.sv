// Test clock multiplexer

module rdc_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  logic functional_select;

  // Build the multiplexer from kit cells so its pins stay fixed for the constraints
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(functional_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(functional_clock),
    .A2(functional_select),
    .B1(test_clock),
    .B2(test_mode),
    .Y(clock)
  );

endmodule

// Control clock divider

module rdc_clock_divider (
  input  logic clk,
  input  logic load,
  output logic divided_clock
);

  logic divided;

  // Toggle on every edge, never hold
  always_ff @(posedge clk) begin
    if (load) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // Define the generated clock on this buffer, because clock tree synthesis
  // fails on one defined at the register output
  BUFx2_ASAP7_75t_R u_buffer (
    .A(divided),
    .Y(divided_clock)
  );

endmodule

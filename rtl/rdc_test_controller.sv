// Test controller

module rdc_test_controller
  import rdc_pkg::*;
(
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic shift_phase0,
  output logic shift_phase1,
  output logic shift_phase2,
  output logic shift_phase3,
  output logic scan_enable
);

  logic [3:0] phase;
  logic scan_en_sampled;

  // Johnson counter, both polarities registered so that every phase leaves
  // a flop. Bits 2 and 3 are the complements of bits 0 and 1.
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      phase <= 4'b1100;
    end else begin
      phase[0] <= !phase[1];
      phase[1] <= phase[0];
      phase[2] <= phase[1];
      phase[3] <= !phase[0];
    end
  end

  // Buffer each phase for its generated clock
  BUFx2_ASAP7_75t_R u_phase_buffer0 (
    .A(phase[0]),
    .Y(shift_phase0)
  );

  BUFx2_ASAP7_75t_R u_phase_buffer1 (
    .A(phase[1]),
    .Y(shift_phase1)
  );

  BUFx2_ASAP7_75t_R u_phase_buffer2 (
    .A(phase[2]),
    .Y(shift_phase2)
  );

  BUFx2_ASAP7_75t_R u_phase_buffer3 (
    .A(phase[3]),
    .Y(shift_phase3)
  );

  // Sample scan_en after shift_phase3 rises and before shift_phase0 rises,
  // so a change reaches all four columns at the same point of the shift cycle
  always_ff @(negedge test_clk) begin
    if (!test_mode) begin
      scan_en_sampled <= 1'b0;
    end else if (!phase[0] && !phase[1]) begin
      scan_en_sampled <= scan_en;
    end
  end

  assign scan_enable = test_mode && scan_en_sampled;

  // Check the counter, and tell the assertion guards of test mode
  // The guards read rdc_pkg::test_mode_seen, and the tiles of columns 2 and 3
  // get a clock edge in the instant that test_mode rises. The copy therefore
  // runs in a process that waits on the pin: Verilator runs it ahead of the
  // tiles' clocked processes, where a combinational copy ran after them.
`ifndef SYNTHESIS
  bit phase_known = 1'b0;

  always @(test_mode) begin
    test_mode_seen = test_mode;
  end

  always_ff @(posedge test_clk) begin
    if (phase_known) begin
      assert (phase[3:2] == ~phase[1:0]);
    end
    phase_known <= 1'b1;
  end
`endif

endmodule

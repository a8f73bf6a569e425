// Link up state

module rdc_link_state
  import rdc_pkg::*;
#(
  localparam int HOLD_BITS = $clog2(LINK_UP_DELAY)
) (
  input  logic clk,
  input  logic reset,
  input  logic up_in,
  output logic up_out,
  output logic link_up
);

  logic [HOLD_BITS-1:0] hold_count;

  // Hold up low after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      up_out <= 1'b0;
      hold_count <= '0;
    end else if (!up_out) begin
      if (hold_count == HOLD_BITS'(LINK_UP_DELAY - 1)) begin
        up_out <= 1'b1;
      end else begin
        hold_count <= hold_count + 1'b1;
      end
    end
  end

  // Register the link state
  // The peer samples the same two up registers at the same edge, so both sides agree on the
  // link state unless one of them is in reset. That keeps the up pin out of the move decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_up <= 1'b0;
    end else begin
      link_up <= up_out && up_in;
    end
  end

endmodule

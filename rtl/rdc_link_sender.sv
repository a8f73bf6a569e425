// Link sender

module rdc_link_sender
  import rdc_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             link_up,
  input  logic             credit_in,
  output logic             can_send,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic [LINK_CREDITS-1:0] credits;
  logic                    loaded;

  // Check for a credit beyond the flit on the wire
  // The count takes a flit off one cycle late, from valid_out, so the late send reaches only the
  // output valid. The credits are a thermometer code, so skipping that flit is a bit select.
  assign can_send = link_up && (valid_out ? credits[1] : credits[0]);

  // Count credits and register the valid
  // Load the credits at the end of the first cycle in which the link is up. Both sides see that
  // cycle together, and nothing can be in flight in it.
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      credits <= '0;
      loaded <= 1'b0;
      valid_out <= 1'b0;
    end else if (!loaded) begin
      credits <= '1;
      loaded <= 1'b1;
      valid_out <= 1'b0;
    end else begin
      valid_out <= send;
      if (valid_out && !credit_in) begin
        credits <= credits >> 1;
      end else if (credit_in && !valid_out) begin
        credits <= {credits[LINK_CREDITS-2:0], 1'b1};
      end
    end
  end

  // Register the flit data
  // Load the data whenever a send is possible rather than on the send itself. The data enable
  // then comes from registers, and the late send drives only the valid.
  always_ff @(posedge clk) begin
    if (can_send) begin
      data_out <= send_data;
    end
  end

  // Check the protocol
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!send || can_send);
      assert (!(link_up && loaded && credit_in && !valid_out && credits[LINK_CREDITS-1]));
    end
  end
`endif

endmodule

// Link sender

module rdc_link_sender
  import rdc_pkg::*;
#(
  parameter int WIDTH = 32,
  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             link_up,
  input  logic             credit_in,
  output logic             can_send,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic [CREDIT_BITS-1:0] credits;
  logic                   loaded;

  assign can_send = link_up && (credits != '0);

  // Credits and valid
  // Load the credits at the end of the first cycle in which the link is up. Both sides see that
  // cycle together, and nothing can be in flight in it.
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      credits <= '0;
      loaded <= 1'b0;
      valid_out <= 1'b0;
    end else if (!loaded) begin
      credits <= CREDIT_BITS'(LINK_CREDITS);
      loaded <= 1'b1;
      valid_out <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_in);
      valid_out <= send;
    end
  end

  // Flit data
  always_ff @(posedge clk) begin
    if (send) begin
      data_out <= send_data;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!send || can_send);
      assert (!(link_up && loaded && credit_in && !send && credits == CREDIT_BITS'(LINK_CREDITS)));
    end
  end

endmodule

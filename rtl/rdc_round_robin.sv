// Round-robin arbiter

module rdc_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [REQUESTERS-1:0]         request,
  input  logic                          advance,
  output logic [REQUESTERS-1:0]         grant,
  output logic [$clog2(REQUESTERS)-1:0] grant_index
);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick_from;

  // Prefer requesters above the last grant
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '1;
    end else if (advance && request != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

  assign masked = request & after_last;
  assign pick_from = (masked != '0) ? masked : request;
  assign grant = pick_from & (~pick_from + 1'b1);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_BITS'(i);
      end
    end
  end

endmodule

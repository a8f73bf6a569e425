// Read address arbiter

module rdc_read_arbiter
  import rdc_pkg::*;
#(
  parameter int REQUESTERS = 10
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [REQUESTERS-1:0]                 request,
  input  logic [REQUESTERS*AXI_ADDR_BITS-1:0]   request_address,
  input  logic [REQUESTERS*8-1:0]               request_length,
  output logic [REQUESTERS-1:0]                 granted,

  output logic                                  read_valid,
  output logic [AXI_ID_BITS-1:0]                read_id,
  output logic [AXI_ADDR_BITS-1:0]              read_address,
  output logic [7:0]                            read_length,
  input  logic                                  read_ready
);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  logic [REQUESTERS-1:0] grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic take;

  // The requester index is the AXI4 ID
  rdc_round_robin #(
    .REQUESTERS(REQUESTERS)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(request),
    .advance(take),
    .grant(grant),
    .grant_index(grant_index)
  );

  assign read_valid = request != '0;
  assign read_id = AXI_ID_BITS'(grant_index);
  assign take = read_valid && read_ready;
  assign granted = take ? grant : '0;

  always_comb begin
    read_address = '0;
    read_length = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      read_address = read_address | ({AXI_ADDR_BITS{grant[i]}} & request_address[i*AXI_ADDR_BITS +: AXI_ADDR_BITS]);
      read_length = read_length | ({8{grant[i]}} & request_length[i*8 +: 8]);
    end
  end

endmodule

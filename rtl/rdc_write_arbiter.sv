// Write address and data arbiter

module rdc_write_arbiter
  import rdc_pkg::*;
#(
  parameter int REQUESTERS = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic [REQUESTERS-1:0]                 request,
  input  logic [REQUESTERS*AXI_ADDR_BITS-1:0]   request_address,
  input  logic [REQUESTERS*8-1:0]               request_length,
  output logic [REQUESTERS-1:0]                 granted,
  input  logic [REQUESTERS*AXI_DATA_BITS-1:0]   head_data,
  input  logic [REQUESTERS*AXI_DATA_BITS/8-1:0] head_strobe,
  output logic [REQUESTERS-1:0]                 beat_taken,

  output logic                                  write_valid,
  output logic [AXI_ID_BITS-1:0]                write_id,
  output logic [AXI_ADDR_BITS-1:0]              write_address,
  output logic [7:0]                            write_length,
  input  logic                                  write_ready,
  input  logic [AXI_ID_BITS-1:0]                data_id,
  input  logic                                  data_take,
  output logic [AXI_DATA_BITS-1:0]              data,
  output logic [AXI_DATA_BITS/8-1:0]            strobe
);

  localparam int INDEX_BITS = $clog2(REQUESTERS);

  logic [REQUESTERS-1:0] grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic [INDEX_BITS-1:0] data_index;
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

  assign write_valid = request != '0;
  assign write_id = AXI_ID_BITS'(grant_index);
  assign write_address = request_address[grant_index*AXI_ADDR_BITS +: AXI_ADDR_BITS];
  assign write_length = request_length[grant_index*8 +: 8];
  assign take = write_valid && write_ready;
  assign granted = take ? grant : '0;

  // Read the oldest committed beat of the channel that owns the next data
  assign data_index = data_id[INDEX_BITS-1:0];
  assign data = head_data[data_index*AXI_DATA_BITS +: AXI_DATA_BITS];
  assign strobe = head_strobe[data_index*(AXI_DATA_BITS/8) +: AXI_DATA_BITS/8];

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      beat_taken[i] = data_take && (data_index == INDEX_BITS'(i));
    end
  end

endmodule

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
  output logic [REQUESTERS-1:0]                 head_select,
  output logic [REQUESTERS-1:0]                 beat_taken,

  output logic                                  write_valid,
  output logic [AXI_ID_BITS-1:0]                write_id,
  output logic [AXI_ADDR_BITS-1:0]              write_address,
  output logic [7:0]                            write_length,
  input  logic                                  write_ready,
  input  logic [AXI_ID_BITS-1:0]                data_id,
  input  logic                                  data_take,
  output logic [AXI_DATA_BITS-1:0]              data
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

  assign write_valid = request != '0;
  assign write_id = AXI_ID_BITS'(grant_index);
  assign take = write_valid && write_ready;
  assign granted = take ? grant : '0;

  always_comb begin
    write_address = '0;
    write_length = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      write_address = write_address | ({AXI_ADDR_BITS{grant[i]}} & request_address[i*AXI_ADDR_BITS +: AXI_ADDR_BITS]);
      write_length = write_length | ({8{grant[i]}} & request_length[i*8 +: 8]);
    end
  end

  // Each store channel drives its oldest committed beat only while selected, so the beats merge by OR
  always_comb begin
    data = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      head_select[i] = data_id == AXI_ID_BITS'(i);
      data = data | head_data[i*AXI_DATA_BITS +: AXI_DATA_BITS];
    end
  end

  assign beat_taken = data_take ? head_select : '0;

endmodule

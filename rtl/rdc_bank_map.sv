// Lane to bank mapping

module rdc_bank_map
  import rdc_pkg::*;
#(
  parameter bit WRITE = 1'b0,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic [1:0]                      banking,
  input  logic [9:0]                      address,
  input  logic [LANES-1:0][9:0]           lane_offset,
  input  logic [9:0]                      address_mask,
  output logic [BANKS-1:0]                bank_enable,
  output logic [BANKS-1:0][7:0]           bank_row,
  output logic [BANKS-1:0][LANE_BITS-1:0] bank_lane,
  output logic [LANES-1:0][1:0]           lane_bank
);

  logic       duplicated;
  logic [7:0] lane_row [LANES];

  assign duplicated = (banking == BANKING_DUPLICATED);

  // Place each lane in a bank and row
  // Duplicated banking keeps copy 0 in banks 0 and 1 and copy 1 in banks 2 and 3, and lane i reads
  // copy i mod 2.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9:0] lane_address;

    assign lane_address = (address + lane_offset[lane]) & address_mask;
    assign lane_bank[lane] = duplicated ? {1'(lane % 2), lane_address[0]} : lane_address[1:0];
    assign lane_row[lane] = duplicated ? lane_address[8:1] : lane_address[9:2];
  end

  // Give each bank to the lowest lane that maps to it
  // A duplicated write goes to both copies, so only the parity of the bank number is compared.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] hit;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      if (WRITE) begin : g_write
        assign hit[lane] = duplicated ? (lane_bank[lane][0] == 1'(bank % 2)) : (lane_bank[lane] == 2'(bank));
      end else begin : g_read
        assign hit[lane] = (lane_bank[lane] == 2'(bank));
      end
    end

    always_comb begin
      bank_enable[bank] = 1'b0;
      bank_row[bank] = lane_row[0];
      bank_lane[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (hit[lane]) begin
          bank_enable[bank] = 1'b1;
          bank_row[bank] = lane_row[lane];
          bank_lane[bank] = LANE_BITS'(lane);
        end
      end
    end
  end

endmodule

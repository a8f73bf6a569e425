// Bank access and read register

module rdc_bank_port
  import rdc_pkg::*;
#(
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Write request
  input  logic                 write_request,
  input  logic                 write_buffer,
  input  logic [7:0]           write_row,
  input  logic [LANE_BITS-1:0] write_lane,
  input  logic [VEC_BITS-1:0]  write_vector,

  // Read request
  input  logic                 read_request,
  input  logic                 read_buffer,
  input  logic [7:0]           read_row,

  // Buffer state, one bit per buffer
  input  logic [1:0]           readable,

  // Buffer 0 SRAM
  output logic                 buffer0_chip_enable,
  output logic                 buffer0_write_enable,
  output logic [7:0]           buffer0_address,
  input  logic [31:0]          buffer0_read_data,

  // Buffer 1 SRAM
  output logic                 buffer1_chip_enable,
  output logic                 buffer1_write_enable,
  output logic [7:0]           buffer1_address,
  input  logic [31:0]          buffer1_read_data,

  // Shared by both SRAMs
  output logic [31:0]          write_data,

  // Registered read word
  output logic [31:0]          read_data
);

  logic buffer0_write;
  logic buffer1_write;
  logic buffer0_read;
  logic buffer1_read;
  logic read_pending;
  logic read_pending_buffer;
  logic read_clk;

  // Steer the write and the read to their buffers
  assign buffer0_write = write_request && !write_buffer;
  assign buffer1_write = write_request && write_buffer;
  assign buffer0_read = read_request && !read_buffer;
  assign buffer1_read = read_request && read_buffer;

  assign buffer0_chip_enable = buffer0_write || buffer0_read;
  assign buffer0_write_enable = buffer0_write;
  assign buffer1_chip_enable = buffer1_write || buffer1_read;
  assign buffer1_write_enable = buffer1_write;

  // Select the address by buffer state
  // A readable buffer belongs to the read generator and any other to the write generator, so the
  // address multiplexer does not wait for the late issue decision.
  assign buffer0_address = readable[0] ? read_row : write_row;
  assign buffer1_address = readable[1] ? read_row : write_row;

  // Select the write lane
  assign write_data = write_vector[32 * write_lane +: 32];

  // Remember which buffer was read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_pending_buffer <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_pending_buffer <= read_buffer;
    end
  end

  // Capture the SRAM output in the cycle it appears
  // The macro output is unknown after a cycle without chip enable, so only a cycle that follows a
  // read clocks this register.
  rdc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_pending_buffer ? buffer1_read_data : buffer0_read_data;
  end

  // Allow one access per SRAM and cycle
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(buffer0_write && buffer0_read));
      assert (!(buffer1_write && buffer1_read));
      assert (!(buffer0_write && readable[0]) && !(buffer0_read && !readable[0]));
      assert (!(buffer1_write && readable[1]) && !(buffer1_read && !readable[1]));
    end
  end
`endif

endmodule

// Cluster parameters

package rdc_pkg;

  // Sizing
  localparam int LANES = 1;
  localparam int VEC_BITS = 32 * LANES;
  localparam int TOKEN_BITS = 8;
  localparam int TILE_ROWS = 2;
  localparam int TILE_COLUMNS = 4;
  localparam int TILES = TILE_ROWS * TILE_COLUMNS;

  // Link flow control
  localparam int LINK_FIFO_DEPTH = 4;
  localparam int LINK_CREDITS = 4;
  localparam int LINK_UP_DELAY = 8;

  // Compute unit
  localparam int OPERAND_FIFO_DEPTH = 4;
  localparam int RESULT_QUEUE_DEPTH = 12;

  // Memory unit
  localparam int BANKS = 4;
  localparam int BUFFERS = 2;
  localparam int SRAM_WORDS = 256;
  localparam int BUFFER_WORDS = BANKS * SRAM_WORDS;
  localparam int READ_QUEUE_DEPTH = 8;

  // Switch source codes
  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_NORTH = 3'd1;
  localparam logic [2:0] SOURCE_EAST = 3'd2;
  localparam logic [2:0] SOURCE_SOUTH = 3'd3;
  localparam logic [2:0] SOURCE_WEST = 3'd4;
  localparam logic [2:0] SOURCE_LOCAL = 3'd5;

  // Port order inside the switch
  localparam int PORT_NORTH = 0;
  localparam int PORT_EAST = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_LOCAL = 4;
  localparam int PORTS = 5;

  // Tile configuration words
  localparam logic [7:0] CONFIG_VECTOR_ROUTE = 8'h00;
  localparam logic [7:0] CONFIG_SCALAR_ROUTE = 8'h01;
  localparam logic [7:0] CONFIG_CONTROL_ROUTE = 8'h02;
  localparam logic [7:0] CONFIG_LOCAL = 8'h03;
  localparam logic [7:0] CONFIG_COMPUTE = 8'h10;
  localparam logic [7:0] CONFIG_ACCUMULATE = 8'h11;
  localparam logic [7:0] CONFIG_MEMORY = 8'h20;
  localparam logic [7:0] CONFIG_WRITE_BASE = 8'h21;
  localparam logic [7:0] CONFIG_WRITE_COUNTER0 = 8'h22;
  localparam logic [7:0] CONFIG_WRITE_COUNTER1 = 8'h23;
  localparam logic [7:0] CONFIG_WRITE_COUNTER2 = 8'h24;
  localparam logic [7:0] CONFIG_READ_BASE = 8'h26;
  localparam logic [7:0] CONFIG_READ_COUNTER0 = 8'h27;
  localparam logic [7:0] CONFIG_READ_COUNTER1 = 8'h28;
  localparam logic [7:0] CONFIG_READ_COUNTER2 = 8'h29;

  // Compute opcodes
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_AND = 4'd2;
  localparam logic [3:0] OP_OR = 4'd3;
  localparam logic [3:0] OP_XOR = 4'd4;
  localparam logic [3:0] OP_SHL = 4'd5;
  localparam logic [3:0] OP_SHR = 4'd6;
  localparam logic [3:0] OP_SRA = 4'd7;
  localparam logic [3:0] OP_MIN = 4'd8;
  localparam logic [3:0] OP_MAX = 4'd9;
  localparam logic [3:0] OP_CMPLT = 4'd10;
  localparam logic [3:0] OP_CMPEQ = 4'd11;
  localparam logic [3:0] OP_FMUL = 4'd12;
  localparam logic [3:0] OP_FMAC = 4'd13;

  // Banking modes
  localparam logic [1:0] BANKING_LINEAR = 2'd0;
  localparam logic [1:0] BANKING_STRIDED = 2'd1;
  localparam logic [1:0] BANKING_DUPLICATED = 2'd2;

  // Floating point constants
  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC0_0000;

  // Shared logic
  localparam int STREAM_PORTS = 4;
  localparam int STREAM_CHANNELS = 4 * STREAM_PORTS;
  localparam int CHANNEL_BUFFER_BEATS = 2;
  localparam int SCALAR_LOAD_BUFFER_BEATS = 5;
  localparam int COALESCER_ENTRIES = 16;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 4;
  localparam int AXIL_ADDR_BITS = 12;
  localparam logic [3:0] AXI_ID_LOADER = 4'd8;
  localparam logic [3:0] AXI_ID_COALESCER = 4'd9;
  localparam int LOADER_MAX_BURST = 16;
  localparam int CONFIG_WORDS = 256;

  // Stream channel kinds
  localparam int CHANNEL_VECTOR_LOAD = 0;
  localparam int CHANNEL_SCALAR_LOAD = 1;
  localparam int CHANNEL_VECTOR_STORE = 2;
  localparam int CHANNEL_SCALAR_STORE = 3;

  // AXI4-Lite registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_STREAM_BUSY = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_LOAD_ADDR_LO = 12'h010;
  localparam logic [11:0] REG_LOAD_ADDR_HI = 12'h014;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h018;
  localparam logic [11:0] REG_CHANNEL_BASE = 12'h100;
  localparam int REG_CHANNEL_SPAN = 'h20;

  // Test mode as the assertion guards see it
  // The test controller copies the test_mode pin here in simulation.
  bit test_mode_seen;

endpackage

// Assertion guard
// A module judges its assertions only after it has seen its own reset in the
// functional mode. The test modes load any state and let inputs take any
// value, so test mode and the module's scan_en clear the flag, and the
// assertions judge nothing until the next reset after test mode ends. The
// clear does not wait for the module's clock, because the sampled scan_en
// stays low in capture and for the first test_clk edges of a shift, and
// columns 2 and 3 get a clock edge in the very instant that test_mode rises.
// A module sees test mode through test_mode_seen, which the test controller
// copies from the cluster's test_mode pin. A tile elaborated alone sees it low.
// The flag is simulation state cleared at time zero, so a random register
// start cannot set it. Expand the macro only in code that synthesis skips.
`define RDC_CHECKING(checking, clk, reset, scan_en) \
  bit checking``_armed = 1'b0; \
  logic checking; \
  always_ff @(posedge clk or posedge scan_en or posedge rdc_pkg::test_mode_seen) begin \
    if (scan_en || rdc_pkg::test_mode_seen) begin \
      checking``_armed <= 1'b0; \
    end else if (reset) begin \
      checking``_armed <= 1'b1; \
    end \
  end \
  assign checking = checking``_armed && !reset && !rdc_pkg::test_mode_seen;

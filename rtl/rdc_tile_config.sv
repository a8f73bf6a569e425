// Tile configuration registers

module rdc_tile_config
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        config_valid,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_data,
  input  logic        config_run,

  output logic        run,
  output logic [31:0] vector_route,
  output logic [31:0] scalar_route,
  output logic [31:0] control_route,
  output logic [31:0] local_config,
  output logic [31:0] compute_config,
  output logic [31:0] accumulate_config,
  output logic [31:0] memory_config,
  output logic [31:0] write_base,
  output logic [31:0] write_counter0,
  output logic [31:0] write_counter1,
  output logic [31:0] write_counter2,
  output logic [31:0] read_base,
  output logic [31:0] read_counter0,
  output logic [31:0] read_counter1,
  output logic [31:0] read_counter2
);

  localparam int WORDS = 15;

  // Word addresses and the bits each word keeps
  localparam logic [8*WORDS-1:0] ADDRESS = {
    CONFIG_READ_COUNTER2,
    CONFIG_READ_COUNTER1,
    CONFIG_READ_COUNTER0,
    CONFIG_READ_BASE,
    CONFIG_WRITE_COUNTER2,
    CONFIG_WRITE_COUNTER1,
    CONFIG_WRITE_COUNTER0,
    CONFIG_WRITE_BASE,
    CONFIG_MEMORY,
    CONFIG_ACCUMULATE,
    CONFIG_COMPUTE,
    CONFIG_LOCAL,
    CONFIG_CONTROL_ROUTE,
    CONFIG_SCALAR_ROUTE,
    CONFIG_VECTOR_ROUTE
  };

  localparam logic [32*WORDS-1:0] KEPT_BITS = {
    32'h07FF_07FF,
    32'h07FF_07FF,
    32'h07FF_07FF,
    32'h0000_03FF,
    32'h07FF_07FF,
    32'h07FF_07FF,
    32'h07FF_07FF,
    32'h0000_03FF,
    32'h0000_FF0F,
    32'h0000_FFFF,
    32'h0000_03FF,
    32'h0000_001F,
    32'h0000_7FFF,
    32'h0000_7FFF,
    32'h0000_7FFF
  };

  logic                   write_valid;
  logic [7:0]             write_address;
  logic [31:0]            write_data;
  logic [WORDS-1:0][31:0] words;

  // Register the write port and run at the tile boundary
  // The loader drives them from registers in the strip, and both fan out across the tile. A
  // write takes effect two cycles after it is presented, and run one cycle after it changes.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      run <= 1'b0;
    end else begin
      write_valid <= config_valid;
      run <= config_run;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      write_address <= config_address;
      write_data <= config_data;
    end
  end

  // Write the listed words, ignore the rest
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (reset) begin
        words[word] <= '0;
      end else if (write_valid && write_address == ADDRESS[8*word +: 8]) begin
        words[word] <= write_data & KEPT_BITS[32*word +: 32];
      end
    end
  end

  assign vector_route = words[0];
  assign scalar_route = words[1];
  assign control_route = words[2];
  assign local_config = words[3];
  assign compute_config = words[4];
  assign accumulate_config = words[5];
  assign memory_config = words[6];
  assign write_base = words[7];
  assign write_counter0 = words[8];
  assign write_counter1 = words[9];
  assign write_counter2 = words[10];
  assign read_base = words[11];
  assign read_counter0 = words[12];
  assign read_counter1 = words[13];
  assign read_counter2 = words[14];

endmodule

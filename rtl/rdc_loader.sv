// Configuration loader

module rdc_loader
  import rdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,

  input  logic                     load_start,
  input  logic [AXI_ADDR_BITS-1:0] load_address,
  input  logic [8:0]               load_count,
  output logic                     load_busy,

  output logic                     loader_request,
  output logic [AXI_ADDR_BITS-1:0] loader_address,
  output logic [8:0]               loader_beats,
  input  logic                     loader_request_ready,
  input  logic                     loader_beat_valid,
  input  logic [AXI_DATA_BITS-1:0] loader_beat_data,

  output logic                     config_valid,
  output logic [7:0]               config_address,
  output logic [AXI_DATA_BITS-1:0] config_data,
  output logic                     config_run
);

  localparam int BEAT_ADDRESS_BITS = AXI_ADDR_BITS - 5;
  localparam int PAGE_BEATS = 4096 / 32;

  logic [BEAT_ADDRESS_BITS-1:0] request_address;
  logic [8:0] request_remaining;
  logic request_pending;
  logic [7:0] beat_index;
  logic [7:0] beat_last;
  logic finishing;

  logic start;
  logic [8:0] count_clamped;
  logic [8:0] page_remaining;
  logic [8:0] burst_beats;
  logic request_taken;

  assign start = load_start && !load_busy;
  assign request_taken = loader_request && loader_request_ready;

  // Clamp the word count to 1 to 256
  always_comb begin
    if (load_count == 9'd0) begin
      count_clamped = 9'd1;
    end else if (load_count > 9'(CONFIG_WORDS)) begin
      count_clamped = 9'(CONFIG_WORDS);
    end else begin
      count_clamped = load_count;
    end
  end

  // Size the next burst, never crossing a 4 KB page
  always_comb begin
    page_remaining = 9'(PAGE_BEATS) - 9'(request_address[6:0]);
    burst_beats = 9'(LOADER_MAX_BURST);
    if (request_remaining < burst_beats) begin
      burst_beats = request_remaining;
    end
    if (page_remaining < burst_beats) begin
      burst_beats = page_remaining;
    end
  end

  // Run state
  always_ff @(posedge clk) begin
    if (reset) begin
      load_busy <= 1'b0;
      config_run <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      load_busy <= 1'b1;
      config_run <= 1'b0;
    end else if (finishing) begin
      load_busy <= 1'b0;
      config_run <= 1'b1;
      finishing <= 1'b0;
    end else if (load_busy && loader_beat_valid && beat_index == beat_last) begin
      finishing <= 1'b1;
    end
  end

  // Copy the settings at the start
  always_ff @(posedge clk) begin
    if (start) begin
      beat_last <= 8'(count_clamped - 9'd1);
    end
  end

  // Burst requests
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      loader_request <= 1'b0;
    end else if (start) begin
      request_pending <= 1'b1;
      loader_request <= 1'b0;
    end else if (request_taken) begin
      loader_request <= 1'b0;
      if (request_remaining == loader_beats) begin
        request_pending <= 1'b0;
      end
    end else if (request_pending && !loader_request) begin
      loader_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= load_address[AXI_ADDR_BITS-1:5];
      request_remaining <= count_clamped;
    end else if (request_taken) begin
      request_address <= request_address + BEAT_ADDRESS_BITS'(loader_beats);
      request_remaining <= request_remaining - loader_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pending && !loader_request) begin
      loader_address <= {request_address, 5'd0};
      loader_beats <= burst_beats;
    end
  end

  // Write beat a to configuration word a of every tile
  always_ff @(posedge clk) begin
    if (reset || start) begin
      beat_index <= 8'd0;
    end else if (loader_beat_valid) begin
      beat_index <= beat_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= load_busy && loader_beat_valid;
    end
  end

  // Gate the wide data register, which would otherwise follow every read beat
  logic data_clock;

  rdc_clock_gate u_data_clock_gate (
    .clk(clk),
    .enable(loader_beat_valid),
    .test_enable(scan_enable),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    config_address <= beat_index;
    config_data <= loader_beat_data;
  end

endmodule

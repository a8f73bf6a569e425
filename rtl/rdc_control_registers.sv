// Control and status registers

module rdc_control_registers
  import rdc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     control_clock,
  input  logic                                     control_reset,
  input  logic                                     control_phase,
  input  logic                                     scan_enable,

  input  logic                                     write_valid,
  input  logic [AXIL_ADDR_BITS-1:0]                write_address,
  input  logic [31:0]                              write_data,
  input  logic [3:0]                               write_strobe,
  output logic [1:0]                               write_response,
  input  logic [AXIL_ADDR_BITS-1:0]                read_address,
  output logic [31:0]                              read_data,
  output logic [1:0]                               read_response,

  output logic                                     load_start,
  output logic [AXI_ADDR_BITS-1:0]                 load_address,
  output logic [8:0]                               load_count,
  input  logic                                     load_busy,
  input  logic                                     config_run,

  output logic [STREAM_CHANNELS-1:0]               channel_start,
  output logic [STREAM_CHANNELS-1:0]               channel_gather,
  output logic [STREAM_CHANNELS*AXI_ADDR_BITS-1:0] channel_base,
  output logic [STREAM_CHANNELS*16-1:0]            channel_count0,
  output logic [STREAM_CHANNELS*16-1:0]            channel_count1,
  output logic [STREAM_CHANNELS*16-1:0]            channel_count2,
  output logic [STREAM_CHANNELS*32-1:0]            channel_stride1,
  output logic [STREAM_CHANNELS*32-1:0]            channel_stride2,
  input  logic [STREAM_CHANNELS-1:0]               channel_busy,

  input  logic                                     quiesce,
  input  logic                                     read_error,
  input  logic                                     write_error,
  input  logic                                     core_reset
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  localparam int CHANNEL_BITS = $clog2(STREAM_CHANNELS);

  // Register index inside a channel block
  localparam logic [2:0] CHANNEL_CTRL = 3'd0;
  localparam logic [2:0] CHANNEL_BASE_LO = 3'd1;
  localparam logic [2:0] CHANNEL_BASE_HI = 3'd2;
  localparam logic [2:0] CHANNEL_COUNT0 = 3'd3;
  localparam logic [2:0] CHANNEL_COUNT1 = 3'd4;
  localparam logic [2:0] CHANNEL_STRIDE1 = 3'd5;
  localparam logic [2:0] CHANNEL_COUNT2 = 3'd6;
  localparam logic [2:0] CHANNEL_STRIDE2 = 3'd7;

  // Treat a unit as busy for three clk_ctrl cycles after its start, until
  // its own busy bit has crossed from clk
  localparam logic [1:0] PENDING_CYCLES = 2'd3;

  // Status transfer from clk, updated only on the clk edges where clk_ctrl
  // falls, so every value is stable across a rising edge of clk_ctrl
  logic load_busy_transfer;
  logic config_run_transfer;
  logic quiesce_transfer;
  logic core_reset_transfer;
  logic [STREAM_CHANNELS-1:0] channel_busy_transfer;
  logic read_error_seen;
  logic write_error_seen;
  logic read_error_transfer;
  logic write_error_transfer;

  always_ff @(posedge clk) begin
    if (control_phase) begin
      load_busy_transfer <= load_busy;
      config_run_transfer <= config_run;
      quiesce_transfer <= quiesce;
      core_reset_transfer <= core_reset;
      channel_busy_transfer <= channel_busy;
      read_error_transfer <= read_error_seen || read_error;
      write_error_transfer <= write_error_seen || write_error;
    end
  end

  always_ff @(posedge clk) begin
    if (control_phase) begin
      read_error_seen <= 1'b0;
      write_error_seen <= 1'b0;
    end else begin
      read_error_seen <= read_error_seen || read_error;
      write_error_seen <= write_error_seen || write_error;
    end
  end

  // Sample status on clk_ctrl
  logic load_busy_sampled;
  logic config_run_sampled;
  logic quiesce_sampled;
  logic core_reset_sampled;
  logic [STREAM_CHANNELS-1:0] channel_busy_sampled;

  always_ff @(posedge control_clock) begin
    load_busy_sampled <= load_busy_transfer;
    config_run_sampled <= config_run_transfer;
    quiesce_sampled <= quiesce_transfer;
    core_reset_sampled <= core_reset_transfer;
    channel_busy_sampled <= channel_busy_transfer;
  end

  // Decode addresses
  logic write_common;
  logic write_channel_area;
  logic [CHANNEL_BITS-1:0] write_channel;
  logic [2:0] write_channel_register;
  logic [1:0] write_count_index;
  logic [1:0] write_stride_index;
  logic read_common;
  logic read_channel_area;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic [2:0] read_channel_register;

  assign write_common = write_address[11:8] == 4'd0 && write_address[7:2] <= REG_LOAD_COUNT[7:2];
  assign write_channel_area = write_address[11:10] == 2'd0 && (write_address[9:8] == 2'd1 || write_address[9:8] == 2'd2);
  assign write_channel = {write_address[9], write_address[7:5]};
  assign write_channel_register = write_address[4:2];
  assign write_count_index = (write_channel_register == CHANNEL_COUNT0) ? 2'd0 : (write_channel_register == CHANNEL_COUNT1) ? 2'd1 : 2'd2;
  assign write_stride_index = (write_channel_register == CHANNEL_STRIDE1) ? 2'd1 : 2'd2;

  assign read_common = read_address[11:8] == 4'd0 && read_address[7:2] <= REG_LOAD_COUNT[7:2];
  assign read_channel_area = read_address[11:10] == 2'd0 && (read_address[9:8] == 2'd1 || read_address[9:8] == 2'd2);
  assign read_channel = {read_address[9], read_address[7:5]};
  assign read_channel_register = read_address[4:2];

  // Locks
  logic [1:0] load_pending;
  logic [1:0] channel_pending [STREAM_CHANNELS];
  logic load_locked;
  logic [STREAM_CHANNELS-1:0] channel_locked;

  assign load_locked = load_busy_sampled || load_pending != 2'd0;

  always_comb begin
    for (int n = 0; n < STREAM_CHANNELS; n++) begin
      channel_locked[n] = channel_busy_sampled[n] || channel_pending[n] != 2'd0;
    end
  end

  // Write response
  always_comb begin
    write_response = RESPONSE_DECERR;
    if (write_common) begin
      case (write_address)
        REG_CTRL: write_response = RESPONSE_OKAY;
        REG_LOAD_ADDR_LO, REG_LOAD_ADDR_HI, REG_LOAD_COUNT: write_response = load_locked ? RESPONSE_SLVERR : RESPONSE_OKAY;
        default: write_response = RESPONSE_SLVERR;
      endcase
    end else if (write_channel_area) begin
      if (write_channel_register == CHANNEL_CTRL) begin
        write_response = RESPONSE_OKAY;
      end else begin
        write_response = channel_locked[write_channel] ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // Write enables
  logic write_accepted;
  logic control_write;
  logic load_settings_write;
  logic [STREAM_CHANNELS-1:0] channel_write;
  logic load_start_write;
  logic error_clear;
  logic [STREAM_CHANNELS-1:0] channel_start_write;

  assign write_accepted = write_valid && write_response == RESPONSE_OKAY;
  assign control_write = write_accepted && write_common && write_address == REG_CTRL;
  assign load_settings_write = write_accepted && write_common && write_address != REG_CTRL;
  assign load_start_write = control_write && write_strobe[0] && write_data[0] && !load_locked;
  assign error_clear = control_write && write_strobe[0] && write_data[1];

  always_comb begin
    for (int n = 0; n < STREAM_CHANNELS; n++) begin
      channel_write[n] = write_accepted && write_channel_area && write_channel == CHANNEL_BITS'(n);
      channel_start_write[n] = channel_write[n] && write_channel_register == CHANNEL_CTRL && write_strobe[0] && write_data[0] && !channel_locked[n];
    end
  end

  // Start requests and locks
  logic load_start_request;
  logic [STREAM_CHANNELS-1:0] channel_start_request;

  always_ff @(posedge control_clock) begin
    if (control_reset) begin
      load_start_request <= 1'b0;
      load_pending <= 2'd0;
    end else begin
      load_start_request <= load_start_write;
      if (load_start_write) begin
        load_pending <= PENDING_CYCLES;
      end else if (load_pending != 2'd0) begin
        load_pending <= load_pending - 2'd1;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    for (int n = 0; n < STREAM_CHANNELS; n++) begin
      if (control_reset) begin
        channel_start_request[n] <= 1'b0;
        channel_pending[n] <= 2'd0;
      end else begin
        channel_start_request[n] <= channel_start_write[n];
        if (channel_start_write[n]) begin
          channel_pending[n] <= PENDING_CYCLES;
        end else if (channel_pending[n] != 2'd0) begin
          channel_pending[n] <= channel_pending[n] - 2'd1;
        end
      end
    end
  end

  // Make each start exactly one clk cycle wide
  always_ff @(posedge clk) begin
    load_start <= load_start_request && control_phase;
    channel_start <= channel_start_request & {STREAM_CHANNELS{control_phase}};
  end

  // Error flags, where a new error wins over a clear in the same cycle
  logic read_error_flag;
  logic write_error_flag;

  always_ff @(posedge control_clock) begin
    if (control_reset) begin
      read_error_flag <= 1'b0;
      write_error_flag <= 1'b0;
    end else begin
      read_error_flag <= read_error_transfer || (read_error_flag && !error_clear);
      write_error_flag <= write_error_transfer || (write_error_flag && !error_clear);
    end
  end

  // Loader settings
  logic load_clock;
  logic [31:5] load_address_low;
  logic [7:0] load_address_high;
  logic [8:0] load_count_value;

  rdc_clock_gate u_load_clock_gate (
    .clk(control_clock),
    .enable(load_settings_write || control_reset),
    .test_enable(scan_enable),
    .gated_clk(load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (control_reset) begin
      load_address_low <= '0;
      load_address_high <= '0;
      load_count_value <= '0;
    end else if (load_settings_write) begin
      case (write_address)
        REG_LOAD_ADDR_LO: begin
          if (write_strobe[0]) begin
            load_address_low[7:5] <= write_data[7:5];
          end
          for (int b = 1; b < 4; b++) begin
            if (write_strobe[b]) begin
              load_address_low[b*8 +: 8] <= write_data[b*8 +: 8];
            end
          end
        end
        REG_LOAD_ADDR_HI: begin
          if (write_strobe[0]) begin
            load_address_high <= write_data[7:0];
          end
        end
        default: begin
          if (write_strobe[0]) begin
            load_count_value[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            load_count_value[8] <= write_data[8];
          end
        end
      endcase
    end
  end

  assign load_address = {load_address_high, load_address_low, 5'd0};
  assign load_count = load_count_value;

  // Stream channel settings
  logic [31:0] channel_base_low [STREAM_CHANNELS];
  logic [7:0] channel_base_high [STREAM_CHANNELS];
  logic [15:0] channel_count [STREAM_CHANNELS][3];
  logic [31:5] channel_stride [STREAM_CHANNELS][3];

  // Channel settings are reset only at power-on
  // A control reset alone must not change the settings of a running channel,
  // which reads them for its whole run.
  logic settings_reset;

  assign settings_reset = control_reset && core_reset;

  for (genvar n = 0; n < STREAM_CHANNELS; n++) begin : g_channel
    logic gated_clock;
    logic [31:0] base_low;
    logic [7:0] base_high;
    logic [15:0] count [3];
    logic [31:5] stride [1:2];

    rdc_clock_gate u_clock_gate (
      .clk(control_clock),
      .enable(channel_write[n] || settings_reset),
      .test_enable(scan_enable),
      .gated_clk(gated_clock)
    );

    // Write the strobed bytes of the addressed register
    always_ff @(posedge gated_clock) begin
      if (settings_reset) begin
        base_low <= '0;
        base_high <= '0;
        count[0] <= '0;
        count[1] <= '0;
        count[2] <= '0;
        stride[1] <= '0;
        stride[2] <= '0;
      end else if (channel_write[n]) begin
        case (write_channel_register)
          CHANNEL_BASE_LO: begin
            for (int b = 0; b < 4; b++) begin
              if (write_strobe[b]) begin
                base_low[b*8 +: 8] <= write_data[b*8 +: 8];
              end
            end
          end
          CHANNEL_BASE_HI: begin
            if (write_strobe[0]) begin
              base_high <= write_data[7:0];
            end
          end
          CHANNEL_COUNT0, CHANNEL_COUNT1, CHANNEL_COUNT2: begin
            for (int b = 0; b < 2; b++) begin
              if (write_strobe[b]) begin
                count[write_count_index][b*8 +: 8] <= write_data[b*8 +: 8];
              end
            end
          end
          CHANNEL_STRIDE1, CHANNEL_STRIDE2: begin
            if (write_strobe[0]) begin
              stride[write_stride_index][7:5] <= write_data[7:5];
            end
            for (int b = 1; b < 4; b++) begin
              if (write_strobe[b]) begin
                stride[write_stride_index][b*8 +: 8] <= write_data[b*8 +: 8];
              end
            end
          end
          default: ;
        endcase
      end
    end

    // Take gather from the write that starts a scalar load channel
    if (n % 4 == CHANNEL_SCALAR_LOAD) begin : g_gather
      logic gather;

      always_ff @(posedge gated_clock) begin
        if (control_reset) begin
          gather <= 1'b0;
        end else if (channel_start_write[n]) begin
          gather <= write_data[1];
        end
      end

      assign channel_gather[n] = gather;
    end else begin : g_no_gather
      assign channel_gather[n] = 1'b0;
    end

    assign channel_base_low[n] = base_low;
    assign channel_base_high[n] = base_high;
    assign channel_count[n][0] = count[0];
    assign channel_count[n][1] = count[1];
    assign channel_count[n][2] = count[2];
    assign channel_stride[n][0] = '0;
    assign channel_stride[n][1] = stride[1];
    assign channel_stride[n][2] = stride[2];

    assign channel_base[n*AXI_ADDR_BITS +: AXI_ADDR_BITS] = {base_high, base_low};
    assign channel_count0[n*16 +: 16] = count[0];
    assign channel_count1[n*16 +: 16] = count[1];
    assign channel_count2[n*16 +: 16] = count[2];
    assign channel_stride1[n*32 +: 32] = {stride[1], 5'd0};
    assign channel_stride2[n*32 +: 32] = {stride[2], 5'd0};
  end

  // Read data
  always_comb begin
    read_data = 32'd0;
    read_response = RESPONSE_DECERR;
    if (read_common) begin
      read_response = RESPONSE_OKAY;
      case (read_address)
        REG_STATUS: read_data = {27'd0, core_reset_sampled, quiesce_sampled, read_error_flag || write_error_flag, config_run_sampled, load_locked};
        REG_STREAM_BUSY: read_data = {16'd0, channel_locked};
        REG_ERROR: read_data = {30'd0, write_error_flag, read_error_flag};
        REG_LOAD_ADDR_LO: read_data = {load_address_low, 5'd0};
        REG_LOAD_ADDR_HI: read_data = {24'd0, load_address_high};
        REG_LOAD_COUNT: read_data = {23'd0, load_count_value};
        default: read_data = 32'd0;
      endcase
    end else if (read_channel_area) begin
      read_response = RESPONSE_OKAY;
      case (read_channel_register)
        CHANNEL_BASE_LO: read_data = channel_base_low[read_channel];
        CHANNEL_BASE_HI: read_data = {24'd0, channel_base_high[read_channel]};
        CHANNEL_COUNT0: read_data = {16'd0, channel_count[read_channel][0]};
        CHANNEL_COUNT1: read_data = {16'd0, channel_count[read_channel][1]};
        CHANNEL_STRIDE1: read_data = {channel_stride[read_channel][1], 5'd0};
        CHANNEL_COUNT2: read_data = {16'd0, channel_count[read_channel][2]};
        CHANNEL_STRIDE2: read_data = {channel_stride[read_channel][2], 5'd0};
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule

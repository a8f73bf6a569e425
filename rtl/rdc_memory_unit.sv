// Tile memory unit

module rdc_memory_unit
  import rdc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                run,

  // Configuration words
  input  logic [31:0]         local_config,
  input  logic [31:0]         memory_config,
  input  logic [31:0]         write_base,
  input  logic [31:0]         write_counter0,
  input  logic [31:0]         write_counter1,
  input  logic [31:0]         write_counter2,
  input  logic [31:0]         read_base,
  input  logic [31:0]         read_counter0,
  input  logic [31:0]         read_counter1,
  input  logic [31:0]         read_counter2,

  // Write port
  input  logic                write_valid,
  input  logic [VEC_BITS-1:0] write_data,
  output logic                write_credit,

  // Read-return queue
  output logic                read_valid,
  output logic [VEC_BITS-1:0] read_data,
  input  logic                read_pop,

  // Buffer-ready tokens
  output logic                token_valid,
  output logic [7:0]          token_data,
  input  logic                token_pop,

  // Tokens awaited by the read generator
  input  logic                token_in_valid,
  input  logic [7:0]          token_in_data,
  output logic                token_in_credit
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int QUEUE_COUNT_BITS = $clog2(READ_QUEUE_DEPTH + 1);
  localparam int WRITE_FIFO_DEPTH = 4;
  localparam int TOKEN_QUEUE_DEPTH = 2;
  localparam int TOKEN_FIFO_DEPTH = 4;
  localparam int TOKEN_COUNT_BITS = $clog2(TOKEN_FIFO_DEPTH + 1);

  // Configuration fields
  logic [1:0]                      banking;
  logic                            write_enable;
  logic                            read_enable;
  logic [7:0]                      lane_stride;
  logic                            tokens_to_switch;
  logic                            read_waits_token;
  logic [9:0]                      address_mask;
  logic [LANES-1:0][9:0]           lane_offset;
  logic                            run_delayed;
  logic                            active;

  // Write side
  logic                            write_fifo_empty;
  logic                            write_fifo_full;
  logic [VEC_BITS-1:0]             write_head;
  logic                            write_issue;
  logic                            write_last;
  logic                            write_pass_done;
  logic [9:0]                      write_address;
  logic [BANKS-1:0]                write_bank_enable;
  logic [BANKS-1:0][7:0]           write_bank_row;
  logic [BANKS-1:0][LANE_BITS-1:0] write_bank_lane;

  // Read side
  logic                            read_issue;
  logic                            read_first;
  logic                            read_last;
  logic                            read_pass_done;
  logic [9:0]                      read_address;
  logic [BANKS-1:0]                read_bank_enable;
  logic [BANKS-1:0][7:0]           read_bank_row;
  logic [LANES-1:0][1:0]           read_lane_bank;
  logic                            sram_stage_valid;
  logic                            data_stage_valid;
  logic                            crossbar_valid;
  logic [LANES-1:0][1:0]           sram_stage_lane_bank;
  logic [LANES-1:0][1:0]           data_stage_lane_bank;
  logic [VEC_BITS-1:0]             crossbar_data;
  logic                            crossbar_clk;
  logic [QUEUE_COUNT_BITS-1:0]     queue_count;
  logic [QUEUE_COUNT_BITS-1:0]     reads_in_flight;
  logic                            queue_space;

  // Buffers
  logic                            write_buffer;
  logic                            read_buffer;
  logic                            write_allowed;
  logic                            read_allowed;
  logic [BUFFERS-1:0]              readable;

  // Tokens
  logic                            token_queue_empty;
  logic                            token_queue_full;
  logic                            token_queue_head;
  logic                            token_hold;
  logic [TOKEN_COUNT_BITS-1:0]     held_tokens;
  logic                            token_available;
  logic                            token_take;

  // Banks
  logic [BANKS-1:0]                bank_write_request;
  logic [BANKS-1:0]                bank_read_request;
  logic [BANKS-1:0]                buffer0_chip_enable;
  logic [BANKS-1:0]                buffer0_write_enable;
  logic [BANKS-1:0][7:0]           buffer0_address;
  logic [BANKS-1:0][31:0]          buffer0_read_data;
  logic [BANKS-1:0]                buffer1_chip_enable;
  logic [BANKS-1:0]                buffer1_write_enable;
  logic [BANKS-1:0][7:0]           buffer1_address;
  logic [BANKS-1:0][31:0]          buffer1_read_data;
  logic [BANKS-1:0][31:0]          bank_write_data;
  logic [BANKS-1:0][31:0]          bank_read_data;

  // Decode configuration
  assign banking = (memory_config[1:0] == BANKING_DUPLICATED) ? BANKING_DUPLICATED
                 : (memory_config[1:0] == BANKING_STRIDED) ? BANKING_STRIDED
                 : BANKING_LINEAR;
  assign write_enable = memory_config[2];
  assign read_enable = memory_config[3];
  assign lane_stride = memory_config[15:8];
  assign tokens_to_switch = local_config[3];
  assign read_waits_token = local_config[4];
  assign address_mask = (banking == BANKING_DUPLICATED) ? 10'h1FF : 10'h3FF;

  // Register the lane offsets
  // They feed the adders in front of the SRAM address pins, so the offsets come from registers
  // placed near the banks rather than from the configuration words.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
    always_ff @(posedge clk) begin
      if (banking == BANKING_STRIDED) begin
        lane_offset[lane] <= 10'(lane * lane_stride);
      end else begin
        lane_offset[lane] <= 10'(lane);
      end
    end
  end

  // Start issuing in the second cycle of run
  // The generators and the lane offsets load the configuration one cycle before it is used, so
  // nothing issues until the configuration has been in its registers for a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  assign active = run && run_delayed;

  // Local vector write FIFO
  rdc_fifo #(
    .WIDTH(VEC_BITS),
    .DEPTH(WRITE_FIFO_DEPTH)
  ) u_write_fifo (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .push(write_valid),
    .push_data(write_data),
    .pop(write_issue),
    .empty(write_fifo_empty),
    .full(write_fifo_full),
    .head(write_head),
    .count()
  );

  // Return a credit for every entry written to the SRAMs
  always_ff @(posedge clk) begin
    if (reset) begin
      write_credit <= 1'b0;
    end else begin
      write_credit <= write_issue;
    end
  end

  // Issue a write
  // The write that completes a pass waits while two buffer-ready tokens are still queued, so no
  // token is lost when the switch does not take them.
  assign token_hold = tokens_to_switch && token_queue_full && write_last;
  assign write_issue = active && write_enable && write_allowed && !write_fifo_empty && !token_hold;
  assign write_pass_done = write_issue && write_last;

  rdc_address_generator u_write_generator (
    .clk(clk),
    .reset(reset),
    .base(write_base[9:0]),
    .count0(write_counter0[10:0]),
    .count1(write_counter1[10:0]),
    .count2(write_counter2[10:0]),
    .stride0(write_counter0[25:16]),
    .stride1(write_counter1[25:16]),
    .stride2(write_counter2[25:16]),
    .advance(write_issue),
    .address(write_address),
    .first(),
    .last(write_last)
  );

  rdc_bank_map #(
    .WRITE(1'b1)
  ) u_write_map (
    .banking(banking),
    .address(write_address),
    .lane_offset(lane_offset),
    .address_mask(address_mask),
    .bank_enable(write_bank_enable),
    .bank_row(write_bank_row),
    .bank_lane(write_bank_lane),
    .lane_bank()
  );

  // Count free queue entries
  assign reads_in_flight = QUEUE_COUNT_BITS'(sram_stage_valid)
                         + QUEUE_COUNT_BITS'(data_stage_valid)
                         + QUEUE_COUNT_BITS'(crossbar_valid);
  assign queue_space = (queue_count + reads_in_flight) < QUEUE_COUNT_BITS'(READ_QUEUE_DEPTH);

  // Issue a read
  assign read_issue = active && read_enable && read_allowed && queue_space
                   && (!(read_waits_token && read_first) || token_available);
  assign read_pass_done = read_issue && read_last;

  rdc_address_generator u_read_generator (
    .clk(clk),
    .reset(reset),
    .base(read_base[9:0]),
    .count0(read_counter0[10:0]),
    .count1(read_counter1[10:0]),
    .count2(read_counter2[10:0]),
    .stride0(read_counter0[25:16]),
    .stride1(read_counter1[25:16]),
    .stride2(read_counter2[25:16]),
    .advance(read_issue),
    .address(read_address),
    .first(read_first),
    .last(read_last)
  );

  rdc_bank_map #(
    .WRITE(1'b0)
  ) u_read_map (
    .banking(banking),
    .address(read_address),
    .lane_offset(lane_offset),
    .address_mask(address_mask),
    .bank_enable(read_bank_enable),
    .bank_row(read_bank_row),
    .bank_lane(),
    .lane_bank(read_lane_bank)
  );

  // Buffer swap
  rdc_buffer_control u_buffer_control (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_pass_done(write_pass_done),
    .read_pass_done(read_pass_done),
    .write_buffer(write_buffer),
    .read_buffer(read_buffer),
    .write_allowed(write_allowed),
    .read_allowed(read_allowed),
    .readable(readable)
  );

  // Bank requests
  assign bank_write_request = write_issue ? write_bank_enable : '0;
  assign bank_read_request = read_issue ? read_bank_enable : '0;

  // Bank ports
  // Keep each bank's multiplexers and read register in an instance of their own, so the floorplan
  // can place them in the channel between the bank's two SRAMs.
  rdc_bank_port u_bank0_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_request(bank_write_request[0]),
    .write_buffer(write_buffer),
    .write_row(write_bank_row[0]),
    .write_lane(write_bank_lane[0]),
    .write_vector(write_head),
    .read_request(bank_read_request[0]),
    .read_buffer(read_buffer),
    .read_row(read_bank_row[0]),
    .readable(readable),
    .buffer0_chip_enable(buffer0_chip_enable[0]),
    .buffer0_write_enable(buffer0_write_enable[0]),
    .buffer0_address(buffer0_address[0]),
    .buffer0_read_data(buffer0_read_data[0]),
    .buffer1_chip_enable(buffer1_chip_enable[0]),
    .buffer1_write_enable(buffer1_write_enable[0]),
    .buffer1_address(buffer1_address[0]),
    .buffer1_read_data(buffer1_read_data[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  rdc_bank_port u_bank1_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_request(bank_write_request[1]),
    .write_buffer(write_buffer),
    .write_row(write_bank_row[1]),
    .write_lane(write_bank_lane[1]),
    .write_vector(write_head),
    .read_request(bank_read_request[1]),
    .read_buffer(read_buffer),
    .read_row(read_bank_row[1]),
    .readable(readable),
    .buffer0_chip_enable(buffer0_chip_enable[1]),
    .buffer0_write_enable(buffer0_write_enable[1]),
    .buffer0_address(buffer0_address[1]),
    .buffer0_read_data(buffer0_read_data[1]),
    .buffer1_chip_enable(buffer1_chip_enable[1]),
    .buffer1_write_enable(buffer1_write_enable[1]),
    .buffer1_address(buffer1_address[1]),
    .buffer1_read_data(buffer1_read_data[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  rdc_bank_port u_bank2_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_request(bank_write_request[2]),
    .write_buffer(write_buffer),
    .write_row(write_bank_row[2]),
    .write_lane(write_bank_lane[2]),
    .write_vector(write_head),
    .read_request(bank_read_request[2]),
    .read_buffer(read_buffer),
    .read_row(read_bank_row[2]),
    .readable(readable),
    .buffer0_chip_enable(buffer0_chip_enable[2]),
    .buffer0_write_enable(buffer0_write_enable[2]),
    .buffer0_address(buffer0_address[2]),
    .buffer0_read_data(buffer0_read_data[2]),
    .buffer1_chip_enable(buffer1_chip_enable[2]),
    .buffer1_write_enable(buffer1_write_enable[2]),
    .buffer1_address(buffer1_address[2]),
    .buffer1_read_data(buffer1_read_data[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  rdc_bank_port u_bank3_port (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_request(bank_write_request[3]),
    .write_buffer(write_buffer),
    .write_row(write_bank_row[3]),
    .write_lane(write_bank_lane[3]),
    .write_vector(write_head),
    .read_request(bank_read_request[3]),
    .read_buffer(read_buffer),
    .read_row(read_bank_row[3]),
    .readable(readable),
    .buffer0_chip_enable(buffer0_chip_enable[3]),
    .buffer0_write_enable(buffer0_write_enable[3]),
    .buffer0_address(buffer0_address[3]),
    .buffer0_read_data(buffer0_read_data[3]),
    .buffer1_chip_enable(buffer1_chip_enable[3]),
    .buffer1_write_enable(buffer1_write_enable[3]),
    .buffer1_address(buffer1_address[3]),
    .buffer1_read_data(buffer1_read_data[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  // SRAMs, named by bank and buffer for the floorplan
  sram_256x32 u_bank0_buffer0 (
    .clk(clk),
    .chip_enable(buffer0_chip_enable[0]),
    .write_enable(buffer0_write_enable[0]),
    .address(buffer0_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(buffer0_read_data[0])
  );

  sram_256x32 u_bank0_buffer1 (
    .clk(clk),
    .chip_enable(buffer1_chip_enable[0]),
    .write_enable(buffer1_write_enable[0]),
    .address(buffer1_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(buffer1_read_data[0])
  );

  sram_256x32 u_bank1_buffer0 (
    .clk(clk),
    .chip_enable(buffer0_chip_enable[1]),
    .write_enable(buffer0_write_enable[1]),
    .address(buffer0_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(buffer0_read_data[1])
  );

  sram_256x32 u_bank1_buffer1 (
    .clk(clk),
    .chip_enable(buffer1_chip_enable[1]),
    .write_enable(buffer1_write_enable[1]),
    .address(buffer1_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(buffer1_read_data[1])
  );

  sram_256x32 u_bank2_buffer0 (
    .clk(clk),
    .chip_enable(buffer0_chip_enable[2]),
    .write_enable(buffer0_write_enable[2]),
    .address(buffer0_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(buffer0_read_data[2])
  );

  sram_256x32 u_bank2_buffer1 (
    .clk(clk),
    .chip_enable(buffer1_chip_enable[2]),
    .write_enable(buffer1_write_enable[2]),
    .address(buffer1_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(buffer1_read_data[2])
  );

  sram_256x32 u_bank3_buffer0 (
    .clk(clk),
    .chip_enable(buffer0_chip_enable[3]),
    .write_enable(buffer0_write_enable[3]),
    .address(buffer0_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(buffer0_read_data[3])
  );

  sram_256x32 u_bank3_buffer1 (
    .clk(clk),
    .chip_enable(buffer1_chip_enable[3]),
    .write_enable(buffer1_write_enable[3]),
    .address(buffer1_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(buffer1_read_data[3])
  );

  // Read pipeline valids
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
      crossbar_valid <= 1'b0;
    end else begin
      sram_stage_valid <= read_issue;
      data_stage_valid <= sram_stage_valid;
      crossbar_valid <= data_stage_valid;
    end
  end

  // Carry each lane's bank to the crossbar
  always_ff @(posedge clk) begin
    sram_stage_lane_bank <= read_lane_bank;
    data_stage_lane_bank <= sram_stage_lane_bank;
  end

  // Bank crossbar and its output register
  rdc_clock_gate u_crossbar_gate (
    .clk(clk),
    .enable(data_stage_valid),
    .test_enable(scan_en),
    .gated_clk(crossbar_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossbar
    always_ff @(posedge crossbar_clk) begin
      crossbar_data[32 * lane +: 32] <= bank_read_data[data_stage_lane_bank[lane]];
    end
  end

  // Read-return queue
  rdc_read_queue u_read_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(crossbar_valid),
    .push_data(crossbar_data),
    .pop(read_pop),
    .head_valid(read_valid),
    .head_data(read_data),
    .count(queue_count)
  );

  // Buffer-ready tokens toward the switch
  rdc_fifo #(
    .WIDTH(1),
    .DEPTH(TOKEN_QUEUE_DEPTH)
  ) u_token_queue (
    .clk(clk),
    .reset(reset),
    .flush(1'b0),
    .push(write_pass_done && tokens_to_switch),
    .push_data(write_buffer),
    .pop(token_pop),
    .empty(token_queue_empty),
    .full(token_queue_full),
    .head(token_queue_head),
    .count()
  );

  assign token_valid = !token_queue_empty;
  assign token_data = {7'd0, token_queue_head};

  // Tokens from the switch
  // Only their number matters, so the 4-entry FIFO is kept as a count. An arriving token is
  // bypassed when none is held.
  assign token_available = (held_tokens != '0) || token_in_valid;
  assign token_take = active && token_available && (!read_waits_token || (read_issue && read_first));

  always_ff @(posedge clk) begin
    if (reset) begin
      held_tokens <= '0;
      token_in_credit <= 1'b0;
    end else begin
      held_tokens <= held_tokens + TOKEN_COUNT_BITS'(token_in_valid) - TOKEN_COUNT_BITS'(token_take);
      token_in_credit <= token_take;
    end
  end

  // Check flow control
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(write_valid && write_fifo_full));
      assert (!(token_in_valid && !token_take && (held_tokens == TOKEN_COUNT_BITS'(TOKEN_FIFO_DEPTH))));
      assert (!(token_pop && token_queue_empty));
      assert (!(write_issue && read_issue && (write_buffer == read_buffer)));
    end
  end
`endif

endmodule

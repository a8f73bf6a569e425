// Dense load channel

module rdc_load_channel
  import rdc_pkg::*;
#(
  parameter int FLIT_BITS = 32
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     start,
  input  logic [AXI_ADDR_BITS-1:0] base,
  input  logic [15:0]              count0,
  input  logic [15:0]              count1,
  input  logic [15:0]              count2,
  input  logic [31:0]              stride1,
  input  logic [31:0]              stride2,
  output logic                     busy,

  output logic                     read_request,
  output logic [AXI_ADDR_BITS-1:0] read_address,
  output logic [7:0]               read_length,
  input  logic                     read_granted,
  input  logic                     beat_valid,
  input  logic [AXI_DATA_BITS-1:0] beat_data,

  input  logic                     can_send,
  output logic                     send,
  output logic [FLIT_BITS-1:0]     send_data
);

  localparam int FLITS = AXI_DATA_BITS / FLIT_BITS;
  localparam int FLIT_INDEX_BITS = (FLITS > 1) ? $clog2(FLITS) : 1;

  logic [AXI_DATA_BITS-1:0] buffer [CHANNEL_BUFFER_BEATS];
  logic [1:0] occupied;
  logic [1:0] filled;
  logic write_slot;
  logic read_slot;
  logic [FLIT_INDEX_BITS-1:0] flit_index;

  logic counter_running;
  logic [AXI_ADDR_BITS-6:0] counter_beat;
  logic pair_available;
  logic take_pair;
  logic beat_sent;

  // Reserve buffer room for the whole burst before the read is issued
  assign take_pair = (occupied == 2'd0) && pair_available;
  assign read_request = busy && counter_running && (occupied != 2'(CHANNEL_BUFFER_BEATS));
  assign read_address = {counter_beat, 5'd0};
  assign read_length = take_pair ? 8'd1 : 8'd0;

  rdc_beat_counter u_counter (
    .clk(clk),
    .reset(reset),
    .start(start && !busy),
    .base(base),
    .count0(count0),
    .count1(count1),
    .count2(count2),
    .stride1(stride1),
    .stride2(stride2),
    .advance(read_granted),
    .advance_two(take_pair),
    .running(counter_running),
    .beat(counter_beat),
    .pair_available(pair_available)
  );

  // Store returning beats
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer[write_slot] <= beat_data;
    end
  end

  // Send flits lowest bits first
  assign send = (filled != 2'd0) && can_send;
  assign send_data = buffer[read_slot][flit_index*FLIT_BITS +: FLIT_BITS];
  assign beat_sent = send && (flit_index == FLIT_INDEX_BITS'(FLITS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      flit_index <= '0;
      filled <= 2'd0;
      occupied <= 2'd0;
    end else begin
      if (beat_valid) begin
        write_slot <= !write_slot;
      end
      if (send) begin
        flit_index <= beat_sent ? '0 : flit_index + 1'b1;
      end
      if (beat_sent) begin
        read_slot <= !read_slot;
      end
      filled <= filled + 2'(beat_valid) - 2'(beat_sent);
      occupied <= occupied + (read_granted ? (take_pair ? 2'd2 : 2'd1) : 2'd0) - 2'(beat_sent);
    end
  end

  // Busy until the last flit has left
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && !counter_running && occupied == 2'd0) begin
      busy <= 1'b0;
    end
  end

endmodule

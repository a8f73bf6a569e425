// Dense load channel

module rdc_load_channel
  import rdc_pkg::*;
#(
  parameter int FLIT_BITS = 32,
  parameter int BUFFER_BEATS = CHANNEL_BUFFER_BEATS
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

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
  localparam int SLOT_BITS = (BUFFER_BEATS > 1) ? $clog2(BUFFER_BEATS) : 1;
  localparam int FLIT_INDEX_BITS = (FLITS > 1) ? $clog2(FLITS) : 1;
  localparam int COUNT_BITS = $clog2(BUFFER_BEATS + 1);

  logic [BUFFER_BEATS*AXI_DATA_BITS-1:0] buffer;
  logic [COUNT_BITS-1:0] occupied;
  logic [COUNT_BITS-1:0] filled;
  logic [COUNT_BITS-1:0] free_beats;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [FLIT_INDEX_BITS-1:0] read_flit;

  logic counter_running;
  logic [AXI_ADDR_BITS-6:0] counter_beat;
  logic counter_in_run;
  logic advance_owed;
  logic take_pair;
  logic beat_sent;
  logic [COUNT_BITS-1:0] granted_beats;
  logic [BUFFER_BEATS*FLITS-1:0] flit_select;

  // Reserve buffer room for the whole burst before the read is issued
  // A single beat goes out as soon as one slot is free, so the buffer refills while it drains.
  assign free_beats = COUNT_BITS'(BUFFER_BEATS) - occupied;
  assign take_pair = (free_beats >= COUNT_BITS'(2)) && counter_in_run && (counter_beat[6:0] != 7'h7F);
  assign read_request = busy && counter_running && !advance_owed && (free_beats != '0);
  assign read_address = {counter_beat, 5'd0};
  assign read_length = take_pair ? 8'd1 : 8'd0;
  assign granted_beats = read_granted ? (take_pair ? COUNT_BITS'(2) : COUNT_BITS'(1)) : '0;

  // Step the counter once per cycle, twice for a pair
  always_ff @(posedge clk) begin
    if (reset) begin
      advance_owed <= 1'b0;
    end else begin
      advance_owed <= read_granted && take_pair;
    end
  end

  rdc_beat_counter u_counter (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start && !busy),
    .base(base),
    .count0(count0),
    .count1(count1),
    .count2(count2),
    .stride1(stride1),
    .stride2(stride2),
    .advance(read_granted || advance_owed),
    .running(counter_running),
    .beat(counter_beat),
    .in_run(counter_in_run),
    .last(),
    .contiguous(),
    .contiguous_known()
  );

  // Store returning beats, one gated slot each
  for (genvar s = 0; s < BUFFER_BEATS; s++) begin : g_slot
    logic slot_clk;
    logic [AXI_DATA_BITS-1:0] slot_data;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && (write_slot == SLOT_BITS'(s))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= beat_data;
    end

    assign buffer[s*AXI_DATA_BITS +: AXI_DATA_BITS] = slot_data;
  end

  // Send flits of the head beat, lowest bits first
  always_comb begin
    for (int s = 0; s < BUFFER_BEATS; s++) begin
      for (int f = 0; f < FLITS; f++) begin
        flit_select[s*FLITS + f] = (read_slot == SLOT_BITS'(s)) && (read_flit == FLIT_INDEX_BITS'(f));
      end
    end
  end

  always_comb begin
    send_data = '0;
    for (int s = 0; s < BUFFER_BEATS; s++) begin
      for (int f = 0; f < FLITS; f++) begin
        send_data = send_data | ({FLIT_BITS{flit_select[s*FLITS + f]}} & buffer[s*AXI_DATA_BITS + f*FLIT_BITS +: FLIT_BITS]);
      end
    end
  end

  assign send = (filled != '0) && can_send;
  assign beat_sent = send && (read_flit == FLIT_INDEX_BITS'(FLITS - 1));

  // Slot pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
      read_slot <= '0;
      read_flit <= '0;
      filled <= '0;
      occupied <= '0;
    end else begin
      if (beat_valid) begin
        write_slot <= (write_slot == SLOT_BITS'(BUFFER_BEATS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (beat_sent) begin
        read_slot <= (read_slot == SLOT_BITS'(BUFFER_BEATS - 1)) ? '0 : read_slot + 1'b1;
        read_flit <= '0;
      end else if (send) begin
        read_flit <= read_flit + 1'b1;
      end
      filled <= filled + COUNT_BITS'(beat_valid) - COUNT_BITS'(beat_sent);
      occupied <= occupied + granted_beats - COUNT_BITS'(beat_sent);
    end
  end

  // Busy until the last flit has left
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && !counter_running && occupied == '0) begin
      busy <= 1'b0;
    end
  end

  // Check that no beat arrives without a reserved slot
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!beat_valid || filled != COUNT_BITS'(BUFFER_BEATS));
      assert (occupied <= COUNT_BITS'(BUFFER_BEATS));
    end
  end
`endif

endmodule

// Dense load channel

module rdc_load_channel
  import rdc_pkg::*;
#(
  parameter int FLIT_BITS = 32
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
  localparam int WORDS = CHANNEL_BUFFER_BEATS * FLITS;
  localparam int WORD_INDEX_BITS = $clog2(WORDS);

  logic [CHANNEL_BUFFER_BEATS*AXI_DATA_BITS-1:0] buffer;
  logic [1:0] occupied;
  logic [1:0] filled;
  logic write_slot;
  logic [WORD_INDEX_BITS-1:0] read_word;

  logic counter_running;
  logic [AXI_ADDR_BITS-6:0] counter_beat;
  logic counter_in_run;
  logic advance_owed;
  logic take_pair;
  logic beat_sent;
  logic [WORDS-1:0] word_select;

  // Reserve buffer room for the whole burst before the read is issued
  assign take_pair = (occupied == 2'd0) && counter_in_run && (counter_beat[6:0] != 7'h7F);
  assign read_request = busy && counter_running && !advance_owed
                     && (occupied != 2'(CHANNEL_BUFFER_BEATS));
  assign read_address = {counter_beat, 5'd0};
  assign read_length = take_pair ? 8'd1 : 8'd0;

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
  for (genvar s = 0; s < CHANNEL_BUFFER_BEATS; s++) begin : g_slot
    logic slot_clk;
    logic [AXI_DATA_BITS-1:0] slot_data;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && (write_slot == 1'(s))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= beat_data;
    end

    assign buffer[s*AXI_DATA_BITS +: AXI_DATA_BITS] = slot_data;
  end

  // Send flits lowest bits first
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_select[w] = read_word == WORD_INDEX_BITS'(w);
    end
  end

  always_comb begin
    send_data = '0;
    for (int w = 0; w < WORDS; w++) begin
      send_data = send_data | ({FLIT_BITS{word_select[w]}} & buffer[w*FLIT_BITS +: FLIT_BITS]);
    end
  end

  assign send = (filled != 2'd0) && can_send;
  assign beat_sent = send && (read_word[WORD_INDEX_BITS-2:0] == '1);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_word <= '0;
      filled <= 2'd0;
      occupied <= 2'd0;
    end else begin
      if (beat_valid) begin
        write_slot <= !write_slot;
      end
      if (send) begin
        read_word <= read_word + 1'b1;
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

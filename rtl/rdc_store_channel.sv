// Dense store channel

module rdc_store_channel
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

  input  logic                     flit_valid,
  input  logic [FLIT_BITS-1:0]     flit_data,
  output logic                     flit_pop,

  output logic                     write_request,
  output logic [AXI_ADDR_BITS-1:0] write_address,
  output logic [7:0]               write_length,
  input  logic                     write_granted,
  input  logic                     beat_taken,
  output logic [AXI_DATA_BITS-1:0] head_data,
  output logic [AXI_DATA_BITS/8-1:0] head_strobe,
  input  logic                     response
);

  localparam int FLITS = AXI_DATA_BITS / FLIT_BITS;
  localparam int FLIT_INDEX_BITS = (FLITS > 1) ? $clog2(FLITS) : 1;
  localparam int BEAT_BITS = AXI_ADDR_BITS - 5;
  localparam int STROBE_BYTES = FLITS * FLIT_BITS / 8;

  logic [AXI_DATA_BITS-1:0] buffer [CHANNEL_BUFFER_BEATS];
  logic [BEAT_BITS-1:0] slot_beat [CHANNEL_BUFFER_BEATS];
  logic [1:0] complete;
  logic [1:0] committed;
  logic fill_slot;
  logic commit_slot;
  logic read_slot;
  logic [FLIT_INDEX_BITS-1:0] flit_index;
  logic [3:0] responses_owed;

  logic counter_running;
  logic [BEAT_BITS-1:0] counter_beat;
  logic beat_packed;
  logic [1:0] uncommitted;
  logic [BEAT_BITS-1:0] commit_beat;
  logic pair_ready;
  logic single_ready;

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
    .advance(beat_packed),
    .advance_two(1'b0),
    .running(counter_running),
    .beat(counter_beat),
    .pair_available()
  );

  // Pack flits into beats lowest bits first
  assign flit_pop = busy && counter_running && flit_valid && (complete != 2'(CHANNEL_BUFFER_BEATS));
  assign beat_packed = flit_pop && (flit_index == FLIT_INDEX_BITS'(FLITS - 1));

  always_ff @(posedge clk) begin
    if (flit_pop) begin
      buffer[fill_slot][flit_index*FLIT_BITS +: FLIT_BITS] <= flit_data;
    end
    if (beat_packed) begin
      slot_beat[fill_slot] <= counter_beat;
    end
  end

  // Issue the write address only when every beat of the burst is held
  assign uncommitted = complete - committed;
  assign commit_beat = slot_beat[commit_slot];
  assign pair_ready = (uncommitted == 2'd2)
                   && (slot_beat[!commit_slot] == commit_beat + 1'b1)
                   && (commit_beat[6:0] != 7'h7F);
  assign single_ready = (uncommitted == 2'd2)
                     || ((uncommitted == 2'd1) && !(counter_running
                                                   && counter_beat == commit_beat + 1'b1
                                                   && commit_beat[6:0] != 7'h7F));
  assign write_request = single_ready && (responses_owed != 4'hF);
  assign write_address = {commit_beat, 5'd0};
  assign write_length = pair_ready ? 8'd1 : 8'd0;

  assign head_data = buffer[read_slot];
  assign head_strobe = (AXI_DATA_BITS/8)'({STROBE_BYTES{1'b1}});

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 1'b0;
      commit_slot <= 1'b0;
      read_slot <= 1'b0;
      flit_index <= '0;
      complete <= 2'd0;
      committed <= 2'd0;
      responses_owed <= 4'd0;
    end else begin
      if (flit_pop) begin
        flit_index <= beat_packed ? '0 : flit_index + 1'b1;
      end
      if (beat_packed) begin
        fill_slot <= !fill_slot;
      end
      if (write_granted && !pair_ready) begin
        commit_slot <= !commit_slot;
      end
      if (beat_taken) begin
        read_slot <= !read_slot;
      end
      complete <= complete + 2'(beat_packed) - 2'(beat_taken);
      committed <= committed + (write_granted ? (pair_ready ? 2'd2 : 2'd1) : 2'd0) - 2'(beat_taken);
      responses_owed <= responses_owed + 4'(write_granted) - 4'(response);
    end
  end

  // Busy until the last write response
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && !counter_running && complete == 2'd0 && responses_owed == 4'd0) begin
      busy <= 1'b0;
    end
  end

endmodule

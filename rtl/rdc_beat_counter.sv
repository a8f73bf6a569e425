// Nested beat counter

module rdc_beat_counter
  import rdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     start,
  input  logic [AXI_ADDR_BITS-1:0] base,
  input  logic [15:0]              count0,
  input  logic [15:0]              count1,
  input  logic [15:0]              count2,
  input  logic [31:0]              stride1,
  input  logic [31:0]              stride2,
  input  logic                     advance,
  input  logic                     advance_two,
  output logic                     running,
  output logic [AXI_ADDR_BITS-6:0] beat,
  output logic                     pair_available
);

  localparam int BEAT_BITS = AXI_ADDR_BITS - 5;

  logic [BEAT_BITS-1:0] run_start;
  logic [BEAT_BITS-1:0] step_start;
  logic [BEAT_BITS-1:0] run_stride;
  logic [BEAT_BITS-1:0] step_stride;
  logic [15:0] run_length;
  logic [15:0] step_length;
  logic [15:0] left0;
  logic [15:0] left1;
  logic [15:0] left2;

  logic [BEAT_BITS-1:0] next_run;
  logic [BEAT_BITS-1:0] next_step;
  logic [15:0] step_beats;
  logic in_run;

  // Count of 0 acts as 1
  function automatic logic [15:0] minus_one(input logic [15:0] count);
    return (count == 16'd0) ? 16'd0 : count - 16'd1;
  endfunction

  assign next_run = run_start + run_stride;
  assign next_step = step_start + step_stride;
  assign step_beats = advance_two ? 16'd2 : 16'd1;
  assign in_run = advance_two ? (left0 > 16'd1) : (left0 != 16'd0);

  // A pair stays inside one run and one 4 KB page
  assign pair_available = (left0 != 16'd0) && (beat[6:0] != 7'h7F);

  // Copy the settings at the start
  always_ff @(posedge clk) begin
    if (start) begin
      run_stride <= BEAT_BITS'($signed(stride1[31:5]));
      step_stride <= BEAT_BITS'($signed(stride2[31:5]));
      run_length <= minus_one(count0);
      step_length <= minus_one(count1);
    end
  end

  // Step through runs and outer steps
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (advance && !in_run && left1 == 16'd0 && left2 == 16'd0) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= base[AXI_ADDR_BITS-1:5];
      run_start <= base[AXI_ADDR_BITS-1:5];
      step_start <= base[AXI_ADDR_BITS-1:5];
      left0 <= minus_one(count0);
      left1 <= minus_one(count1);
      left2 <= minus_one(count2);
    end else if (advance) begin
      if (in_run) begin
        beat <= beat + BEAT_BITS'(step_beats);
        left0 <= left0 - step_beats;
      end else if (left1 != 16'd0) begin
        beat <= next_run;
        run_start <= next_run;
        left0 <= run_length;
        left1 <= left1 - 16'd1;
      end else if (left2 != 16'd0) begin
        beat <= next_step;
        run_start <= next_step;
        step_start <= next_step;
        left0 <= run_length;
        left1 <= step_length;
        left2 <= left2 - 16'd1;
      end
    end
  end

endmodule

// Memory address generator

module rdc_address_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic [9:0]  base,
  input  logic [10:0] count0,
  input  logic [10:0] count1,
  input  logic [10:0] count2,
  input  logic [9:0]  stride0,
  input  logic [9:0]  stride1,
  input  logic [9:0]  stride2,
  input  logic        advance,
  output logic [9:0]  address,
  output logic        first,
  output logic        last
);

  logic [10:0] limit0;
  logic [10:0] limit1;
  logic [10:0] limit2;
  logic [10:0] remaining0;
  logic [10:0] remaining1;
  logic [10:0] remaining2;
  logic [10:0] next_remaining0;
  logic [10:0] next_remaining1;
  logic [10:0] next_remaining2;
  logic        last0;
  logic        last1;
  logic        last2;

  // Running address, start of the current counter 0 run, start of the current counter 1 sweep
  logic [9:0] run_start;
  logic [9:0] sweep_start;
  logic [9:0] next_address;
  logic [9:0] next_run_start;
  logic [9:0] next_sweep_start;

  // Treat a count of 0 as 1
  assign limit0 = (count0 == '0) ? '0 : count0 - 1'b1;
  assign limit1 = (count1 == '0) ? '0 : count1 - 1'b1;
  assign limit2 = (count2 == '0) ? '0 : count2 - 1'b1;

  assign last = last0 && last1 && last2;

  // Step the innermost counter that has visits left
  always_comb begin
    next_remaining0 = remaining0 - 1'b1;
    next_remaining1 = remaining1;
    next_remaining2 = remaining2;
    next_address = address + stride0;
    next_run_start = run_start;
    next_sweep_start = sweep_start;
    if (last0) begin
      next_remaining0 = limit0;
      next_remaining1 = remaining1 - 1'b1;
      next_address = run_start + stride1;
      next_run_start = run_start + stride1;
      if (last1) begin
        next_remaining1 = limit1;
        next_remaining2 = remaining2 - 1'b1;
        next_address = sweep_start + stride2;
        next_run_start = sweep_start + stride2;
        next_sweep_start = sweep_start + stride2;
        if (last2) begin
          next_remaining2 = limit2;
          next_address = base;
          next_run_start = base;
          next_sweep_start = base;
        end
      end
    end
  end

  // Pass start
  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b1;
    end else if (advance) begin
      first <= last;
    end
  end

  // Counters and addresses
  // Each counter counts down and keeps a flag for its last iteration, so the end of a pass comes
  // from registers. All of them reload from the configuration in every idle cycle at the start of
  // a pass, so a configuration written while the tile is stopped reaches the first visit.
  always_ff @(posedge clk) begin
    if (advance) begin
      remaining0 <= next_remaining0;
      remaining1 <= next_remaining1;
      remaining2 <= next_remaining2;
      last0 <= last0 ? (limit0 == '0) : (remaining0 == 11'd1);
      if (last0) begin
        last1 <= last1 ? (limit1 == '0) : (remaining1 == 11'd1);
      end
      if (last0 && last1) begin
        last2 <= last2 ? (limit2 == '0) : (remaining2 == 11'd1);
      end
      address <= next_address;
      run_start <= next_run_start;
      sweep_start <= next_sweep_start;
    end else if (first) begin
      remaining0 <= limit0;
      remaining1 <= limit1;
      remaining2 <= limit2;
      last0 <= (limit0 == '0);
      last1 <= (limit1 == '0);
      last2 <= (limit2 == '0);
      address <= base;
      run_start <= base;
      sweep_start <= base;
    end
  end

endmodule

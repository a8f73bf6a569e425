// Link network model

module rdc_link_channel (
  input  logic        clk,
  input  logic        link_up,
  input  logic        checking,
  input  int          link_number,
  input  int          network_number,

  input  logic        valid_in,
  input  logic [63:0] data_in,
  input  logic        credit_in,
  output logic        valid_out,
  output logic [63:0] data_out,
  output logic        credit_out,

  input  logic        send_ready,
  input  logic [63:0] send_data,
  input  logic        send_enable,
  input  logic        pop_enable,
  output logic        sent,
  output logic        popped,
  output logic [63:0] popped_data,
  output logic [31:0] popped_wait,
  output logic        credit_taken,
  output int          error_count
);

  logic [63:0] fifo [$];
  longint      arrived [$];
  longint      cycle = 0;
  int          credits = 0;
  int          arrivals = 0;
  int          pops = 0;
  bit          was_up = 0;
  bit          popped_1 = 0;
  bit          popped_2 = 0;
  bit          down_before = 1;
  bit          down_twice = 1;
  logic        valid_q = 0;
  logic [63:0] data_q = '0;
  logic        credit_q = 0;

  initial error_count = 0;

  // Drive the cluster a little after the edge to stay clear of its derived clocks
  assign #100ps valid_out = valid_q;
  assign #100ps data_out = data_q;
  assign #100ps credit_out = credit_q;

  // Count no error while the bench has paused the link checks
  function automatic void fail(input string message);
    if (checking) begin
      error_count++;
      $display("ERROR link %0d network %0d cycle %0d: %s", link_number, network_number, cycle, message);
    end
  endfunction

  always_ff @(posedge clk) begin
    bit pop;
    cycle = cycle + 1;
    pop = 0;
    sent <= 0;
    popped <= 0;
    credit_taken <= 0;

    // Receive, with a flit that finds the queue empty passed straight on
    if (!link_up) begin
      fifo.delete();
      arrived.delete();
      arrivals = 0;
      pops = 0;
      // Judge from cycle 8 on, when the first reset has passed the cluster's synchronizer and the
      // link registers, since a netlist starts with random register values.
      if (valid_in && down_twice && cycle > 8) fail("flit sent on a link that has been down for two cycles");
    end else begin
      // Refuse traffic in the cycle the credits load, because the peer's link state was still low a cycle ago
      if (!was_up && valid_in) fail("flit arrived in the first cycle of the link state");
      if (!was_up && credit_in) fail("credit arrived in the first cycle of the link state");

      // A credit freed at an edge can bring a flit three edges later at the earliest
      if (valid_in) begin
        arrivals++;
        if (arrivals - (pops - popped_1 - popped_2) > 4) fail("flit sent without a credit");
        fifo.push_back(data_in);
        arrived.push_back(cycle);
      end
      if (fifo.size() > 0 && pop_enable) begin
        popped <= 1;
        popped_data <= fifo.pop_front();
        popped_wait <= 32'(cycle - arrived.pop_front());
        pop = 1;
        pops++;
      end
    end
    credit_q <= pop;
    popped_2 = popped_1;
    popped_1 = pop;

    // Send while holding a credit
    valid_q <= 0;
    if (!link_up) begin
      credits = 0;
    end else begin
      // Load the credits in the first cycle of the link state and send at once, a cycle before
      // the cluster's own sender would, to press the receiver at the earliest flit the rule allows
      if (!was_up) credits = 4;
      if (credits > 0 && send_ready && send_enable) begin
        valid_q <= 1;
        data_q <= send_data;
        sent <= 1;
        credits--;
      end
      if (credit_in) begin
        credits++;
        credit_taken <= 1;
        if (credits > 4) fail("more than 4 credits returned");
      end
    end
    down_twice = down_before && !link_up;
    down_before = !link_up;
    was_up = link_up;
  end

endmodule

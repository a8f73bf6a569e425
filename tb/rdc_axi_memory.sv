// AXI4 memory model

module rdc_axi_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    int          beat;
    longint      due;
  } burst_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] response;
    longint     due;
  } response_t;

  typedef struct {
    longint      cycle;
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
  } request_t;

  typedef struct {
    longint      cycle;
    logic [31:0] strobe;
    logic        last;
    logic [39:0] address;
  } beat_t;

  // Settings, changed by the test at any time
  int          latency = 4;
  int          latency_spread = 0;
  int          address_ready_percent = 100;
  int          write_ready_percent = 100;
  int          response_percent = 100;
  bit          reorder = 0;
  bit          hold_ar = 0;
  bit          hold_aw = 0;
  bit          hold_w = 0;
  bit          hold_r = 0;
  bit          hold_b = 0;
  logic [39:0] error_low = '1;
  logic [39:0] error_high = '0;

  // Storage, one 32-byte line per key
  logic [255:0] lines [logic [34:0]];

  // Records for the tests
  longint   cycle = 0;
  int       error_count = 0;
  int       ar_count [16];
  int       aw_count [16];
  int       r_burst_count [16];
  int       b_count [16];
  int       w_beat_count = 0;
  int       fill_count [logic [34:0]];
  longint   first_stream_ar = -1;
  longint   last_b = -1;
  longint   last_handshake = 0;
  longint   last_r [16];
  request_t ar_log [$];
  request_t aw_log [$];
  request_t r_done_log [$];
  request_t b_log [$];
  beat_t    w_log [$];
  bit       ar_waiting = 0;
  bit       aw_waiting = 0;
  bit       w_waiting = 0;

  burst_t    read_queue [$];
  burst_t    write_queue [$];
  response_t write_responses [$];
  burst_t    read_active;
  bit        read_busy = 0;
  int        write_target;

  logic [3:0]   held_arid;
  logic [39:0]  held_araddr;
  logic [7:0]   held_arlen;
  logic [3:0]   held_awid;
  logic [39:0]  held_awaddr;
  logic [7:0]   held_awlen;
  logic [255:0] held_wdata;
  logic [31:0]  held_wstrb;
  logic         held_wlast;

  logic         arready_q = 0;
  logic         awready_q = 0;
  logic         wready_q = 0;
  logic [3:0]   rid_q = '0;
  logic [255:0] rdata_q = '0;
  logic [1:0]   rresp_q = '0;
  logic         rlast_q = 0;
  logic         rvalid_q = 0;
  logic [3:0]   bid_q = '0;
  logic [1:0]   bresp_q = '0;
  logic         bvalid_q = 0;

  // Pause from test mode to the next reset after it
  bit paused = 0;

  // Print every handshake with +trace_axi
  bit trace = 0;

  initial begin
    clear_records();
    trace = $test$plusargs("trace_axi");
  end

  // Drive the cluster a little after the edge to stay clear of its derived clocks
  assign #100ps arready = arready_q;
  assign #100ps awready = awready_q;
  assign #100ps wready = wready_q;
  assign #100ps rid = rid_q;
  assign #100ps rdata = rdata_q;
  assign #100ps rresp = rresp_q;
  assign #100ps rlast = rlast_q;
  assign #100ps rvalid = rvalid_q;
  assign #100ps bid = bid_q;
  assign #100ps bresp = bresp_q;
  assign #100ps bvalid = bvalid_q;

  function automatic logic [255:0] read_line(input logic [39:0] address);
    logic [34:0] key;
    key = address[39:5];
    return lines.exists(key) ? lines[key] : '0;
  endfunction

  function automatic void write_line(input logic [39:0] address, input logic [255:0] data,
                                     input logic [31:0] strobe);
    logic [34:0] key;
    logic [255:0] line;
    key = address[39:5];
    line = lines.exists(key) ? lines[key] : '0;
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) begin
        line[8*i +: 8] = data[8*i +: 8];
      end
    end
    lines[key] = line;
  endfunction

  function automatic logic [31:0] read_word(input logic [39:0] address);
    logic [255:0] line;
    line = read_line(address);
    return line[32*address[4:2] +: 32];
  endfunction

  function automatic void write_word(input logic [39:0] address, input logic [31:0] value);
    logic [255:0] data;
    data = '0;
    data[32*address[4:2] +: 32] = value;
    write_line(address, data, 32'hF << (4 * address[4:2]));
  endfunction

  function automatic int outstanding_reads();
    return read_queue.size() + int'(read_busy);
  endfunction

  function automatic int outstanding_writes();
    return write_queue.size() + write_responses.size() + int'(bvalid_q);
  endfunction

  function automatic int line_fills(input logic [39:0] address);
    logic [34:0] key;
    key = address[39:5];
    return fill_count.exists(key) ? fill_count[key] : 0;
  endfunction

  function automatic void clear_records();
    for (int i = 0; i < 16; i++) begin
      ar_count[i] = 0;
      aw_count[i] = 0;
      r_burst_count[i] = 0;
      b_count[i] = 0;
      last_r[i] = -1;
    end
    w_beat_count = 0;
    fill_count.delete();
    first_stream_ar = -1;
    last_b = -1;
    ar_log.delete();
    aw_log.delete();
    r_done_log.delete();
    b_log.delete();
    w_log.delete();
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR memory cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || $urandom_range(99) < percent;
  endfunction

  function automatic longint due_cycle();
    return cycle + latency + ((latency_spread > 0) ? $urandom_range(latency_spread) : 0);
  endfunction

  function automatic bit in_error_range(input logic [39:0] address);
    return address >= error_low && address < error_high;
  endfunction

  // Check the burst rules of the interface
  function automatic void check_burst(input string channel, input logic [39:0] address,
                                      input logic [7:0] length, input logic [2:0] size,
                                      input logic [1:0] burst);
    logic [39:0] last_byte;
    last_byte = address + 40'((int'(length) + 1) * 32) - 40'd1;
    if (burst != 2'd1) fail($sformatf("%s burst type %0d, not INCR", channel, burst));
    if (size != 3'd5) fail($sformatf("%s size %0d, not 32 bytes", channel, size));
    if (address[4:0] != 5'd0) fail($sformatf("%s address %h not 32-byte aligned", channel, address));
    if (last_byte[39:12] != address[39:12]) begin
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
    end
  endfunction

  // Pick the next response, in request order within an ID
  function automatic int pick_burst(ref burst_t queue [$]);
    int candidates [$];
    bit seen [16];
    for (int i = 0; i < queue.size(); i++) begin
      if (!seen[queue[i].id]) begin
        seen[queue[i].id] = 1;
        if (queue[i].due <= cycle) candidates.push_back(i);
        if (!reorder) break;
      end
    end
    if (candidates.size() == 0) return -1;
    return reorder ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
  endfunction

  function automatic int pick_response();
    int candidates [$];
    bit seen [16];
    for (int i = 0; i < write_responses.size(); i++) begin
      if (!seen[write_responses[i].id]) begin
        seen[write_responses[i].id] = 1;
        if (write_responses[i].due <= cycle) candidates.push_back(i);
        if (!reorder) break;
      end
    end
    if (candidates.size() == 0) return -1;
    return reorder ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
  endfunction

  always_ff @(posedge clk) begin
    cycle = cycle + 1;
    if (reset) begin
      read_queue.delete();
      write_queue.delete();
      write_responses.delete();
      read_busy = 0;
      arready_q <= 0;
      awready_q <= 0;
      wready_q <= 0;
      rvalid_q <= 0;
      rlast_q <= 0;
      bvalid_q <= 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;

      // Resume only on a reset that test mode has left, because shifting may load any value into the master
      if (paused && !test_mode) $display("memory cycle %0d: reset after test mode, checks resume when it ends", cycle);
      paused = test_mode;
    end else if (test_mode || paused) begin

      // Answer nothing and check nothing until then
      if (!paused) $display("memory cycle %0d: paused in test mode until the next reset", cycle);
      paused = 1;
      arready_q <= 0;
      awready_q <= 0;
      wready_q <= 0;
      rvalid_q <= 0;
      bvalid_q <= 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
    end else begin
      int index;
      int pending_beats;

      // Check that a stalled request holds still
      if (ar_waiting && !(arvalid && arid == held_arid && araddr == held_araddr && arlen == held_arlen)) begin
        fail("AR request changed or withdrawn before ARREADY");
      end
      if (aw_waiting && !(awvalid && awid == held_awid && awaddr == held_awaddr && awlen == held_awlen)) begin
        fail("AW request changed or withdrawn before AWREADY");
      end
      if (w_waiting && !(wvalid && wdata == held_wdata && wstrb == held_wstrb && wlast == held_wlast)) begin
        fail("W beat changed or withdrawn before WREADY");
      end
      ar_waiting = arvalid && !arready_q;
      aw_waiting = awvalid && !awready_q;
      w_waiting = wvalid && !wready_q;
      held_arid = arid;
      held_araddr = araddr;
      held_arlen = arlen;
      held_awid = awid;
      held_awaddr = awaddr;
      held_awlen = awlen;
      held_wdata = wdata;
      held_wstrb = wstrb;
      held_wlast = wlast;

      // Accept read addresses
      if (arvalid && arready_q) begin
        burst_t burst;
        check_burst("AR", araddr, arlen, arsize, arburst);
        burst.id = arid;
        burst.address = araddr;
        burst.length = int'(arlen) + 1;
        burst.beat = 0;
        burst.due = due_cycle();
        read_queue.push_back(burst);
        ar_count[arid]++;
        ar_log.push_back('{cycle, arid, araddr, int'(arlen) + 1});
        if (trace) $display("axi %0d: AR id %0d address %h length %0d", cycle, arid, araddr, int'(arlen) + 1);
        last_handshake = cycle;
        if (arid < 4'd8 && first_stream_ar < 0) first_stream_ar = cycle;
        if (arid == 4'd9) begin
          if (arlen != 8'd0) fail("line fill longer than one beat");
          if (fill_count.exists(araddr[39:5])) fill_count[araddr[39:5]]++;
          else fill_count[araddr[39:5]] = 1;
        end
      end
      arready_q <= !hold_ar && chance(address_ready_percent);

      // Accept write addresses
      if (awvalid && awready_q) begin
        burst_t burst;
        check_burst("AW", awaddr, awlen, awsize, awburst);
        burst.id = awid;
        burst.address = awaddr;
        burst.length = int'(awlen) + 1;
        burst.beat = 0;
        burst.due = 0;
        write_queue.push_back(burst);
        aw_count[awid]++;
        aw_log.push_back('{cycle, awid, awaddr, int'(awlen) + 1});
        if (trace) $display("axi %0d: AW id %0d address %h length %0d", cycle, awid, awaddr, int'(awlen) + 1);
        last_handshake = cycle;
      end
      awready_q <= !hold_aw && chance(address_ready_percent);

      // Accept write data for the oldest burst that still needs beats
      if (wvalid && wready_q) begin
        write_target = -1;
        for (int i = 0; i < write_queue.size(); i++) begin
          if (write_queue[i].beat < write_queue[i].length) begin
            write_target = i;
            break;
          end
        end
        if (write_target < 0) begin
          fail("W beat with no write address waiting for data");
        end else begin
          burst_t burst;
          logic [39:0] beat_address;
          bit last_expected;
          burst = write_queue[write_target];
          beat_address = burst.address + 40'(32 * burst.beat);
          last_expected = (burst.beat == burst.length - 1);
          if (wlast != last_expected) begin
            fail($sformatf("WLAST %0b on beat %0d of a %0d-beat burst (ID %0d)", wlast, burst.beat,
                           burst.length, burst.id));
          end
          if (!in_error_range(beat_address)) write_line(beat_address, wdata, wstrb);
          w_log.push_back('{cycle, wstrb, wlast, beat_address});
          if (trace) $display("axi %0d: W address %h strobe %h last %0b", cycle, beat_address, wstrb, wlast);
          w_beat_count++;
          last_handshake = cycle;
          burst.beat++;
          if (burst.beat == burst.length) begin
            response_t response;
            response.id = burst.id;
            response.response = in_error_range(burst.address) ? 2'd2 : 2'd0;
            response.due = due_cycle();
            write_responses.push_back(response);
            write_queue.delete(write_target);
          end else begin
            write_queue[write_target] = burst;
          end
        end
      end
      pending_beats = 0;
      foreach (write_queue[i]) pending_beats += write_queue[i].length - write_queue[i].beat;
      wready_q <= !hold_w && pending_beats > 0 && chance(write_ready_percent);

      // Send read data
      if (rvalid_q && rready) begin
        last_handshake = cycle;
        last_r[read_active.id] = cycle;
        if (trace) $display("axi %0d: R id %0d beat %0d", cycle, read_active.id, read_active.beat);
        read_active.beat++;
        if (read_active.beat == read_active.length) begin
          r_burst_count[read_active.id]++;
          r_done_log.push_back('{cycle, read_active.id, read_active.address, read_active.length});
          read_busy = 0;
        end
      end
      if (!rvalid_q || rready) begin
        rvalid_q <= 0;
        if (!read_busy) begin
          index = pick_burst(read_queue);
          if (index >= 0) begin
            read_active = read_queue[index];
            read_queue.delete(index);
            read_busy = 1;
          end
        end
        if (read_busy && !hold_r && chance(response_percent)) begin
          logic [39:0] beat_address;
          beat_address = read_active.address + 40'(32 * read_active.beat);
          rvalid_q <= 1;
          rid_q <= read_active.id;
          rdata_q <= read_line(beat_address);
          rresp_q <= in_error_range(beat_address) ? 2'd2 : 2'd0;
          rlast_q <= (read_active.beat == read_active.length - 1);
        end
      end

      // Send write responses
      if (bvalid_q && bready) begin
        b_count[bid_q]++;
        b_log.push_back('{cycle, bid_q, '0, 0});
        if (trace) $display("axi %0d: B id %0d", cycle, bid_q);
        last_b = cycle;
        last_handshake = cycle;
      end
      if (!bvalid_q || bready) begin
        bvalid_q <= 0;
        if (!hold_b && chance(response_percent)) begin
          index = pick_response();
          if (index >= 0) begin
            bvalid_q <= 1;
            bid_q <= write_responses[index].id;
            bresp_q <= write_responses[index].response;
            write_responses.delete(index);
          end
        end
      end
    end
  end

endmodule

// Gather coalescer

module rdc_coalescer
  import rdc_pkg::*;
#(
  parameter int ANSWER_DEPTH = 5
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic [STREAM_PORTS-1:0]              request_valid,
  input  logic [STREAM_PORTS*(AXI_ADDR_BITS-5)-1:0] request_line,
  input  logic [STREAM_PORTS*3-1:0]            request_offset,
  output logic [STREAM_PORTS-1:0]              request_taken,

  output logic [STREAM_PORTS-1:0]              answer_valid,
  output logic [31:0]                          answer_data,
  input  logic [STREAM_PORTS-1:0]              answer_sent,

  output logic                                 fill_request,
  output logic [AXI_ADDR_BITS-1:0]             fill_address,
  input  logic                                 fill_granted,
  input  logic                                 fill_valid,
  input  logic [AXI_DATA_BITS-1:0]             fill_data
);

  localparam int ENTRIES = COALESCER_ENTRIES;
  localparam int LINE_BITS = AXI_ADDR_BITS - 5;
  localparam int PORT_BITS = $clog2(STREAM_PORTS);
  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int CREDIT_BITS = $clog2(ANSWER_DEPTH + 1);

  // Entry table
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] arrived;
  logic [LINE_BITS-1:0] line [ENTRIES];
  logic [6:0] waiting [ENTRIES];
  logic [ENTRIES*AXI_DATA_BITS-1:0] data;

  // Pipeline stages
  logic lookup_valid;
  logic [PORT_BITS-1:0] lookup_port;
  logic [LINE_BITS-1:0] lookup_line;
  logic [2:0] lookup_offset;
  logic allocate_valid;
  logic [PORT_BITS-1:0] allocate_port;
  logic [LINE_BITS-1:0] allocate_line;
  logic [2:0] allocate_offset;
  logic [ENTRIES-1:0] allocate_match;

  // Line fills in issue order
  logic [3:0] fill_order [ENTRIES];
  logic [4:0] fill_write;
  logic [4:0] fill_issue;
  logic [4:0] fill_return;

  // Request slots, one per port
  logic [STREAM_PORTS-1:0] slot_valid;
  logic [LINE_BITS-1:0] slot_line [STREAM_PORTS];
  logic [2:0] slot_offset [STREAM_PORTS];

  logic [STREAM_PORTS-1:0] request_grant;
  logic [PORT_BITS-1:0] request_index;
  logic lookup_load;

  // Gathers in request order for each port, with a registered head
  logic [STREAM_PORTS-1:0] push;
  logic [3:0] push_entry;
  logic [2:0] push_offset;
  logic [STREAM_PORTS-1:0] head_valid;
  logic [3:0] head_entry [STREAM_PORTS];
  logic [2:0] head_offset [STREAM_PORTS];
  logic [CREDIT_BITS-1:0] answer_credit [STREAM_PORTS];

  logic [STREAM_PORTS-1:0] answer_eligible;
  logic [STREAM_PORTS-1:0] answer_grant;
  logic [PORT_BITS-1:0] answer_port;
  logic answer_any;
  logic selected_valid;
  logic [PORT_BITS-1:0] selected_port;
  logic [3:0] selected_entry;
  logic [2:0] selected_offset;
  logic [ENTRIES-1:0] answer_onehot;
  logic [7:0] offset_onehot;
  logic [31:0] answer_word;
  logic selected_clk;
  logic answer_clk;

  logic any_match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic allocating;
  logic stall;
  logic [ENTRIES-1:0] chosen;
  logic [3:0] chosen_index;
  logic [ENTRIES-1:0] joining;
  logic [ENTRIES-1:0] freeing;
  logic same_as_ahead;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] fill_entry;
  logic [ENTRIES-1:0] issue_entry;
  logic lookup_clk;
  logic allocate_clk;

  // Hold each port's request in a slot until the lookup stage takes it
  // The port sees only the slot's registered valid, so no arbitration result crosses the strip.
  assign request_taken = request_valid & ~slot_valid;

  for (genvar p = 0; p < STREAM_PORTS; p++) begin : g_slot
    logic slot_clk;
    logic [LINE_BITS-1:0] line_address;
    logic [2:0] word_offset;

    rdc_clock_gate u_gate (
      .clk(clk),
      .enable(request_taken[p]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_address <= request_line[p*LINE_BITS +: LINE_BITS];
      word_offset <= request_offset[p*3 +: 3];
    end

    assign slot_line[p] = line_address;
    assign slot_offset[p] = word_offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(lookup_load ? request_grant : '0)) | request_taken;
    end
  end

  // Take one request per cycle into the lookup stage
  rdc_round_robin #(
    .REQUESTERS(STREAM_PORTS)
  ) u_request_arbiter (
    .clk(clk),
    .reset(reset),
    .request(slot_valid),
    .advance(lookup_load),
    .grant(request_grant),
    .grant_index(request_index)
  );

  assign lookup_load = !lookup_valid || !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid <= slot_valid != '0;
    end
  end

  rdc_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_load),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_port <= request_index;
    lookup_line <= slot_line[request_index];
    lookup_offset <= slot_offset[request_index];
  end

  // Queue each port's gathers in request order
  for (genvar p = 0; p < STREAM_PORTS; p++) begin : g_order
    logic [6:0] stored [ORDER_DEPTH];
    logic [ORDER_BITS-1:0] write_index;
    logic [ORDER_BITS-1:0] read_index;
    logic [ORDER_BITS:0] stored_count;
    logic advance;
    logic bypass;

    assign advance = !head_valid[p] || answer_grant[p];
    assign bypass = advance && (stored_count == '0);

    always_ff @(posedge clk) begin
      if (push[p] && !bypass) begin
        stored[write_index] <= {push_entry, push_offset};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[p] <= 1'b0;
        write_index <= '0;
        read_index <= '0;
        stored_count <= '0;
      end else begin
        if (advance) begin
          head_valid[p] <= !bypass || push[p];
        end
        if (push[p] && !bypass) begin
          write_index <= write_index + 1'b1;
        end
        if (advance && !bypass) begin
          read_index <= read_index + 1'b1;
        end
        stored_count <= stored_count + (ORDER_BITS+1)'(push[p] && !bypass) - (ORDER_BITS+1)'(advance && !bypass);
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        head_entry[p] <= bypass ? push_entry : stored[read_index][6:3];
        head_offset[p] <= bypass ? push_offset : stored[read_index][2:0];
      end
    end

    // Count the room left in the port's answer buffer
    always_ff @(posedge clk) begin
      if (reset) begin
        answer_credit[p] <= CREDIT_BITS'(ANSWER_DEPTH);
      end else begin
        answer_credit[p] <= answer_credit[p] - CREDIT_BITS'(answer_grant[p]) + CREDIT_BITS'(answer_sent[p]);
      end
    end
  end

  // Answer one head gather per cycle
  always_comb begin
    for (int p = 0; p < STREAM_PORTS; p++) begin
      answer_eligible[p] = head_valid[p] && arrived[head_entry[p]] && (answer_credit[p] != '0);
    end
  end

  rdc_round_robin #(
    .REQUESTERS(STREAM_PORTS)
  ) u_answer_arbiter (
    .clk(clk),
    .reset(reset),
    .request(answer_eligible),
    .advance(1'b1),
    .grant(answer_grant),
    .grant_index(answer_port)
  );

  assign answer_any = answer_eligible != '0;

  // Register the chosen gather, then its word, so the line select has a cycle of its own
  always_ff @(posedge clk) begin
    if (reset) begin
      selected_valid <= 1'b0;
      answer_valid <= '0;
    end else begin
      selected_valid <= answer_any;
      for (int p = 0; p < STREAM_PORTS; p++) begin
        answer_valid[p] <= selected_valid && (selected_port == PORT_BITS'(p));
      end
    end
  end

  rdc_clock_gate u_selected_gate (
    .clk(clk),
    .enable(answer_any),
    .test_enable(scan_en),
    .gated_clk(selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_port <= answer_port;
    selected_entry <= head_entry[answer_port];
    selected_offset <= head_offset[answer_port];
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      answer_onehot[e] = selected_valid && (selected_entry == 4'(e));
    end
    for (int w = 0; w < 8; w++) begin
      offset_onehot[w] = selected_offset == 3'(w);
    end
  end

  always_comb begin
    answer_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < 8; w++) begin
        answer_word = answer_word | ({32{answer_onehot[e] && offset_onehot[w]}} & data[(e*8 + w)*32 +: 32]);
      end
    end
  end

  rdc_clock_gate u_answer_gate (
    .clk(clk),
    .enable(selected_valid),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= answer_word;
  end

  // Join a live entry or allocate a free one
  assign any_match = allocate_match != '0;
  assign free = ~live;
  assign first_free = free & (~free + 1'b1);
  assign stall = allocate_valid && !any_match && (free == '0);
  assign allocating = allocate_valid && !any_match && (free != '0);
  assign chosen = any_match ? allocate_match : first_free;
  assign joining = allocate_valid ? allocate_match : '0;

  always_comb begin
    chosen_index = 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (chosen[e]) begin
        chosen_index = 4'(e);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < STREAM_PORTS; p++) begin
      push[p] = allocate_valid && !stall && (allocate_port == PORT_BITS'(p));
    end
  end

  assign push_entry = chosen_index;
  assign push_offset = allocate_offset;

  // An entry frees when its data is in and its last waiting gather has read its word
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      freeing[e] = live[e] && arrived[e] && (waiting[e] == 7'd1) && answer_onehot[e] && !joining[e];
    end
  end

  // Look up with both bypasses: the entry chosen just ahead, and entries freeing now
  assign same_as_ahead = allocate_valid && !stall && (allocate_line == lookup_line);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = (live[e] && (line[e] == lookup_line) && !freeing[e])
                     || (same_as_ahead && chosen[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_valid <= 1'b0;
    end else if (!stall) begin
      allocate_valid <= lookup_valid;
    end
  end

  rdc_clock_gate u_allocate_gate (
    .clk(clk),
    .enable(!stall),
    .test_enable(scan_en),
    .gated_clk(allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    allocate_port <= lookup_port;
    allocate_line <= lookup_line;
    allocate_offset <= lookup_offset;
    allocate_match <= lookup_valid ? lookup_match : '0;
  end

  // Update the entry table
  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (freeing[e]) begin
          live[e] <= 1'b0;
        end
        if (allocating && first_free[e]) begin
          live[e] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_entry[e] = fill_valid && (fill_order[fill_return[3:0]] == 4'(e));
      issue_entry[e] = fill_order[fill_issue[3:0]] == 4'(e);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocating && first_free[e]) begin
        arrived[e] <= 1'b0;
        waiting[e] <= 7'd1;
      end else begin
        waiting[e] <= waiting[e] + 7'(joining[e]) - 7'(answer_onehot[e]);
        if (fill_entry[e]) begin
          arrived[e] <= 1'b1;
        end
      end
    end
  end

  // Line address and data, one gated register each per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic line_clk;
    logic data_clk;
    logic [LINE_BITS-1:0] line_address;
    logic [AXI_DATA_BITS-1:0] line_data;

    rdc_clock_gate u_line_gate (
      .clk(clk),
      .enable(allocating && first_free[e]),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_address <= allocate_line;
    end

    assign line[e] = line_address;

    rdc_clock_gate u_data_gate (
      .clk(clk),
      .enable(fill_entry[e]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      line_data <= fill_data;
    end

    assign data[e*AXI_DATA_BITS +: AXI_DATA_BITS] = line_data;
  end

  // Pipeline checks
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((joining & ~live) == '0);
      assert ((allocate_match & (allocate_match - 1'b1)) == '0);
      assert (!fill_valid || fill_return != fill_issue);
      assert (!fill_valid || (live[fill_order[fill_return[3:0]]] && !arrived[fill_order[fill_return[3:0]]]));
    end
  end
`endif

  // Issue one single-beat fill for each allocated entry
  assign fill_request = fill_issue != fill_write;
  always_comb begin
    fill_address = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      fill_address[AXI_ADDR_BITS-1:5] = fill_address[AXI_ADDR_BITS-1:5] | ({LINE_BITS{issue_entry[e]}} & line[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (allocating) begin
      fill_order[fill_write[3:0]] <= chosen_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_write <= 5'd0;
      fill_issue <= 5'd0;
      fill_return <= 5'd0;
    end else begin
      if (allocating) begin
        fill_write <= fill_write + 5'd1;
      end
      if (fill_granted) begin
        fill_issue <= fill_issue + 5'd1;
      end
      if (fill_valid) begin
        fill_return <= fill_return + 5'd1;
      end
    end
  end

endmodule

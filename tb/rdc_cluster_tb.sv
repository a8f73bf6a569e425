// Cluster testbench

module rdc_cluster_tb;
  import rdc_pkg::*;

  // Edge links, in the order of the peer models
  localparam int LINKS = 8;
  localparam int LINK_NORTH0 = 0;
  localparam int LINK_NORTH1 = 1;
  localparam int LINK_NORTH2 = 2;
  localparam int LINK_NORTH3 = 3;
  localparam int LINK_EAST0 = 4;
  localparam int LINK_EAST1 = 5;
  localparam int LINK_WEST0 = 6;
  localparam int LINK_WEST1 = 7;

  // Networks, numbered as their route words
  localparam int VECTOR = 0;
  localparam int SCALAR = 1;
  localparam int CONTROL = 2;

  // Local connection bits
  localparam logic [31:0] LOCAL_VEC_TO_COMPUTE = 32'h01;
  localparam logic [31:0] LOCAL_RESULT_SCALAR = 32'h02;
  localparam logic [31:0] LOCAL_READ_TO_SWITCH = 32'h04;
  localparam logic [31:0] LOCAL_TOKENS_TO_SWITCH = 32'h08;
  localparam logic [31:0] LOCAL_READ_WAITS_TOKEN = 32'h10;

  // Stream channel registers
  localparam logic [11:0] CH_CTRL = 12'h00;
  localparam logic [11:0] CH_BASE_LO = 12'h04;
  localparam logic [11:0] CH_BASE_HI = 12'h08;
  localparam logic [11:0] CH_COUNT0 = 12'h0C;
  localparam logic [11:0] CH_COUNT1 = 12'h10;
  localparam logic [11:0] CH_STRIDE1 = 12'h14;
  localparam logic [11:0] CH_COUNT2 = 12'h18;
  localparam logic [11:0] CH_STRIDE2 = 12'h1C;

  // AXI responses
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // Memory map of the tests
  localparam logic [39:0] IMAGE_ADDRESS = 40'h00_0007_0000;
  localparam logic [39:0] WORK_A_LOWER = 40'h00_0001_0000;
  localparam logic [39:0] WORK_A_UPPER = 40'h00_0002_0000;
  localparam logic [39:0] WORK_B = 40'h00_0004_0000;
  localparam logic [39:0] WORK_C_UPPER = 40'h00_0008_0000;
  localparam logic [39:0] WORK_C_LOWER = 40'h00_0009_0000;
  localparam logic [39:0] GATHER_BASE = 40'h00_0003_0000;
  localparam logic [39:0] LOAD_REGION = 40'h01_0040_0000;
  localparam logic [39:0] STORE_REGION = 40'h01_0060_0000;
  localparam logic [39:0] HIGH_REGION = 40'hFE_8000_0000;

  // Workload size
  localparam int WORK_K = 256;
  localparam int WORK_M = 32;
  localparam int WORK_BLOCKS = 2;

  // Flits travel through the bench as 64 bits, of which a vector flit uses VEC_BITS
  localparam int FLITS_PER_BEAT = AXI_DATA_BITS / VEC_BITS;
  localparam logic [63:0] VECTOR_MASK = (VEC_BITS >= 64) ? '1 : 64'((65'd1 << VEC_BITS) - 1);

  typedef struct {
    int base;
    int count [3];
    int stride [3];
  } pattern_t;

  // Clocks, resets and test pins
  logic        clk = 0;
  logic        test_clk = 0;
  bit          clk_stopped = 0;
  bit          test_clk_running = 0;
  logic        rst_n = 0;
  logic        lite_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // AXI4 master
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // AXI4 inputs as the memory model drives them, and as a test may drive them instead
  logic          memory_awready;
  logic          memory_wready;
  logic [3:0]    memory_bid;
  logic [1:0]    memory_bresp;
  logic          memory_bvalid;
  logic          memory_arready;
  logic [3:0]    memory_rid;
  logic [255:0]  memory_rdata;
  logic [1:0]    memory_rresp;
  logic          memory_rlast;
  logic          memory_rvalid;

  localparam int AXI_INPUT_BITS = 274;
  logic [AXI_INPUT_BITS-1:0] override_axi = '0;
  bit                        axi_override = 0;

  assign {m_axi_awready, m_axi_wready, m_axi_bid, m_axi_bresp, m_axi_bvalid, m_axi_arready, m_axi_rid, m_axi_rdata,
          m_axi_rresp, m_axi_rlast, m_axi_rvalid} =
    axi_override ? override_axi : {memory_awready, memory_wready, memory_bid, memory_bresp, memory_bvalid, memory_arready,
                                   memory_rid, memory_rdata, memory_rresp, memory_rlast, memory_rvalid};

  // AXI4-Lite slave
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        s_axil_phase;

  // Edge links, cluster side and peer side
  logic                cluster_vec_valid [LINKS];
  logic [VEC_BITS-1:0] cluster_vec_data [LINKS];
  logic                cluster_sca_valid [LINKS];
  logic [31:0]         cluster_sca_data [LINKS];
  logic                cluster_ctl_valid [LINKS];
  logic [7:0]          cluster_ctl_token [LINKS];
  logic                cluster_vec_credit [LINKS];
  logic                cluster_sca_credit [LINKS];
  logic                cluster_ctl_credit [LINKS];
  logic                cluster_up [LINKS];
  logic                peer_vec_valid [LINKS];
  logic [VEC_BITS-1:0] peer_vec_data [LINKS];
  logic                peer_sca_valid [LINKS];
  logic [31:0]         peer_sca_data [LINKS];
  logic                peer_ctl_valid [LINKS];
  logic [7:0]          peer_ctl_token [LINKS];
  logic                peer_vec_credit [LINKS];
  logic                peer_sca_credit [LINKS];
  logic                peer_ctl_credit [LINKS];
  logic                peer_up [LINKS];
  logic [LINKS-1:0]    peer_reset = '1;

  // Link inputs that a test drives in place of the peer models
  localparam int LINK_INPUT_BITS = VEC_BITS + 47;
  logic [LINK_INPUT_BITS-1:0] override_inputs [LINKS];
  bit                         link_override = 0;
  bit                  link_checks = 1;

  // Flits to and from the peer models, exchanged between clk edges
  logic [2:0]          peer_send_ready [LINKS];
  logic [2:0][63:0]    peer_send_data [LINKS];
  logic [2:0]          peer_send_enable [LINKS];
  logic [2:0]          peer_pop_enable [LINKS];
  logic [2:0]          peer_sent [LINKS];
  logic [2:0]          peer_popped [LINKS];
  logic [2:0][63:0]    peer_popped_data [LINKS];
  logic [2:0][31:0]    peer_popped_wait [LINKS];
  logic [2:0]          peer_credit_taken [LINKS];
  int                  peer_errors [LINKS];
  bit                  hold_pop [LINKS];
  bit                  hold_send [LINKS];
  bit                  hold_network_pop [LINKS][3];
  int                  pop_percent [LINKS];
  int                  send_percent [LINKS];
  logic                memory_reset = 1;

  // Run state
  string  test_name = "workload";
  real    period_ns = 1.111;
  int     period_ps;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  int     errors = 0;
  int     seed = 1;

  function automatic string link_label(input int link);
    /*verilator no_inline_task*/
    case (link)
      0: return "north0";
      1: return "north1";
      2: return "north2";
      3: return "north3";
      4: return "east0";
      5: return "east1";
      6: return "west0";
      default: return "west1";
    endcase
  endfunction

  function automatic string network_label(input int network);
    /*verilator no_inline_task*/
    return (network == 0) ? "vector" : (network == 1) ? "scalar" : "control";
  endfunction

  // Queue of flits with the cycle of each. Reach it only through its methods, because a
  // push inside a function into a queue held in an array is lost in this simulator.
  class flit_queue;
    logic [63:0] items [$];
    longint      cycles [$];

    function void push(input logic [63:0] item, input longint cycle);
      items.push_back(item);
      cycles.push_back(cycle);
    endfunction

    function void drop_first();
      void'(items.pop_front());
      void'(cycles.pop_front());
    endfunction

    function int size();
      return items.size();
    endfunction

    function logic [63:0] item(input int index);
      return items[index];
    endfunction

    function longint cycle_at(input int index);
      return cycles[index];
    endfunction

    function void clear();
      items.delete();
      cycles.delete();
    endfunction
  endclass

  // Flits sent, received and expected at every edge link
  class link_traffic;
    int        failures = 0;
    flit_queue waiting [LINKS][3];
    flit_queue sent [LINKS][3];
    flit_queue received [LINKS][3];
    flit_queue credits [LINKS][3];
    flit_queue expected [LINKS][3];

    function new();
      foreach (waiting[link, network]) begin
        waiting[link][network] = new();
        sent[link][network] = new();
        received[link][network] = new();
        credits[link][network] = new();
        expected[link][network] = new();
      end
    endfunction

    function void clear(input int link);
      for (int network = 0; network < 3; network++) begin
        waiting[link][network].clear();
        sent[link][network].clear();
        received[link][network].clear();
        credits[link][network].clear();
        expected[link][network].clear();
      end
    endfunction

    function bit complete();
      for (int link = 0; link < LINKS; link++) begin
        for (int network = 0; network < 3; network++) begin
          if (received[link][network].size() < expected[link][network].size()) return 0;
        end
      end
      return 1;
    endfunction

    // Compare received with expected flits in order, then forget both
    function void compare(input string what, input longint now);
      for (int link = 0; link < LINKS; link++) begin
        for (int network = 0; network < 3; network++) begin
          int expected_count;
          int seen_count;
          int mismatches;
          expected_count = expected[link][network].size();
          seen_count = received[link][network].size();
          mismatches = 0;
          if (seen_count != expected_count) begin
            failures++;
            $display("ERROR [%0d] %s: %s %s received %0d flits, expected %0d", now, what, link_label(link),
                     network_label(network), seen_count, expected_count);
          end
          for (int i = 0; i < expected_count && i < seen_count; i++) begin
            if (received[link][network].item(i) != expected[link][network].item(i)) begin
              mismatches++;
              if (mismatches <= 4) begin
                $display("ERROR [%0d] %s: %s %s flit %0d is %h, expected %h", now, what, link_label(link),
                         network_label(network), i, received[link][network].item(i), expected[link][network].item(i));
              end
            end
          end
          if (mismatches > 4) begin
            $display("ERROR [%0d] %s: %s %s has %0d wrong flits in all", now, what, link_label(link),
                     network_label(network), mismatches);
          end
          failures += mismatches;
          expected[link][network].clear();
          received[link][network].clear();
        end
      end
    endfunction
  endclass

  // Tile configuration image, one beat per configuration word
  class tile_image;
    logic [31:0] words [TILES][CONFIG_WORDS];
    int          length = 1;

    function void clear();
      foreach (words[tile, address]) words[tile][address] = '0;
      length = 1;
    endfunction

    function void set(input int tile, input int address, input logic [31:0] value);
      words[tile][address] = value;
      if (address + 1 > length) length = address + 1;
    endfunction

    // Give one output one source, and refuse a second source for it
    function bit route(input int tile, input int network, input int side, input logic [2:0] source);
      logic [31:0] word;
      logic [2:0] present;
      word = words[tile][network];
      present = word[3*side +: 3];
      word[3*side +: 3] = source;
      set(tile, network, word);
      return present == SOURCE_NONE || present == source;
    endfunction
  endclass

  link_traffic traffic;
  tile_image   image;
  logic [31:0] file_words [8192];

  // AXI4-Lite outputs as they stood before each clk edge
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  longint      lite_write_accept;
  longint      lite_read_accept;

  rdc_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_phase(s_axil_phase),
    .link_north0_vec_valid_out(cluster_vec_valid[0]),
    .link_north0_vec_data_out(cluster_vec_data[0]),
    .link_north0_sca_valid_out(cluster_sca_valid[0]),
    .link_north0_sca_data_out(cluster_sca_data[0]),
    .link_north0_ctl_valid_out(cluster_ctl_valid[0]),
    .link_north0_ctl_token_out(cluster_ctl_token[0]),
    .link_north0_vec_credit_out(cluster_vec_credit[0]),
    .link_north0_sca_credit_out(cluster_sca_credit[0]),
    .link_north0_ctl_credit_out(cluster_ctl_credit[0]),
    .link_north0_up_out(cluster_up[0]),
    .link_north0_vec_valid_in(peer_vec_valid[0]),
    .link_north0_vec_data_in(peer_vec_data[0]),
    .link_north0_sca_valid_in(peer_sca_valid[0]),
    .link_north0_sca_data_in(peer_sca_data[0]),
    .link_north0_ctl_valid_in(peer_ctl_valid[0]),
    .link_north0_ctl_token_in(peer_ctl_token[0]),
    .link_north0_vec_credit_in(peer_vec_credit[0]),
    .link_north0_sca_credit_in(peer_sca_credit[0]),
    .link_north0_ctl_credit_in(peer_ctl_credit[0]),
    .link_north0_up_in(peer_up[0]),
    .link_north1_vec_valid_out(cluster_vec_valid[1]),
    .link_north1_vec_data_out(cluster_vec_data[1]),
    .link_north1_sca_valid_out(cluster_sca_valid[1]),
    .link_north1_sca_data_out(cluster_sca_data[1]),
    .link_north1_ctl_valid_out(cluster_ctl_valid[1]),
    .link_north1_ctl_token_out(cluster_ctl_token[1]),
    .link_north1_vec_credit_out(cluster_vec_credit[1]),
    .link_north1_sca_credit_out(cluster_sca_credit[1]),
    .link_north1_ctl_credit_out(cluster_ctl_credit[1]),
    .link_north1_up_out(cluster_up[1]),
    .link_north1_vec_valid_in(peer_vec_valid[1]),
    .link_north1_vec_data_in(peer_vec_data[1]),
    .link_north1_sca_valid_in(peer_sca_valid[1]),
    .link_north1_sca_data_in(peer_sca_data[1]),
    .link_north1_ctl_valid_in(peer_ctl_valid[1]),
    .link_north1_ctl_token_in(peer_ctl_token[1]),
    .link_north1_vec_credit_in(peer_vec_credit[1]),
    .link_north1_sca_credit_in(peer_sca_credit[1]),
    .link_north1_ctl_credit_in(peer_ctl_credit[1]),
    .link_north1_up_in(peer_up[1]),
    .link_north2_vec_valid_out(cluster_vec_valid[2]),
    .link_north2_vec_data_out(cluster_vec_data[2]),
    .link_north2_sca_valid_out(cluster_sca_valid[2]),
    .link_north2_sca_data_out(cluster_sca_data[2]),
    .link_north2_ctl_valid_out(cluster_ctl_valid[2]),
    .link_north2_ctl_token_out(cluster_ctl_token[2]),
    .link_north2_vec_credit_out(cluster_vec_credit[2]),
    .link_north2_sca_credit_out(cluster_sca_credit[2]),
    .link_north2_ctl_credit_out(cluster_ctl_credit[2]),
    .link_north2_up_out(cluster_up[2]),
    .link_north2_vec_valid_in(peer_vec_valid[2]),
    .link_north2_vec_data_in(peer_vec_data[2]),
    .link_north2_sca_valid_in(peer_sca_valid[2]),
    .link_north2_sca_data_in(peer_sca_data[2]),
    .link_north2_ctl_valid_in(peer_ctl_valid[2]),
    .link_north2_ctl_token_in(peer_ctl_token[2]),
    .link_north2_vec_credit_in(peer_vec_credit[2]),
    .link_north2_sca_credit_in(peer_sca_credit[2]),
    .link_north2_ctl_credit_in(peer_ctl_credit[2]),
    .link_north2_up_in(peer_up[2]),
    .link_north3_vec_valid_out(cluster_vec_valid[3]),
    .link_north3_vec_data_out(cluster_vec_data[3]),
    .link_north3_sca_valid_out(cluster_sca_valid[3]),
    .link_north3_sca_data_out(cluster_sca_data[3]),
    .link_north3_ctl_valid_out(cluster_ctl_valid[3]),
    .link_north3_ctl_token_out(cluster_ctl_token[3]),
    .link_north3_vec_credit_out(cluster_vec_credit[3]),
    .link_north3_sca_credit_out(cluster_sca_credit[3]),
    .link_north3_ctl_credit_out(cluster_ctl_credit[3]),
    .link_north3_up_out(cluster_up[3]),
    .link_north3_vec_valid_in(peer_vec_valid[3]),
    .link_north3_vec_data_in(peer_vec_data[3]),
    .link_north3_sca_valid_in(peer_sca_valid[3]),
    .link_north3_sca_data_in(peer_sca_data[3]),
    .link_north3_ctl_valid_in(peer_ctl_valid[3]),
    .link_north3_ctl_token_in(peer_ctl_token[3]),
    .link_north3_vec_credit_in(peer_vec_credit[3]),
    .link_north3_sca_credit_in(peer_sca_credit[3]),
    .link_north3_ctl_credit_in(peer_ctl_credit[3]),
    .link_north3_up_in(peer_up[3]),
    .link_east0_vec_valid_out(cluster_vec_valid[4]),
    .link_east0_vec_data_out(cluster_vec_data[4]),
    .link_east0_sca_valid_out(cluster_sca_valid[4]),
    .link_east0_sca_data_out(cluster_sca_data[4]),
    .link_east0_ctl_valid_out(cluster_ctl_valid[4]),
    .link_east0_ctl_token_out(cluster_ctl_token[4]),
    .link_east0_vec_credit_out(cluster_vec_credit[4]),
    .link_east0_sca_credit_out(cluster_sca_credit[4]),
    .link_east0_ctl_credit_out(cluster_ctl_credit[4]),
    .link_east0_up_out(cluster_up[4]),
    .link_east0_vec_valid_in(peer_vec_valid[4]),
    .link_east0_vec_data_in(peer_vec_data[4]),
    .link_east0_sca_valid_in(peer_sca_valid[4]),
    .link_east0_sca_data_in(peer_sca_data[4]),
    .link_east0_ctl_valid_in(peer_ctl_valid[4]),
    .link_east0_ctl_token_in(peer_ctl_token[4]),
    .link_east0_vec_credit_in(peer_vec_credit[4]),
    .link_east0_sca_credit_in(peer_sca_credit[4]),
    .link_east0_ctl_credit_in(peer_ctl_credit[4]),
    .link_east0_up_in(peer_up[4]),
    .link_east1_vec_valid_out(cluster_vec_valid[5]),
    .link_east1_vec_data_out(cluster_vec_data[5]),
    .link_east1_sca_valid_out(cluster_sca_valid[5]),
    .link_east1_sca_data_out(cluster_sca_data[5]),
    .link_east1_ctl_valid_out(cluster_ctl_valid[5]),
    .link_east1_ctl_token_out(cluster_ctl_token[5]),
    .link_east1_vec_credit_out(cluster_vec_credit[5]),
    .link_east1_sca_credit_out(cluster_sca_credit[5]),
    .link_east1_ctl_credit_out(cluster_ctl_credit[5]),
    .link_east1_up_out(cluster_up[5]),
    .link_east1_vec_valid_in(peer_vec_valid[5]),
    .link_east1_vec_data_in(peer_vec_data[5]),
    .link_east1_sca_valid_in(peer_sca_valid[5]),
    .link_east1_sca_data_in(peer_sca_data[5]),
    .link_east1_ctl_valid_in(peer_ctl_valid[5]),
    .link_east1_ctl_token_in(peer_ctl_token[5]),
    .link_east1_vec_credit_in(peer_vec_credit[5]),
    .link_east1_sca_credit_in(peer_sca_credit[5]),
    .link_east1_ctl_credit_in(peer_ctl_credit[5]),
    .link_east1_up_in(peer_up[5]),
    .link_west0_vec_valid_out(cluster_vec_valid[6]),
    .link_west0_vec_data_out(cluster_vec_data[6]),
    .link_west0_sca_valid_out(cluster_sca_valid[6]),
    .link_west0_sca_data_out(cluster_sca_data[6]),
    .link_west0_ctl_valid_out(cluster_ctl_valid[6]),
    .link_west0_ctl_token_out(cluster_ctl_token[6]),
    .link_west0_vec_credit_out(cluster_vec_credit[6]),
    .link_west0_sca_credit_out(cluster_sca_credit[6]),
    .link_west0_ctl_credit_out(cluster_ctl_credit[6]),
    .link_west0_up_out(cluster_up[6]),
    .link_west0_vec_valid_in(peer_vec_valid[6]),
    .link_west0_vec_data_in(peer_vec_data[6]),
    .link_west0_sca_valid_in(peer_sca_valid[6]),
    .link_west0_sca_data_in(peer_sca_data[6]),
    .link_west0_ctl_valid_in(peer_ctl_valid[6]),
    .link_west0_ctl_token_in(peer_ctl_token[6]),
    .link_west0_vec_credit_in(peer_vec_credit[6]),
    .link_west0_sca_credit_in(peer_sca_credit[6]),
    .link_west0_ctl_credit_in(peer_ctl_credit[6]),
    .link_west0_up_in(peer_up[6]),
    .link_west1_vec_valid_out(cluster_vec_valid[7]),
    .link_west1_vec_data_out(cluster_vec_data[7]),
    .link_west1_sca_valid_out(cluster_sca_valid[7]),
    .link_west1_sca_data_out(cluster_sca_data[7]),
    .link_west1_ctl_valid_out(cluster_ctl_valid[7]),
    .link_west1_ctl_token_out(cluster_ctl_token[7]),
    .link_west1_vec_credit_out(cluster_vec_credit[7]),
    .link_west1_sca_credit_out(cluster_sca_credit[7]),
    .link_west1_ctl_credit_out(cluster_ctl_credit[7]),
    .link_west1_up_out(cluster_up[7]),
    .link_west1_vec_valid_in(peer_vec_valid[7]),
    .link_west1_vec_data_in(peer_vec_data[7]),
    .link_west1_sca_valid_in(peer_sca_valid[7]),
    .link_west1_sca_data_in(peer_sca_data[7]),
    .link_west1_ctl_valid_in(peer_ctl_valid[7]),
    .link_west1_ctl_token_in(peer_ctl_token[7]),
    .link_west1_vec_credit_in(peer_vec_credit[7]),
    .link_west1_sca_credit_in(peer_sca_credit[7]),
    .link_west1_ctl_credit_in(peer_ctl_credit[7]),
    .link_west1_up_in(peer_up[7])
  );

  rdc_axi_memory memory (
    .clk(clk),
    .reset(memory_reset),
    .test_mode(test_mode),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(memory_awready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(memory_wready),
    .bid(memory_bid),
    .bresp(memory_bresp),
    .bvalid(memory_bvalid),
    .bready(m_axi_bready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(memory_arready),
    .rid(memory_rid),
    .rdata(memory_rdata),
    .rresp(memory_rresp),
    .rlast(memory_rlast),
    .rvalid(memory_rvalid),
    .rready(m_axi_rready)
  );

  // Pause the link checks from test mode to the end of the next core reset, because shifting may load any value
  bit link_reset_seen = 0;

  always @(posedge clk or posedge test_mode) begin
    if (test_mode) begin
      if (link_checks) note("link checks paused until the next core reset");
      link_checks = 0;
      link_reset_seen = 0;
    end else if (!link_checks && !rst_n) begin
      link_reset_seen = 1;
    end else if (link_reset_seen && rst_n) begin
      link_checks = 1;
      link_reset_seen = 0;
      note("link checks resumed");
    end
  end

  for (genvar p = 0; p < LINKS; p++) begin : links
    logic                model_vec_valid;
    logic [VEC_BITS-1:0] model_vec_data;
    logic                model_sca_valid;
    logic [31:0]         model_sca_data;
    logic                model_ctl_valid;
    logic [7:0]          model_ctl_token;
    logic                model_vec_credit;
    logic                model_sca_credit;
    logic                model_ctl_credit;
    logic                model_up;
    logic [LINK_INPUT_BITS-1:0] model_inputs;

    assign model_inputs = {model_vec_valid, model_vec_data, model_sca_valid, model_sca_data, model_ctl_valid,
                           model_ctl_token, model_vec_credit, model_sca_credit, model_ctl_credit, model_up};
    assign {peer_vec_valid[p], peer_vec_data[p], peer_sca_valid[p], peer_sca_data[p], peer_ctl_valid[p],
            peer_ctl_token[p], peer_vec_credit[p], peer_sca_credit[p], peer_ctl_credit[p], peer_up[p]} =
      link_override ? override_inputs[p] : model_inputs;

    rdc_link_peer peer (
      .clk(clk),
      .reset(peer_reset[p]),
      .checking(link_checks && !test_mode),
      .link_number(p),
      .vec_valid_in(cluster_vec_valid[p]),
      .vec_data_in(cluster_vec_data[p]),
      .sca_valid_in(cluster_sca_valid[p]),
      .sca_data_in(cluster_sca_data[p]),
      .ctl_valid_in(cluster_ctl_valid[p]),
      .ctl_token_in(cluster_ctl_token[p]),
      .vec_credit_in(cluster_vec_credit[p]),
      .sca_credit_in(cluster_sca_credit[p]),
      .ctl_credit_in(cluster_ctl_credit[p]),
      .up_in(cluster_up[p]),
      .vec_valid_out(model_vec_valid),
      .vec_data_out(model_vec_data),
      .sca_valid_out(model_sca_valid),
      .sca_data_out(model_sca_data),
      .ctl_valid_out(model_ctl_valid),
      .ctl_token_out(model_ctl_token),
      .vec_credit_out(model_vec_credit),
      .sca_credit_out(model_sca_credit),
      .ctl_credit_out(model_ctl_credit),
      .up_out(model_up),
      .send_ready(peer_send_ready[p]),
      .send_data(peer_send_data[p]),
      .send_enable(peer_send_enable[p]),
      .pop_enable(peer_pop_enable[p]),
      .sent(peer_sent[p]),
      .popped(peer_popped[p]),
      .popped_data(peer_popped_data[p]),
      .popped_wait(peer_popped_wait[p]),
      .credit_taken(peer_credit_taken[p]),
      .error_count(peer_errors[p])
    );
  end

  // Core clock at the period of the run
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      clk = !clk_stopped;
      #((period_ps / 2) * 1ps);
      clk = 0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_run();
    end
  end

  // Sample the AXI4-Lite outputs before the edge, because clk_ctrl edges fall on clk edges
  always @(posedge clk) begin
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rresp = s_axil_rresp;
    seen_rdata = s_axil_rdata;
    check_lite_responses();
  end

  // AXI4-Lite responses: OKAY after each control reset, held while their valid is low

  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  bit         responses_known = 0;
  int         lite_release = 0;

  // Judge them 4 cycles after lite_rst_n rises, when the control reset has acted and no transfer can have ended yet.
  // Stop in test mode until the next reset, because shifting may load any value.
  // Forget the responses when test mode begins, which clk may not see
  always @(posedge test_mode) begin
    responses_known = 0;
    lite_release = 0;
  end

  function automatic void check_lite_responses();
    if (test_mode) begin
      responses_known = 0;
      lite_release = 0;
    end else if (!lite_rst_n) begin
      responses_known = 0;
      lite_release = 4;
    end else if (lite_release > 0) begin
      lite_release--;
      if (lite_release == 0) begin
        check(!seen_bvalid && seen_bresp == OKAY,
              $sformatf("after a control reset BVALID is %0b and BRESP %0d, expected 0 and OKAY", seen_bvalid, seen_bresp));
        check(!seen_rvalid && seen_rresp == OKAY,
              $sformatf("after a control reset RVALID is %0b and RRESP %0d, expected 0 and OKAY", seen_rvalid, seen_rresp));
        held_bresp = OKAY;
        held_rresp = OKAY;
        responses_known = 1;
      end
    end else if (responses_known) begin
      if (seen_bvalid) begin
        held_bresp = seen_bresp;
      end else if (seen_bresp != held_bresp) begin
        fail($sformatf("BRESP changed to %0d while BVALID was low, last response %0d", seen_bresp, held_bresp));
        held_bresp = seen_bresp;
      end
      if (seen_rvalid) begin
        held_rresp = seen_rresp;
      end else if (seen_rresp != held_rresp) begin
        fail($sformatf("RRESP changed to %0d while RVALID was low, last response %0d", seen_rresp, held_rresp));
        held_rresp = seen_rresp;
      end
    end
  endfunction

  // Reporting

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  function automatic int link_errors();
    int total;
    total = 0;
    foreach (peer_errors[link]) total += peer_errors[link];
    return total;
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + traffic.failures + memory.error_count + link_errors();
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Link peers

  // Exchange flits with the peer models between edges, each received flit with its arrival cycle
  always @(negedge clk) begin
    if (traffic == null) traffic = new();
    for (int link = 0; link < LINKS; link++) begin
      for (int network = 0; network < 3; network++) begin
        if (peer_sent[link][network]) begin
          traffic.waiting[link][network].drop_first();
          traffic.sent[link][network].push('0, cycle);
        end
        if (peer_popped[link][network]) begin
          traffic.received[link][network].push(peer_popped_data[link][network],
                                               cycle - longint'(peer_popped_wait[link][network]));
        end
        if (peer_credit_taken[link][network]) traffic.credits[link][network].push('0, cycle);
        peer_send_ready[link][network] = traffic.waiting[link][network].size() > 0;
        peer_send_data[link][network] = peer_send_ready[link][network] ? traffic.waiting[link][network].item(0) : '0;
        peer_send_enable[link][network] = !hold_send[link] && $urandom_range(99) < send_percent[link];
        peer_pop_enable[link][network] = !hold_pop[link] && !hold_network_pop[link][network] &&
                                         $urandom_range(99) < pop_percent[link];
      end
    end
  end

  function automatic void link_send(input int link, input int network, input logic [63:0] data);
    traffic.waiting[link][network].push((network == VECTOR) ? data & VECTOR_MASK : data, 0);
  endfunction

  function automatic int link_count(input int link, input int network);
    return traffic.received[link][network].size();
  endfunction

  function automatic logic [63:0] link_flit(input int link, input int network, input int index);
    return traffic.received[link][network].item(index);
  endfunction

  function automatic longint link_flit_cycle(input int link, input int network, input int index);
    return traffic.received[link][network].cycle_at(index);
  endfunction

  function automatic int link_waiting(input int link, input int network);
    return traffic.waiting[link][network].size();
  endfunction

  function automatic int link_sent_count(input int link, input int network);
    return traffic.sent[link][network].size();
  endfunction

  function automatic longint link_sent_cycle(input int link, input int network, input int index);
    return traffic.sent[link][network].cycle_at(index);
  endfunction

  function automatic int link_credit_count(input int link, input int network);
    return traffic.credits[link][network].size();
  endfunction

  function automatic longint link_credit_cycle(input int link, input int network, input int index);
    return traffic.credits[link][network].cycle_at(index);
  endfunction

  function automatic void link_hold(input int link, input bit pop, input bit send);
    hold_pop[link] = pop;
    hold_send[link] = send;
  endfunction

  function automatic void link_hold_network(input int link, input int network, input bit pop);
    hold_network_pop[link][network] = pop;
  endfunction

  function automatic void link_rates(input int link, input int pop, input int send);
    pop_percent[link] = pop;
    send_percent[link] = send;
  endfunction

  function automatic void link_clear(input int link);
    traffic.clear(link);
  endfunction

  function automatic void expect_flit(input int link, input int network, input logic [63:0] data);
    traffic.expected[link][network].push((network == VECTOR) ? data & VECTOR_MASK : data, 0);
  endfunction

  function automatic void clear_all_links();
    for (int link = 0; link < LINKS; link++) begin
      link_clear(link);
      link_hold(link, 0, 0);
      for (int network = 0; network < 3; network++) link_hold_network(link, network, 0);
      link_rates(link, 100, 100);
    end
  endfunction

  function automatic string link_name(input int link);
    return link_label(link);
  endfunction

  function automatic string network_name(input int network);
    return network_label(network);
  endfunction

  // Tile and switch side behind each edge link
  function automatic int link_tile(input int link);
    /*verilator no_inline_task*/
    if (link <= LINK_NORTH3) return 4 + link;
    if (link == LINK_EAST0) return 3;
    if (link == LINK_EAST1) return 7;
    if (link == LINK_WEST0) return 0;
    return 4;
  endfunction

  function automatic int link_side(input int link);
    /*verilator no_inline_task*/
    if (link <= LINK_NORTH3) return PORT_NORTH;
    if (link == LINK_EAST0 || link == LINK_EAST1) return PORT_EAST;
    return PORT_WEST;
  endfunction

  function automatic int link_column(input int link);
    /*verilator no_inline_task*/
    if (link <= LINK_NORTH3) return link;
    if (link == LINK_EAST0 || link == LINK_EAST1) return 3;
    return 0;
  endfunction

  initial begin
    for (int link = 0; link < LINKS; link++) link_rates(link, 100, 100);
  end

  // Time and resets

  // Set the test_mode pin alone, as a chip-level simulation would
  task automatic set_test_mode(input bit value);
    test_mode = value;
  endtask

  // Return a little after the next edge, where the bench changes its inputs
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #200ps;
  endtask

  task automatic start_run(input longint limit);
    watchdog_limit = limit;
    note($sformatf("start, clock period %0d ps, seed %0d", period_ps, seed));
    rst_n = 0;
    lite_rst_n = 0;
    memory_reset = 1;
    peer_reset = '1;
    step(12);
    memory_reset = 0;
    peer_reset = '0;
    rst_n = 1;
    lite_rst_n = 1;
    step(24);
    for (int link = 0; link < LINKS; link++) begin
      check(cluster_up[link], $sformatf("link %s not up 24 cycles after reset", link_name(link)));
    end
  endtask

  // AXI4-Lite master

  // Wait for the next clk edge that is also a clk_ctrl edge
  task automatic lite_edge();
    int count;
    count = 0;
    do begin
      step();
      count++;
      if (count > 16) begin
        fail("s_axil_phase stays low");
        return;
      end
    end while (!s_axil_phase);
  endtask

  task automatic serve_lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    int edges;
    address_done = 0;
    data_done = 0;
    edges = 0;
    response = 2'bxx;
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    while (!(address_done && data_done) && edges < 200) begin
      lite_edge();
      edges++;
      if (s_axil_awvalid && seen_awready) begin
        address_done = 1;
        s_axil_awvalid = 0;
        lite_write_accept = cycle;
      end
      if (s_axil_wvalid && seen_wready) begin
        data_done = 1;
        s_axil_wvalid = 0;
      end
    end
    while (address_done && data_done && edges < 200) begin
      lite_edge();
      edges++;
      if (seen_bvalid) begin
        response = seen_bresp;
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    if (edges >= 200) begin
      fail($sformatf("AXI4-Lite write to %h timed out (address taken %0b, data taken %0b)", address, address_done,
                     data_done));
    end
  endtask

  task automatic serve_lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int edges;
    address_done = 0;
    edges = 0;
    data = '0;
    response = 2'bxx;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    while (!address_done && edges < 200) begin
      lite_edge();
      edges++;
      if (seen_arready) begin
        address_done = 1;
        s_axil_arvalid = 0;
        lite_read_accept = cycle;
      end
    end
    while (address_done && edges < 200) begin
      lite_edge();
      edges++;
      if (seen_rvalid) begin
        data = seen_rdata;
        response = seen_rresp;
        break;
      end
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    if (edges >= 200) fail($sformatf("AXI4-Lite read of %h timed out (address taken %0b)", address, address_done));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    lite_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write %h to register %h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    check(response == OKAY, $sformatf("read of register %h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data == expected, $sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Tile configuration through the loader

  function automatic void config_clear();
    image.clear();
  endfunction

  function automatic void config_set(input int tile, input int address, input logic [31:0] value);
    image.set(tile, address, value);
  endfunction

  function automatic void config_or(input int tile, input int address, input logic [31:0] value);
    image.set(tile, address, image.words[tile][address] | value);
  endfunction

  function automatic logic [2:0] from(input int side);
    /*verilator no_inline_task*/
    return 3'(side + 1);
  endfunction

  function automatic void config_route(input int tile, input int network, input int side, input logic [2:0] source);
    if (!image.route(tile, network, side, source)) begin
      fail($sformatf("tile %0d %s output %0d would need two sources", tile, network_name(network), side));
    end
  endfunction

  function automatic logic [31:0] compute_word(input logic [3:0] opcode, input bit a_from_vector,
                                               input bit b_from_vector, input bit reduce, input int shift,
                                               input bit enable);
    /*verilator no_inline_task*/
    return {22'd0, enable, 2'(shift), reduce, b_from_vector, a_from_vector, opcode};
  endfunction

  function automatic logic [31:0] memory_word(input logic [1:0] banking, input bit write_enable,
                                              input bit read_enable, input int lane_stride);
    /*verilator no_inline_task*/
    return {16'd0, 8'(lane_stride), 4'd0, read_enable, write_enable, banking};
  endfunction

  function automatic logic [31:0] counter_word(input int count, input int stride);
    /*verilator no_inline_task*/
    return {5'd0, 11'(stride), 5'd0, 11'(count)};
  endfunction

  function automatic void config_pattern(input int tile, input bit write, input pattern_t pattern);
    config_set(tile, write ? CONFIG_WRITE_BASE : CONFIG_READ_BASE, 32'(pattern.base));
    for (int level = 0; level < 3; level++) begin
      config_set(tile, (write ? CONFIG_WRITE_COUNTER0 : CONFIG_READ_COUNTER0) + level,
                 counter_word(pattern.count[level], pattern.stride[level]));
    end
  endfunction

  // Pass both data networks straight through a column, stream port to north link
  function automatic void config_column_path(input int column);
    for (int row = 0; row < 2; row++) begin
      int tile;
      tile = 4 * row + column;
      config_route(tile, VECTOR, PORT_NORTH, SOURCE_SOUTH);
      config_route(tile, VECTOR, PORT_SOUTH, SOURCE_NORTH);
      config_route(tile, SCALAR, PORT_NORTH, SOURCE_SOUTH);
      config_route(tile, SCALAR, PORT_SOUTH, SOURCE_NORTH);
    end
  endfunction

  task automatic serve_config_load(input logic [39:0] address = IMAGE_ADDRESS);
    logic [31:0] status;
    longint start;
    status = '0;
    for (int beat = 0; beat < image.length; beat++) begin
      logic [255:0] line;
      for (int tile = 0; tile < TILES; tile++) line[32*tile +: 32] = image.words[tile][beat];
      memory.write_line(address + 40'(32 * beat), line, '1);
    end
    reg_write(REG_LOAD_ADDR_LO, address[31:0]);
    reg_write(REG_LOAD_ADDR_HI, 32'(address[39:32]));
    reg_write(REG_LOAD_COUNT, 32'(image.length));
    reg_write(REG_CTRL, 32'h1);
    step(4);
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (!(status[1] && !status[0]) && cycle - start < 8000);
    if (status[1] && !status[0]) note($sformatf("loaded %0d configuration words per tile", image.length));
    else fail($sformatf("configuration load not complete, STATUS %h", status));
  endtask

  // Stream channels

  function automatic logic [11:0] channel_register(input int channel, input logic [11:0] offset);
    /*verilator no_inline_task*/
    return REG_CHANNEL_BASE + 12'(REG_CHANNEL_SPAN * channel) + offset;
  endfunction

  task automatic serve_stream_setup(input int channel, input logic [39:0] base, input int count0, input int count1 = 1,
                              input logic [31:0] stride1 = 0, input int count2 = 1, input logic [31:0] stride2 = 0);
    reg_write(channel_register(channel, CH_BASE_LO), base[31:0]);
    reg_write(channel_register(channel, CH_BASE_HI), 32'(base[39:32]));
    reg_write(channel_register(channel, CH_COUNT0), 32'(count0));
    reg_write(channel_register(channel, CH_COUNT1), 32'(count1));
    reg_write(channel_register(channel, CH_STRIDE1), stride1);
    reg_write(channel_register(channel, CH_COUNT2), 32'(count2));
    reg_write(channel_register(channel, CH_STRIDE2), stride2);
  endtask

  task automatic stream_start(input int channel, input bit gather = 0);
    reg_write(channel_register(channel, CH_CTRL), {30'd0, gather, 1'b1});
  endtask

  task automatic serve_wait_streams(input logic [15:0] mask, input int timeout, output bit done);
    logic [31:0] busy;
    longint start;
    start = cycle;
    do begin
      reg_read(REG_STREAM_BUSY, busy);
    end while ((busy[15:0] & mask) != 0 && cycle - start < timeout);
    done = (busy[15:0] & mask) == 0;
    if (!done) fail($sformatf("stream channels %h still busy after %0d cycles", busy[15:0] & mask, timeout));
  endtask

  // Byte addresses of the beats that a channel's counters visit
  function automatic void beat_addresses(input logic [39:0] base, input int count0, input int count1,
                                         input logic [31:0] stride1, input int count2, input logic [31:0] stride2,
                                         output logic [39:0] addresses [$]);
    /*verilator no_inline_task*/
    addresses.delete();
    for (int outer = 0; outer < ((count2 == 0) ? 1 : count2); outer++) begin
      for (int run = 0; run < ((count1 == 0) ? 1 : count1); run++) begin
        for (int beat = 0; beat < ((count0 == 0) ? 1 : count0); beat++) begin
          addresses.push_back(base + 40'(outer) * 40'(stride2) + 40'(run) * 40'(stride1) + 40'(32 * beat));
        end
      end
    end
  endfunction

  function automatic logic [31:0] pattern_word(input logic [39:0] address);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = address[31:0] * 32'h9E37_79B1;
    return value ^ {address[39:32], 24'h5A_C3E1};
  endfunction

  function automatic logic [255:0] pattern_line(input logic [39:0] address);
    /*verilator no_inline_task*/
    logic [255:0] line;
    for (int word = 0; word < 8; word++) line[32*word +: 32] = pattern_word(address + 40'(4 * word));
    return line;
  endfunction

  function automatic void fill_pattern(input logic [39:0] base, input int bytes);
    for (int offset = 0; offset < bytes; offset += 32) memory.write_line(base + 40'(offset), pattern_line(base + 40'(offset)), '1);
  endfunction

  // Expect the flits that a load channel sends, lowest bits of each beat first
  function automatic void expect_load(input int link, input int network, input logic [39:0] base, input int count0,
                                      input int count1 = 1, input logic [31:0] stride1 = 0, input int count2 = 1,
                                      input logic [31:0] stride2 = 0);
    logic [39:0] addresses [$];
    beat_addresses(base, count0, count1, stride1, count2, stride2, addresses);
    foreach (addresses[i]) begin
      logic [255:0] line;
      line = memory.read_line(addresses[i]);
      if (network == VECTOR) begin
        for (int flit = 0; flit < FLITS_PER_BEAT; flit++) begin
          expect_flit(link, VECTOR, 64'(line[VEC_BITS*flit +: VEC_BITS]));
        end
      end else begin
        for (int flit = 0; flit < 8; flit++) expect_flit(link, SCALAR, 64'(line[32*flit +: 32]));
      end
    end
  endfunction

  function automatic logic [255:0] store_line(input logic [31:0] tag, input int beat);
    /*verilator no_inline_task*/
    logic [255:0] line;
    for (int word = 0; word < 8; word++) line[32*word +: 32] = {tag[15:0], 8'(beat), 8'(word)} ^ 32'h0F0F_0000;
    return line;
  endfunction

  // Send the flits of a store channel, whose beats store_line gives
  function automatic void send_store(input int link, input int network, input int beats, input logic [31:0] tag);
    for (int beat = 0; beat < beats; beat++) begin
      logic [255:0] line;
      line = store_line(tag, beat);
      if (network == VECTOR) begin
        for (int flit = 0; flit < FLITS_PER_BEAT; flit++) link_send(link, VECTOR, 64'(line[VEC_BITS*flit +: VEC_BITS]));
      end else begin
        for (int flit = 0; flit < 8; flit++) link_send(link, SCALAR, 64'(line[32*flit +: 32]));
      end
    end
  endfunction

  function automatic void check_store(input string what, input logic [39:0] base, input int count0,
                                      input int count1, input logic [31:0] stride1, input logic [31:0] tag);
    logic [39:0] addresses [$];
    int mismatches;
    mismatches = 0;
    beat_addresses(base, count0, count1, stride1, 1, 0, addresses);
    foreach (addresses[i]) begin
      logic [255:0] seen;
      logic [255:0] expected;
      seen = memory.read_line(addresses[i]);
      expected = store_line(tag, i);
      if (seen != expected) begin
        mismatches++;
        if (mismatches <= 3) fail($sformatf("%s beat %0d at %h: memory %h, expected %h", what, i, addresses[i], seen, expected));
      end
    end
    if (mismatches > 3) fail($sformatf("%s: %0d beats wrong in all", what, mismatches));
  endfunction

  // Wait for every expected flit, then compare them in order
  task automatic serve_check_expected(input string what, input int timeout);
    longint start;
    start = cycle;
    while (!traffic.complete() && cycle - start < timeout) step();
    step(24);
    traffic.compare(what, cycle);
    note($sformatf("%s checked", what));
  endtask

  task automatic wait_count(input int link, input int network, input int count, input int timeout, output bit done);
    longint start;
    start = cycle;
    while (link_count(link, network) < count && cycle - start < timeout) step();
    done = link_count(link, network) >= count;
  endtask

  function automatic bit read_hex(input string path, input int words);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(handle);
    for (int i = 0; i < 8192; i++) file_words[i] = 32'hDEAD_BEEF;
    $readmemh(path, file_words, 0, words - 1);
    return 1;
  endfunction

  // Services: each long task runs in one process and the tests call it through
  // a short wrapper, so that the simulator builds its body once

  int          write_issued = 0;
  int          write_done = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  int          read_issued = 0;
  int          read_done = 0;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          service_issued = 0;
  int          service_done = 0;
  int          service_command;
  string       service_text;
  longint      service_argument [7];
  bit          service_flag;

  localparam int SERVICE_CONFIG_LOAD = 1;
  localparam int SERVICE_STREAM_SETUP = 2;
  localparam int SERVICE_WAIT_STREAMS = 3;
  localparam int SERVICE_CHECK_EXPECTED = 4;

  initial forever begin
    wait (write_issued > write_done);
    serve_lite_write(write_address, write_data, write_strobe, write_response);
    write_done++;
  end

  initial forever begin
    wait (read_issued > read_done);
    serve_lite_read(read_address, read_data, read_response);
    read_done++;
  end

  initial forever begin
    wait (service_issued > service_done);
    case (service_command)
      SERVICE_CONFIG_LOAD: serve_config_load(service_argument[0]);
      SERVICE_STREAM_SETUP: serve_stream_setup(int'(service_argument[0]), service_argument[1], int'(service_argument[2]),
                                               int'(service_argument[3]), 32'(service_argument[4]),
                                               int'(service_argument[5]), 32'(service_argument[6]));
      SERVICE_WAIT_STREAMS: serve_wait_streams(16'(service_argument[0]), int'(service_argument[1]), service_flag);
      default: serve_check_expected(service_text, int'(service_argument[0]));
    endcase
    service_done++;
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int ticket;
    wait (write_issued == write_done);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_issued++;
    ticket = write_issued;
    wait (write_done >= ticket);
    response = write_response;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    wait (read_issued == read_done);
    read_address = address;
    read_issued++;
    ticket = read_issued;
    wait (read_done >= ticket);
    data = read_data;
    response = read_response;
  endtask

  task automatic call_service(input int command);
    int ticket;
    service_command = command;
    service_issued++;
    ticket = service_issued;
    wait (service_done >= ticket);
  endtask

  task automatic config_load(input logic [39:0] address = IMAGE_ADDRESS);
    service_argument[0] = longint'(address);
    call_service(SERVICE_CONFIG_LOAD);
  endtask

  task automatic stream_setup(input int channel, input logic [39:0] base, input int count0, input int count1 = 1,
                              input logic [31:0] stride1 = 0, input int count2 = 1, input logic [31:0] stride2 = 0);
    service_argument = '{channel, longint'(base), count0, count1, longint'(stride1), count2, longint'(stride2)};
    call_service(SERVICE_STREAM_SETUP);
  endtask

  task automatic wait_streams(input logic [15:0] mask, input int timeout, output bit done);
    service_argument[0] = mask;
    service_argument[1] = timeout;
    call_service(SERVICE_WAIT_STREAMS);
    done = service_flag;
  endtask

  task automatic check_expected(input string what, input int timeout);
    service_text = what;
    service_argument[0] = timeout;
    call_service(SERVICE_CHECK_EXPECTED);
  endtask

  // Arithmetic for expected values

  // Exact for magnitudes below 2^24
  function automatic logic [31:0] fp32_of_int(input int value);
    /*verilator no_inline_task*/
    logic [31:0] magnitude;
    int top;
    magnitude = (value < 0) ? 32'(-value) : 32'(value);
    top = 31;
    if (value == 0) return 32'h0;
    while (!magnitude[top]) top--;
    return {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
  endfunction

  function automatic logic [31:0] bf16_word(input int value);
    /*verilator no_inline_task*/
    logic [31:0] full;
    full = fp32_of_int(value);
    return {16'd0, full[31:16]};
  endfunction

  function automatic logic [31:0] alu_result(input logic [3:0] opcode, input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    case (opcode)
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SHL: return a << b[4:0];
      OP_SHR: return a >> b[4:0];
      OP_SRA: return 32'($signed(a) >>> b[4:0]);
      OP_MIN: return ($signed(a) < $signed(b)) ? a : b;
      OP_MAX: return ($signed(a) > $signed(b)) ? a : b;
      OP_CMPLT: return ($signed(a) < $signed(b)) ? 32'd1 : 32'd0;
      OP_CMPEQ: return (a == b) ? 32'd1 : 32'd0;
      default: return a + b;
    endcase
  endfunction

  // Sustained matrix multiply

  task automatic test_workload();
    logic [31:0] c_upper [4][WORK_BLOCKS*WORK_M*LANES];
    logic [31:0] c_lower [4][WORK_BLOCKS*WORK_M*LANES];
    logic [15:0] busy_mask;
    bit done;
    int mismatches;
    longint first_read;
    longint last_response;
    real lane_ops;
    real rate;
    busy_mask = '0;
    mismatches = 0;

    start_run(80000);

    // Place A, B and the expected C from the reference model
    // Keep the loops over columns and result words rolled, because Verilator would otherwise copy their
    // bodies into this process once for each pass, which slows its C++ compile several times over.
    if (read_hex("tests/cases/workload_a_lower.hex", WORK_M * WORK_K)) begin
      for (int i = 0; i < WORK_M * WORK_K; i++) memory.write_word(WORK_A_LOWER + 40'(4 * i), file_words[i]);
    end
    if (read_hex("tests/cases/workload_a_upper.hex", WORK_M * WORK_K)) begin
      for (int i = 0; i < WORK_M * WORK_K; i++) memory.write_word(WORK_A_UPPER + 40'(4 * i), file_words[i]);
    end
    /*verilator unroll_disable*/
    for (int column = 0; column < 4; column++) begin
      if (read_hex($sformatf("tests/cases/workload_b_col%0d.hex", column), WORK_BLOCKS * WORK_K * LANES)) begin
        for (int i = 0; i < WORK_BLOCKS * WORK_K * LANES; i++) begin
          memory.write_word(WORK_B + 40'(column * 'h1000 + 4 * i), file_words[i]);
        end
      end
      if (read_hex($sformatf("tests/cases/workload_c_upper_col%0d.hex", column), WORK_BLOCKS * WORK_M * LANES)) begin
        for (int i = 0; i < WORK_BLOCKS * WORK_M * LANES; i++) c_upper[column][i] = file_words[i];
      end
      if (read_hex($sformatf("tests/cases/workload_c_lower_col%0d.hex", column), WORK_BLOCKS * WORK_M * LANES)) begin
        for (int i = 0; i < WORK_BLOCKS * WORK_M * LANES; i++) c_lower[column][i] = file_words[i];
      end
    end

    // Route A along the rows and B up the columns, results down to the stream ports
    config_clear();
    /*verilator unroll_disable*/
    for (int column = 0; column < 4; column++) begin
      int lower;
      int upper;
      lower = column;
      upper = 4 + column;
      config_route(lower, VECTOR, PORT_LOCAL, SOURCE_SOUTH);
      config_route(lower, VECTOR, PORT_NORTH, SOURCE_SOUTH);
      config_route(lower, VECTOR, PORT_SOUTH, SOURCE_NORTH);
      config_route(lower, SCALAR, PORT_SOUTH, SOURCE_LOCAL);
      config_route(upper, VECTOR, PORT_LOCAL, SOURCE_SOUTH);
      config_route(upper, VECTOR, PORT_SOUTH, SOURCE_LOCAL);
      if (column == 0) begin
        config_route(lower, SCALAR, PORT_LOCAL, SOURCE_SOUTH);
        config_route(lower, SCALAR, PORT_EAST, SOURCE_SOUTH);
      end else begin
        config_route(lower, SCALAR, PORT_LOCAL, SOURCE_WEST);
        if (column < 3) config_route(lower, SCALAR, PORT_EAST, SOURCE_WEST);
      end
      if (column == 3) begin
        config_route(lower, SCALAR, PORT_NORTH, SOURCE_SOUTH);
        config_route(upper, SCALAR, PORT_LOCAL, SOURCE_SOUTH);
        config_route(upper, SCALAR, PORT_WEST, SOURCE_SOUTH);
      end else begin
        config_route(upper, SCALAR, PORT_LOCAL, SOURCE_EAST);
        if (column > 0) config_route(upper, SCALAR, PORT_WEST, SOURCE_EAST);
      end
      config_set(lower, CONFIG_LOCAL, LOCAL_RESULT_SCALAR);
      for (int row = 0; row < 2; row++) begin
        int tile;
        tile = 4 * row + column;
        config_set(tile, CONFIG_COMPUTE, compute_word(OP_FMAC, 0, 0, 0, 0, 1));
        config_set(tile, CONFIG_ACCUMULATE, WORK_K);
        config_set(tile, CONFIG_MEMORY, memory_word(BANKING_LINEAR, 1, 1, 0));
        config_set(tile, CONFIG_WRITE_COUNTER0, counter_word(WORK_K, LANES));
        config_set(tile, CONFIG_READ_COUNTER0, counter_word(WORK_K, LANES));
        config_set(tile, CONFIG_READ_COUNTER1, counter_word(WORK_M, 0));
      end
    end
    config_load();

    // Set up every channel, then start them together
    memory.latency = 8;
    memory.latency_spread = 4;
    memory.address_ready_percent = 90;
    memory.write_ready_percent = 90;
    memory.response_percent = 95;
    memory.reorder = 1;

    // Let +ideal_memory answer at once, to separate the cluster's own limits from the memory's
    if ($test$plusargs("ideal_memory")) begin
      memory.latency = 1;
      memory.latency_spread = 0;
      memory.address_ready_percent = 100;
      memory.write_ready_percent = 100;
      memory.response_percent = 100;
    end
    void'($value$plusargs("memory_latency=%d", memory.latency));
    for (int column = 0; column < 4; column++) begin
      stream_setup(4 * column + CHANNEL_VECTOR_LOAD, WORK_B + 40'(column * 'h1000), WORK_BLOCKS * WORK_K * LANES * 4 / 32);
      stream_setup(4 * column + CHANNEL_VECTOR_STORE, WORK_C_UPPER + 40'(column * 'h1000),
                   WORK_BLOCKS * WORK_M * LANES * 4 / 32);
      stream_setup(4 * column + CHANNEL_SCALAR_STORE, WORK_C_LOWER + 40'(column * 'h1000),
                   WORK_BLOCKS * WORK_M * LANES * 4 / 32);
      busy_mask |= 16'(4'b1101 << (4 * column));
    end
    stream_setup(CHANNEL_SCALAR_LOAD, WORK_A_LOWER, WORK_M * WORK_K / 8, WORK_BLOCKS, 0);
    stream_setup(12 + CHANNEL_SCALAR_LOAD, WORK_A_UPPER, WORK_M * WORK_K / 8, WORK_BLOCKS, 0);
    busy_mask |= 16'h2002;
    memory.clear_records();
    for (int column = 0; column < 4; column++) stream_start(4 * column + CHANNEL_VECTOR_LOAD);
    stream_start(CHANNEL_SCALAR_LOAD);
    stream_start(12 + CHANNEL_SCALAR_LOAD);
    for (int column = 0; column < 4; column++) begin
      stream_start(4 * column + CHANNEL_VECTOR_STORE);
      stream_start(4 * column + CHANNEL_SCALAR_STORE);
    end
    note("streams started");

    wait_streams(busy_mask, 60000, done);

    // Throughput from the first stream read to the last write response
    first_read = memory.first_stream_ar;
    last_response = memory.last_b;
    lane_ops = real'(TILES * LANES * WORK_M * WORK_K * WORK_BLOCKS);
    rate = (last_response > first_read) ? lane_ops / real'(last_response - first_read + 1) : 0.0;
    note($sformatf("%0.0f lane operations in %0d cycles", lane_ops, last_response - first_read + 1));
    $display("FIGURE lane_ops_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE workload_start_ns %0.1f", real'(first_read) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(last_response) * period_ns);
    check(rate >= 0.875 * TILES * LANES,
          $sformatf("%0.3f lane operations per cycle, below 7/8 of %0d", rate, TILES * LANES));

    // Compare every result word
    /*verilator unroll_disable*/
    for (int column = 0; column < 4; column++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < WORK_BLOCKS * WORK_M * LANES; i++) begin
        logic [31:0] upper;
        logic [31:0] lower;
        upper = memory.read_word(WORK_C_UPPER + 40'(column * 'h1000 + 4 * i));
        lower = memory.read_word(WORK_C_LOWER + 40'(column * 'h1000 + 4 * i));
        if (upper != c_upper[column][i]) begin
          mismatches++;
          if (mismatches <= 6) fail($sformatf("upper C column %0d word %0d (block %0d row %0d lane %0d) is %h, expected %h",
                                              column, i, i / (WORK_M * LANES), (i / LANES) % WORK_M, i % LANES, upper,
                                              c_upper[column][i]));
        end
        if (lower != c_lower[column][i]) begin
          mismatches++;
          if (mismatches <= 6) fail($sformatf("lower C column %0d word %0d (block %0d row %0d lane %0d) is %h, expected %h",
                                              column, i, i / (WORK_M * LANES), (i / LANES) % WORK_M, i % LANES, lower,
                                              c_lower[column][i]));
        end
      end
    end
    if (mismatches > 6) fail($sformatf("%0d result words wrong in all", mismatches));
    note($sformatf("%0d result words compared", 2 * 4 * WORK_BLOCKS * WORK_M * LANES));
  endtask

  // Compute unit: floating point cases of the model, integer operations

  function automatic void compute_tile(input int link, input logic [3:0] opcode, input bit a_from_vector,
                                       input bit b_from_vector, input bit reduce, input int shift, input bit enable,
                                       input bit result_scalar, input int accumulate);
    compute_tile_at(link_tile(link), link_side(link), opcode, a_from_vector, b_from_vector, reduce, shift, enable,
                    result_scalar, accumulate);
  endfunction

  function automatic void compute_tile_at(input int tile, input int side, input logic [3:0] opcode,
                                          input bit a_from_vector, input bit b_from_vector, input bit reduce,
                                          input int shift, input bit enable, input bit result_scalar,
                                          input int accumulate);
    config_route(tile, VECTOR, PORT_LOCAL, from(side));
    config_route(tile, SCALAR, PORT_LOCAL, from(side));
    config_route(tile, result_scalar ? SCALAR : VECTOR, side, SOURCE_LOCAL);
    config_set(tile, CONFIG_LOCAL, LOCAL_VEC_TO_COMPUTE | (result_scalar ? LOCAL_RESULT_SCALAR : 32'd0));
    config_set(tile, CONFIG_COMPUTE, compute_word(opcode, a_from_vector, b_from_vector, reduce, shift, enable));
    config_set(tile, CONFIG_ACCUMULATE, 32'(accumulate));
  endfunction

  // Build a two-lane flit, of which a narrower vector keeps the low lanes
  function automatic logic [63:0] lanes_of(input logic [31:0] lane1, input logic [31:0] lane0);
    /*verilator no_inline_task*/
    return 64'({lane1, lane0});
  endfunction

  function automatic logic [63:0] rotate_lanes(input logic [63:0] flit, input int shift);
    /*verilator no_inline_task*/
    logic [63:0] rotated;
    rotated = '0;
    for (int lane = 0; lane < LANES; lane++) rotated[32*((lane + shift) % LANES) +: 32] = flit[32*lane +: 32];
    return rotated;
  endfunction

  // Take the reduced sum from the vector file, or lane 0 alone for one lane
  function automatic logic [31:0] fmac_reduced(input logic [95:0] results);
    /*verilator no_inline_task*/
    return (LANES == 1) ? results[31:0] : results[95:64];
  endfunction

  task automatic test_compute();
    logic [95:0] fmul_cases [256];
    logic [95:0] fmac_cases [128];
    logic [63:0] lane_results;
    logic [31:0] operand_a [$];
    logic [31:0] operand_b [$];
    int links_used [6];
    links_used = '{LINK_NORTH0, LINK_NORTH1, LINK_NORTH2, LINK_NORTH3, LINK_WEST0, LINK_EAST0};

    start_run(60000);
    for (int i = 0; i < 256; i++) fmul_cases[i] = '1;
    for (int i = 0; i < 128; i++) fmac_cases[i] = '1;
    if (read_hex("tests/cases/fmul_vectors.hex", 1)) $readmemh("tests/cases/fmul_vectors.hex", fmul_cases);
    if (read_hex("tests/cases/fmac_vectors.hex", 1)) $readmemh("tests/cases/fmac_vectors.hex", fmac_cases);

    // FMUL on two tiles, FMAC with and without reduction and lane shift on four
    config_clear();
    compute_tile(LINK_NORTH0, OP_FMUL, 1, 0, 0, 0, 1, 0, 1);
    compute_tile(LINK_EAST0, OP_FMUL, 1, 0, 0, 0, 1, 1, 1);
    compute_tile(LINK_NORTH1, OP_FMAC, 1, 0, 0, 0, 1, 0, 7);
    compute_tile(LINK_NORTH2, OP_FMAC, 1, 0, 1, 0, 1, 1, 7);
    compute_tile(LINK_NORTH3, OP_FMAC, 1, 0, 0, 1, 1, 1, 7);
    compute_tile(LINK_WEST0, OP_FMAC, 1, 0, 1, 0, 1, 0, 7);
    config_load();
    clear_all_links();

    // Upper operand bits are ignored, so fill them in lane 1 and in B
    for (int i = 0; i < 256; i++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] product;
      logic [31:0] noise;
      a = fmul_cases[i][95:64];
      b = fmul_cases[i][63:32];
      product = fmul_cases[i][31:0];
      noise = $urandom();
      for (int k = 0; k < 2; k++) begin
        int link;
        link = (k == 0) ? LINK_NORTH0 : LINK_EAST0;
        link_send(link, VECTOR, lanes_of({noise[31:16], a[15:0]}, a));
        link_send(link, SCALAR, 64'({noise[15:0], b[15:0]}));
      end
      expect_flit(LINK_NORTH0, VECTOR, lanes_of(product, product));
      for (int lane = 0; lane < LANES; lane++) expect_flit(LINK_EAST0, SCALAR, 64'(product));
    end
    for (int j = 0; j < 16; j++) begin
      logic [95:0] results;
      results = fmac_cases[8 * j + 7];
      for (int k = 0; k < 7; k++) begin
        logic [95:0] operands;
        operands = fmac_cases[8 * j + k];
        foreach (links_used[i]) begin
          if (links_used[i] != LINK_NORTH0 && links_used[i] != LINK_EAST0) begin
            link_send(links_used[i], VECTOR, lanes_of(operands[95:64], operands[63:32]));
            link_send(links_used[i], SCALAR, 64'(operands[31:0]));
          end
        end
      end
      expect_flit(LINK_NORTH1, VECTOR, lanes_of(results[63:32], results[31:0]));
      expect_flit(LINK_NORTH2, SCALAR, 64'(fmac_reduced(results)));
      lane_results = rotate_lanes(results[63:0], 1);
      for (int lane = 0; lane < LANES; lane++) expect_flit(LINK_NORTH3, SCALAR, 64'(lane_results[32*lane +: 32]));
      expect_flit(LINK_WEST0, VECTOR, lanes_of(32'd0, fmac_reduced(results)));
    end
    check_expected("FMUL cases and FMAC accumulations", 4000);

    // Integer operands, edge cases first
    for (int i = 0; i < 24; i++) begin
      case (i)
        0: begin operand_a.push_back(32'h0); operand_b.push_back(32'h0); end
        1: begin operand_a.push_back(32'h1); operand_b.push_back(32'hFFFF_FFFF); end
        2: begin operand_a.push_back(32'h7FFF_FFFF); operand_b.push_back(32'h1); end
        3: begin operand_a.push_back(32'h8000_0000); operand_b.push_back(32'hFFFF_FFFF); end
        4: begin operand_a.push_back(32'h8000_0000); operand_b.push_back(32'd31); end
        5: begin operand_a.push_back(32'hFFFF_FFFF); operand_b.push_back(32'd33); end
        6: begin operand_a.push_back(32'h1234_5678); operand_b.push_back(32'h1234_5678); end
        7: begin operand_a.push_back(32'hFFFF_FFFB); operand_b.push_back(32'd7); end
        8: begin operand_a.push_back(32'd7); operand_b.push_back(32'hFFFF_FFFB); end
        9: begin operand_a.push_back(32'hC000_0001); operand_b.push_back(32'hFFFF_FFE4); end
        default: begin operand_a.push_back($urandom()); operand_b.push_back($urandom()); end
      endcase
    end

    // Reach the lower row through the upper tiles, FMUL first, then minimum and maximum
    for (int load = 0; load < 2; load++) begin
      config_clear();
      for (int column = 0; column < 4; column++) begin
        for (int network = VECTOR; network <= SCALAR; network++) begin
          config_route(4 + column, network, PORT_SOUTH, SOURCE_NORTH);
          config_route(4 + column, network, PORT_NORTH, SOURCE_SOUTH);
        end
        if (load == 0) compute_tile_at(column, PORT_NORTH, OP_FMUL, 1, 0, 0, 0, 1, column % 2, 1);
        else compute_tile_at(column, PORT_NORTH, (column % 2 == 0) ? OP_MIN : OP_MAX, 1, 0, 0, 0, 1, 0, 1);
      end
      config_load();
      clear_all_links();
      if (load == 0) begin
        for (int i = 0; i < 256; i++) begin
          for (int column = 0; column < 4; column++) begin
            link_send(LINK_NORTH0 + column, VECTOR, 64'(fmul_cases[i][95:64]));
            link_send(LINK_NORTH0 + column, SCALAR, 64'(fmul_cases[i][63:32]));
            expect_flit(LINK_NORTH0 + column, (column % 2 == 0) ? VECTOR : SCALAR, 64'(fmul_cases[i][31:0]));
          end
        end
        check_expected("FMUL cases on the lower row", 4000);
      end else begin
        foreach (operand_a[n]) begin
          for (int column = 0; column < 4; column++) begin
            logic [3:0] opcode;
            opcode = (column % 2 == 0) ? OP_MIN : OP_MAX;
            link_send(LINK_NORTH0 + column, VECTOR, 64'(operand_a[n]));
            link_send(LINK_NORTH0 + column, SCALAR, 64'(operand_b[n]));
            link_send(LINK_NORTH0 + column, VECTOR, 64'(operand_b[n]));
            link_send(LINK_NORTH0 + column, SCALAR, 64'(operand_a[n]));
            expect_flit(LINK_NORTH0 + column, VECTOR, 64'(alu_result(opcode, operand_a[n], operand_b[n])));
            expect_flit(LINK_NORTH0 + column, VECTOR, 64'(alu_result(opcode, operand_b[n], operand_a[n])));
          end
        end
        check_expected("minimum and maximum on the lower row", 2000);
      end
    end

    // Integer operations, six opcodes per load
    for (int load = 0; load < 3; load++) begin
      logic [3:0] opcodes [6];
      config_clear();
      if (load < 2) begin
        for (int i = 0; i < 6; i++) begin
          opcodes[i] = 4'(6 * load + i);
          compute_tile(links_used[i], opcodes[i], 1, 0, 0, 0, 1, 0, 1);
        end
      end else begin
        compute_tile(LINK_NORTH0, 4'd14, 1, 0, 0, 0, 1, 0, 1);
        compute_tile(LINK_NORTH1, 4'd15, 1, 0, 0, 0, 1, 0, 1);
        compute_tile(LINK_NORTH2, OP_ADD, 1, 1, 0, 0, 1, 0, 1);
        compute_tile(LINK_NORTH3, OP_SUB, 1, 0, 0, 1, 1, 0, 1);
        compute_tile(LINK_WEST0, OP_CMPEQ, 1, 0, 0, 0, 1, 1, 1);
        compute_tile(LINK_EAST0, OP_ADD, 1, 0, 0, 0, 0, 0, 1);
      end
      config_load();
      clear_all_links();
      foreach (operand_a[n]) begin
        logic [31:0] a0;
        logic [31:0] a1;
        logic [31:0] b;
        a0 = operand_a[n];
        a1 = (n % 3 == 0) ? operand_b[n] : ~operand_a[n] + 32'(n);
        b = operand_b[n];
        foreach (links_used[i]) begin
          int link;
          link = links_used[i];
          if (load == 2 && link == LINK_EAST0 && n >= 3) continue;
          link_send(link, VECTOR, lanes_of(a1, a0));
          if (!(load == 2 && link == LINK_NORTH2)) link_send(link, SCALAR, 64'(b));
          if (load < 2) begin
            expect_flit(link, VECTOR, lanes_of(alu_result(opcodes[i], a1, b), alu_result(opcodes[i], a0, b)));
          end else if (link == LINK_NORTH0 || link == LINK_NORTH1) begin
            expect_flit(link, VECTOR, lanes_of(a1 + b, a0 + b));
          end else if (link == LINK_NORTH2) begin
            expect_flit(link, VECTOR, lanes_of(a1 + a1, a0 + a0));
          end else if (link == LINK_NORTH3) begin
            expect_flit(link, VECTOR, rotate_lanes(lanes_of(a1 - b, a0 - b), 1));
          end else if (link == LINK_WEST0) begin
            lane_results = lanes_of(alu_result(OP_CMPEQ, a1, b), alu_result(OP_CMPEQ, a0, b));
            for (int lane = 0; lane < LANES; lane++) expect_flit(link, SCALAR, 64'(lane_results[32*lane +: 32]));
          end
        end
      end
      if (load < 2) check_expected($sformatf("integer opcodes %0d to %0d", 6 * load, 6 * load + 5), 2000);
      else check_expected("reserved opcodes, shared vector operand, lane shift, scalar results, disabled unit", 2000);
    end
  endtask

  // Memory unit banking and buffer swap

  function automatic pattern_t make_pattern(input int base, input int count0, input int stride0, input int count1 = 1,
                                            input int stride1 = 0, input int count2 = 1, input int stride2 = 0);
    /*verilator no_inline_task*/
    pattern_t pattern;
    pattern.base = base;
    pattern.count = '{count0, count1, count2};
    pattern.stride = '{stride0, stride1, stride2};
    return pattern;
  endfunction

  function automatic int visit_count(input pattern_t pattern);
    /*verilator no_inline_task*/
    int visits;
    visits = 1;
    foreach (pattern.count[level]) visits *= (pattern.count[level] == 0) ? 1 : pattern.count[level];
    return visits;
  endfunction

  function automatic void visit_addresses(input pattern_t pattern, input int size, output int addresses [$]);
    /*verilator no_inline_task*/
    addresses.delete();
    for (int c2 = 0; c2 < ((pattern.count[2] == 0) ? 1 : pattern.count[2]); c2++) begin
      for (int c1 = 0; c1 < ((pattern.count[1] == 0) ? 1 : pattern.count[1]); c1++) begin
        for (int c0 = 0; c0 < ((pattern.count[0] == 0) ? 1 : pattern.count[0]); c0++) begin
          int address;
          address = pattern.base + c0 * pattern.stride[0] + c1 * pattern.stride[1] + c2 * pattern.stride[2];
          addresses.push_back(((address % size) + size) % size);
        end
      end
    end
  endfunction

  function automatic void lane_location(input int banking, input int lane, input int word, output int bank,
                                        output int row);
    /*verilator no_inline_task*/
    if (banking == BANKING_DUPLICATED) begin
      bank = ((lane == 0) ? 0 : 2) + word % 2;
      row = word / 2;
    end else begin
      bank = word % 4;
      row = word / 4;
    end
  endfunction

  // Model one buffer: write a pass of flits, then expect the flits of a read pass
  function automatic void expect_buffer(input int link, input int banking, input int lane_stride,
                                        input pattern_t write_pattern, input logic [63:0] write_flits [$],
                                        input pattern_t read_pattern);
    logic [31:0] banks [BANKS][SRAM_WORDS];
    bit written [BANKS][SRAM_WORDS];
    int size;
    int writes [$];
    int reads [$];
    size = (banking == BANKING_DUPLICATED) ? BUFFER_WORDS / 2 : BUFFER_WORDS;
    foreach (written[bank, row]) written[bank][row] = 0;
    visit_addresses(write_pattern, size, writes);
    visit_addresses(read_pattern, size, reads);
    foreach (writes[visit]) begin
      int used_banks [$];
      for (int lane = 0; lane < LANES; lane++) begin
        int offset;
        int word;
        logic [31:0] value;
        int bank;
        int row;
        offset = (banking == BANKING_STRIDED) ? lane * lane_stride : lane;
        word = (writes[visit] + offset) % size;
        value = write_flits[visit][32*lane +: 32];
        if (banking == BANKING_DUPLICATED) begin
          for (int copy = 0; copy < 2; copy++) begin
            lane_location(banking, copy, word, bank, row);
            banks[bank][row] = value;
            written[bank][row] = 1;
          end
        end else begin
          lane_location(banking, lane, word, bank, row);
          if (bank inside {used_banks}) continue;
          used_banks.push_back(bank);
          banks[bank][row] = value;
          written[bank][row] = 1;
        end
      end
    end
    foreach (reads[visit]) begin
      logic [63:0] flit;
      int lower_word [BANKS];
      bit bank_taken [BANKS];
      flit = '0;
      bank_taken = '{default: 0};
      for (int lane = 0; lane < LANES; lane++) begin
        int offset;
        int word;
        int bank;
        int row;
        offset = (banking == BANKING_STRIDED) ? lane * lane_stride : lane;
        word = (reads[visit] + offset) % size;
        lane_location(banking, lane, word, bank, row);
        if (banking != BANKING_DUPLICATED && bank_taken[bank]) begin
          word = lower_word[bank];
          lane_location(banking, lane, word, bank, row);
        end
        bank_taken[bank] = 1;
        lower_word[bank] = word;
        if (!written[bank][row]) fail($sformatf("bench reads unwritten word %0d of link %s", word, link_name(link)));
        flit[32*lane +: 32] = banks[bank][row];
      end
      expect_flit(link, VECTOR, flit);
    end
  endfunction

  function automatic void banking_tile(input int link, input int banking, input int lane_stride,
                                       input pattern_t write_pattern, input pattern_t read_pattern,
                                       input logic [31:0] local_bits);
    int tile;
    int side;
    tile = link_tile(link);
    side = link_side(link);
    config_route(tile, VECTOR, PORT_LOCAL, from(side));
    config_route(tile, VECTOR, side, SOURCE_LOCAL);
    config_set(tile, CONFIG_LOCAL, LOCAL_READ_TO_SWITCH | local_bits);
    config_set(tile, CONFIG_MEMORY, memory_word(2'(banking), 1, 1, lane_stride));
    config_pattern(tile, 1, write_pattern);
    config_pattern(tile, 0, read_pattern);
  endfunction

  function automatic void send_pass(input int link, input int visits, input logic [15:0] tag, output logic [63:0] flits [$]);
    flits.delete();
    for (int visit = 0; visit < visits; visit++) begin
      logic [63:0] flit;
      flit = lanes_of({tag, 8'h80 | 8'(visit >> 8), 8'(visit)}, {tag, 8'(visit >> 8), 8'(visit)});
      flits.push_back(flit);
      link_send(link, VECTOR, flit);
    end
  endfunction

  task automatic test_banking();
    pattern_t linear_write;
    pattern_t linear_read;
    pattern_t strided_write;
    pattern_t strided_read;
    pattern_t conflict_write;
    pattern_t conflict_read;
    pattern_t duplicated_write;
    pattern_t duplicated_read;
    pattern_t nested;
    pattern_t token_pattern;
    pattern_t token_read;
    logic [63:0] flits [$];
    bit done;

    // Step the writes by the lane count, so the words that the reads visit are all written
    linear_write = make_pattern(0, 32 / LANES, LANES);
    linear_read = make_pattern(1, 8, 3, 0, 0, 2, 7);
    strided_write = make_pattern(0, 32 / LANES, LANES);
    strided_read = make_pattern(2, 13, 2, 2, 1);
    conflict_write = make_pattern(0, 16, 1);
    conflict_read = make_pattern(0, 16, 1);
    duplicated_write = make_pattern(496, 8 / LANES, LANES, 2, 8, 2, 16);
    duplicated_read = make_pattern(500, 12, 2, 2, 1);
    nested = make_pattern(10, 4, 4, 3, 16, 2, -60);
    token_pattern = make_pattern(100, 260, LANES);
    token_read = make_pattern(100, 0, 5, 260, LANES, 2, 0);

    start_run(30000);
    config_clear();
    banking_tile(LINK_NORTH0, BANKING_LINEAR, 0, linear_write, linear_read,
                 LOCAL_TOKENS_TO_SWITCH | LOCAL_READ_WAITS_TOKEN);
    config_route(link_tile(LINK_NORTH0), CONTROL, PORT_NORTH, SOURCE_LOCAL);
    config_route(link_tile(LINK_NORTH0), CONTROL, PORT_LOCAL, SOURCE_NORTH);
    banking_tile(LINK_NORTH1, BANKING_STRIDED, 3, strided_write, strided_read, LOCAL_TOKENS_TO_SWITCH);
    config_route(link_tile(LINK_NORTH1), CONTROL, PORT_NORTH, SOURCE_LOCAL);
    banking_tile(LINK_NORTH2, BANKING_STRIDED, 4, conflict_write, conflict_read, LOCAL_TOKENS_TO_SWITCH);
    config_route(link_tile(LINK_NORTH2), CONTROL, PORT_NORTH, SOURCE_LOCAL);
    banking_tile(LINK_NORTH3, BANKING_DUPLICATED, 0, duplicated_write, duplicated_read, 0);
    banking_tile(LINK_WEST0, BANKING_STRIDED, 2, nested, nested, LOCAL_READ_WAITS_TOKEN);
    config_route(link_tile(LINK_WEST0), CONTROL, PORT_LOCAL, SOURCE_WEST);
    banking_tile(LINK_EAST0, BANKING_LINEAR, 0, token_pattern, token_read, LOCAL_READ_WAITS_TOKEN);
    config_route(link_tile(LINK_EAST0), CONTROL, PORT_LOCAL, SOURCE_EAST);
    config_load();
    clear_all_links();

    // Queue six tokens for seven passes through both buffers of the linear tile
    for (int token = 0; token < 6; token++) link_send(LINK_NORTH0, CONTROL, 64'(token));
    for (int pass = 0; pass < 7; pass++) begin
      send_pass(LINK_NORTH0, visit_count(linear_write), 16'hA000 + 16'(pass), flits);
      expect_buffer(LINK_NORTH0, BANKING_LINEAR, 0, linear_write, flits, linear_read);
      expect_flit(LINK_NORTH0, CONTROL, 64'(pass % 2));
    end

    // Leave the buffer-ready tokens of two tiles unread for eight passes
    // Stop north2's vector consumer as well, so the reads of tile (1,2) fill its read-return queue.
    link_hold_network(LINK_NORTH1, CONTROL, 1);
    link_hold_network(LINK_NORTH2, CONTROL, 1);
    link_hold_network(LINK_NORTH2, VECTOR, 1);
    for (int pass = 0; pass < 8; pass++) begin
      send_pass(LINK_NORTH1, visit_count(strided_write), 16'hB000 + 16'(pass), flits);
      expect_buffer(LINK_NORTH1, BANKING_STRIDED, 3, strided_write, flits, strided_read);
      expect_flit(LINK_NORTH1, CONTROL, 64'(pass % 2));
      send_pass(LINK_NORTH2, visit_count(conflict_write), 16'hC000 + 16'(pass), flits);
      expect_buffer(LINK_NORTH2, BANKING_STRIDED, 4, conflict_write, flits, conflict_read);
      expect_flit(LINK_NORTH2, CONTROL, 64'(pass % 2));
    end

    // Single passes elsewhere
    send_pass(LINK_NORTH3, visit_count(duplicated_write), 16'hD000, flits);
    expect_buffer(LINK_NORTH3, BANKING_DUPLICATED, 0, duplicated_write, flits, duplicated_read);
    send_pass(LINK_WEST0, visit_count(nested), 16'hE000, flits);
    expect_buffer(LINK_WEST0, BANKING_STRIDED, 2, nested, flits, nested);
    send_pass(LINK_EAST0, visit_count(token_pattern), 16'hF000, flits);
    expect_buffer(LINK_EAST0, BANKING_LINEAR, 0, token_pattern, flits, token_read);

    // Drain the full queue at half rate, so later passes queue words too
    step(200);
    note("north2 vector consumer held for 200 cycles, now taking half the flits");
    link_hold_network(LINK_NORTH2, VECTOR, 0);
    link_rates(LINK_NORTH2, 50, 100);

    // Four tokens fill the link and two the queue, so the seventh write pass must wait
    wait_count(LINK_NORTH1, VECTOR, 6 * visit_count(strided_read), 3000, done);
    wait_count(LINK_NORTH2, VECTOR, 6 * visit_count(conflict_read), 3000, done);
    wait_count(LINK_NORTH0, VECTOR, 6 * visit_count(linear_read), 3000, done);
    step(150);
    check(link_count(LINK_NORTH1, VECTOR) == 6 * visit_count(strided_read),
          $sformatf("strided tile read %0d flits with its tokens held, expected six passes of %0d",
                    link_count(LINK_NORTH1, VECTOR), visit_count(strided_read)));
    check(link_count(LINK_NORTH2, VECTOR) == 6 * visit_count(conflict_read),
          $sformatf("conflict tile read %0d flits with its tokens held, expected six passes of %0d",
                    link_count(LINK_NORTH2, VECTOR), visit_count(conflict_read)));

    // Every tile that waits for a token must not read before it arrives
    check(link_count(LINK_NORTH0, VECTOR) == 6 * visit_count(linear_read),
          $sformatf("linear tile read %0d flits with six tokens, expected six passes of %0d",
                    link_count(LINK_NORTH0, VECTOR), visit_count(linear_read)));
    check(link_count(LINK_WEST0, VECTOR) == 0,
          $sformatf("nested tile read without its token (%0d flits)", link_count(LINK_WEST0, VECTOR)));
    check(link_count(LINK_EAST0, VECTOR) == 0,
          $sformatf("read pass started without its token (%0d flits)", link_count(LINK_EAST0, VECTOR)));
    link_send(LINK_NORTH0, CONTROL, 64'h6);
    link_send(LINK_WEST0, CONTROL, 64'hA5);
    link_send(LINK_EAST0, CONTROL, 64'h5A);
    link_hold_network(LINK_NORTH1, CONTROL, 0);
    link_hold_network(LINK_NORTH2, CONTROL, 0);
    check_expected("linear, strided, conflicting stride, duplicated, nested counters, buffer swap, token wait", 3000);
  endtask

  // Full-rate read stream and map operations

  function automatic real flit_rate(input int link, input int network, input string what);
    int count;
    longint first;
    longint last;
    real rate;
    count = link_count(link, network);
    if (count < 2) return 0.0;
    first = link_flit_cycle(link, network, 0);
    last = link_flit_cycle(link, network, count - 1);
    rate = real'(count) / real'(last - first + 1);
    note($sformatf("%s: %0d flits in %0d cycles", what, count, last - first + 1));
    return rate;
  endfunction

  task automatic test_full_rate();
    pattern_t fill;
    pattern_t sweep;
    logic [63:0] stream_flits [$];
    logic [63:0] map_flits [$];
    real rate;
    int tile;
    bit done;
    fill = make_pattern(0, 256, 2);
    sweep = make_pattern(0, 256, 2, 4, 0);

    start_run(30000);
    config_clear();

    // Read stream of tile (1,0): written from west1, read out to north0
    tile = link_tile(LINK_NORTH0);
    config_route(tile, VECTOR, PORT_LOCAL, SOURCE_WEST);
    config_route(tile, VECTOR, PORT_NORTH, SOURCE_LOCAL);
    config_set(tile, CONFIG_LOCAL, LOCAL_READ_TO_SWITCH);
    config_set(tile, CONFIG_MEMORY, memory_word(BANKING_LINEAR, 1, 1, 0));
    config_pattern(tile, 1, fill);
    config_pattern(tile, 0, sweep);

    // Map of tile (1,3): A read from memory written from east1, B from north3
    tile = link_tile(LINK_NORTH3);
    config_route(tile, VECTOR, PORT_LOCAL, SOURCE_EAST);
    config_route(tile, SCALAR, PORT_LOCAL, SOURCE_NORTH);
    config_route(tile, VECTOR, PORT_NORTH, SOURCE_LOCAL);
    config_set(tile, CONFIG_MEMORY, memory_word(BANKING_LINEAR, 1, 1, 0));
    config_pattern(tile, 1, fill);
    config_pattern(tile, 0, sweep);
    config_set(tile, CONFIG_COMPUTE, compute_word(OP_ADD, 0, 0, 0, 0, 1));

    // Map of tile (1,1) with both operands from north1
    compute_tile(LINK_NORTH1, OP_XOR, 1, 0, 0, 0, 1, 0, 1);
    config_load();
    clear_all_links();

    send_pass(LINK_WEST1, 256, 16'h5100, stream_flits);
    expect_buffer(LINK_NORTH0, BANKING_LINEAR, 0, fill, stream_flits, sweep);
    send_pass(LINK_EAST1, 256, 16'h5300, map_flits);
    for (int i = 0; i < 1024; i++) begin
      logic [31:0] b;
      logic [63:0] a;
      b = $urandom();
      a = map_flits[i % 256];
      link_send(LINK_NORTH3, SCALAR, 64'(b));
      expect_flit(LINK_NORTH3, VECTOR, lanes_of(a[63:32] + b, a[31:0] + b));
    end
    for (int i = 0; i < 1024; i++) begin
      logic [63:0] a;
      logic [31:0] b;
      a = {$urandom(), $urandom()};
      b = $urandom();
      link_send(LINK_NORTH1, VECTOR, a);
      link_send(LINK_NORTH1, SCALAR, 64'(b));
      expect_flit(LINK_NORTH1, VECTOR, lanes_of(a[63:32] ^ b, a[31:0] ^ b));
    end
    wait_count(LINK_NORTH0, VECTOR, 1024, 6000, done);
    wait_count(LINK_NORTH3, VECTOR, 1024, 3000, done);
    wait_count(LINK_NORTH1, VECTOR, 1024, 3000, done);

    rate = flit_rate(LINK_NORTH0, VECTOR, "read stream to the switch");
    $display("FIGURE read_stream_per_cycle %0.3f", rate);
    check(rate >= 0.95, $sformatf("read stream ran at %0.3f flits per cycle, below 0.95", rate));
    rate = flit_rate(LINK_NORTH3, VECTOR, "map with A from the read-return queue");
    $display("FIGURE map_memory_per_cycle %0.3f", rate);
    check(rate >= 0.95, $sformatf("map with A from memory ran at %0.3f results per cycle, below 0.95", rate));
    rate = flit_rate(LINK_NORTH1, VECTOR, "map with both operands from the link");
    $display("FIGURE map_link_per_cycle %0.3f", rate);
    check(rate >= 0.95, $sformatf("map from the link ran at %0.3f results per cycle, below 0.95", rate));
    check_expected("read stream and map operations", 100);
  endtask

  // One tile of a column a block behind the other

  task automatic test_buffer_lag();
    localparam int K = 16;
    localparam int M = 3;
    localparam int BLOCKS = 4;
    int b_values [BLOCKS][K][LANES];
    int a_lower [BLOCKS][M][K];
    int a_upper [BLOCKS][M][K];
    logic [63:0] upper_flit;
    int lower;
    int upper;
    bit done;
    lower = 0;
    upper = 4;

    start_run(30000);

    // Keep the loops over blocks rolled, so that this process holds one copy of each body
    /*verilator unroll_disable*/
    for (int block = 0; block < BLOCKS; block++) begin
      for (int k = 0; k < K; k++) begin
        for (int lane = 0; lane < LANES; lane++) b_values[block][k][lane] = $urandom_range(15) - 7;
        for (int m = 0; m < M; m++) begin
          a_lower[block][m][k] = $urandom_range(15) - 7;
          a_upper[block][m][k] = $urandom_range(15) - 7;
        end
      end
    end

    // B enters (0,0) from west0 and is multicast to both memory units
    config_clear();
    config_route(lower, VECTOR, PORT_LOCAL, SOURCE_WEST);
    config_route(lower, VECTOR, PORT_NORTH, SOURCE_WEST);
    config_route(lower, SCALAR, PORT_LOCAL, SOURCE_WEST);
    config_route(lower, SCALAR, PORT_WEST, SOURCE_LOCAL);
    config_route(lower, CONTROL, PORT_WEST, SOURCE_LOCAL);
    config_set(lower, CONFIG_LOCAL, LOCAL_RESULT_SCALAR | LOCAL_TOKENS_TO_SWITCH);
    config_route(upper, VECTOR, PORT_LOCAL, SOURCE_SOUTH);
    config_route(upper, VECTOR, PORT_NORTH, SOURCE_LOCAL);
    config_route(upper, SCALAR, PORT_LOCAL, SOURCE_NORTH);
    config_route(upper, CONTROL, PORT_NORTH, SOURCE_LOCAL);
    config_set(upper, CONFIG_LOCAL, LOCAL_TOKENS_TO_SWITCH);
    for (int row = 0; row < 2; row++) begin
      int tile;
      tile = 4 * row;
      config_set(tile, CONFIG_COMPUTE, compute_word(OP_FMAC, 0, 0, 0, 0, 1));
      config_set(tile, CONFIG_ACCUMULATE, K);
      config_set(tile, CONFIG_MEMORY, memory_word(BANKING_LINEAR, 1, 1, 0));
      config_set(tile, CONFIG_WRITE_COUNTER0, counter_word(K, LANES));
      config_set(tile, CONFIG_READ_COUNTER0, counter_word(K, LANES));
      config_set(tile, CONFIG_READ_COUNTER1, counter_word(M, 0));
    end
    config_load();
    clear_all_links();

    // Small integers keep every product and sum exact
    /*verilator unroll_disable*/
    for (int block = 0; block < BLOCKS; block++) begin
      for (int k = 0; k < K; k++) begin
        logic [63:0] flit;
        flit = '0;
        for (int lane = 0; lane < LANES; lane++) flit[32*lane +: 32] = bf16_word(b_values[block][k][lane]);
        link_send(LINK_WEST0, VECTOR, flit);
      end
      for (int m = 0; m < M; m++) begin
        int lower_sum [LANES];
        int upper_sum [LANES];
        lower_sum = '{default: 0};
        upper_sum = '{default: 0};
        for (int k = 0; k < K; k++) begin
          link_send(LINK_WEST0, SCALAR, 64'(bf16_word(a_lower[block][m][k])));
          for (int lane = 0; lane < LANES; lane++) begin
            lower_sum[lane] += a_lower[block][m][k] * b_values[block][k][lane];
            upper_sum[lane] += a_upper[block][m][k] * b_values[block][k][lane];
          end
        end
        upper_flit = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          expect_flit(LINK_WEST0, SCALAR, 64'(fp32_of_int(lower_sum[lane])));
          upper_flit[32*lane +: 32] = fp32_of_int(upper_sum[lane]);
        end
        expect_flit(LINK_NORTH0, VECTOR, upper_flit);
      end
      expect_flit(LINK_WEST0, CONTROL, 64'(block % 2));
      expect_flit(LINK_NORTH0, CONTROL, 64'(block % 2));
    end

    // Release A for the upper tile one block after the lower tile finishes the next
    /*verilator unroll_disable*/
    for (int block = 0; block < BLOCKS; block++) begin
      int target;
      target = (block + 2 <= BLOCKS) ? (block + 2) * M * LANES : BLOCKS * M * LANES;
      wait_count(LINK_WEST0, SCALAR, target, 3000, done);
      check(done, $sformatf("lower tile did not finish block %0d while the upper tile waited", block + 1));
      if (block + 2 < BLOCKS) begin
        step(60);
        check(link_count(LINK_WEST0, SCALAR) == target,
              $sformatf("lower tile ran %0d results into block %0d with the upper tile two blocks behind",
                        link_count(LINK_WEST0, SCALAR) - target, block + 2));
      end
      check(link_count(LINK_NORTH0, VECTOR) <= block * M,
            $sformatf("upper tile made %0d results before its A for block %0d", link_count(LINK_NORTH0, VECTOR), block));
      note($sformatf("lower tile through block %0d, releasing A of block %0d to the upper tile",
                     target / (M * LANES) - 1, block));
      for (int m = 0; m < M; m++) begin
        for (int k = 0; k < K; k++) link_send(LINK_NORTH0, SCALAR, 64'(bf16_word(a_upper[block][m][k])));
      end
    end
    check_expected("column with the upper tile a block behind", 3000);
  endtask

  // Gather through the coalescer

  function automatic logic [39:0] gather_word(input int index);
    /*verilator no_inline_task*/
    return GATHER_BASE + 40'd4 + 40'(4 * index);
  endfunction

  function automatic void gather_request(input int link, input int index);
    link_send(link, SCALAR, 64'(index));
    expect_flit(link, SCALAR, 64'(memory.read_word(gather_word(index))));
  endfunction

  function automatic void config_gather_paths();
    config_clear();
    for (int column = 0; column < 4; column++) begin
      config_route(4 + column, SCALAR, PORT_SOUTH, SOURCE_NORTH);
      config_route(4 + column, SCALAR, PORT_NORTH, SOURCE_SOUTH);
      config_route(column, SCALAR, PORT_SOUTH, SOURCE_NORTH);
      config_route(column, SCALAR, PORT_NORTH, SOURCE_SOUTH);
    end
  endfunction

  // Most line fills (ID 9) outstanding at once, a response in the cycle of a request counted as done
  function automatic int line_fills_outstanding();
    int issued;
    int answered;
    int next;
    int most;
    issued = 0;
    answered = 0;
    next = 0;
    most = 0;
    foreach (memory.ar_log[i]) begin
      if (memory.ar_log[i].id == AXI_ID_COALESCER) begin
        issued++;
        while (next < memory.r_done_log.size() && memory.r_done_log[next].cycle <= memory.ar_log[i].cycle) begin
          if (memory.r_done_log[next].id == AXI_ID_COALESCER) answered++;
          next++;
        end
        if (issued - answered > most) most = issued - answered;
      end
    end
    return most;
  endfunction

  task automatic gather_start(input int column, input int requests);
    stream_setup(4 * column + CHANNEL_SCALAR_LOAD, GATHER_BASE + 40'd4, requests);
    stream_start(4 * column + CHANNEL_SCALAR_LOAD, 1);
  endtask

  task automatic test_gather();
    bit done;
    int joined;
    int refilled;
    int first_refill;
    int fills;
    joined = 0;
    refilled = 0;
    first_refill = -1;

    start_run(40000);
    fill_pattern(GATHER_BASE, 'h10000);
    config_gather_paths();
    config_load();
    clear_all_links();
    memory.clear_records();

    // Back-to-back requests to one line share one fill
    memory.latency = 20;
    gather_start(0, 7);
    for (int j = 0; j < 7; j++) gather_request(LINK_NORTH0, 32 + j);
    check_expected("back-to-back gathers to one line", 1000);
    fills = memory.line_fills(gather_word(32));
    check(fills == 1, $sformatf("seven back-to-back gathers to one line made %0d line fills", fills));

    // Four ports ask for one line in the same cycle
    for (int column = 0; column < 4; column++) begin
      gather_start(column, 1);
      link_hold(LINK_NORTH0 + column, 0, 1);
      gather_request(LINK_NORTH0 + column, 64 + column);
    end
    for (int column = 0; column < 4; column++) link_hold(LINK_NORTH0 + column, 0, 0);
    check_expected("four ports gathering from one line at once", 1000);
    fills = memory.line_fills(gather_word(64));
    check(fills == 1, $sformatf("four simultaneous gathers to one line made %0d line fills", fills));
    wait_streams(16'h2222, 500, done);

    // Sweep the gap between two requests to one line across the moment its entry frees
    memory.latency = 6;
    gather_start(1, 82);
    for (int gap = 0; gap <= 40; gap++) begin
      int line;
      line = 100 + gap;
      gather_request(LINK_NORTH1, 8 * line);
      step(gap);
      gather_request(LINK_NORTH1, 8 * line + 5);
      wait_count(LINK_NORTH1, SCALAR, 2 * (gap + 1), 300, done);
      check(done, $sformatf("gather pair with gap %0d not answered", gap));
      step(12);
      fills = memory.line_fills(gather_word(8 * line));
      if (fills == 1) begin
        joined++;
      end else if (fills == 2) begin
        refilled++;
        if (first_refill < 0) first_refill = gap;
      end else begin
        fail($sformatf("gather pair with gap %0d made %0d line fills", gap, fills));
      end
      if (gap == 0) check(fills == 1, "back-to-back pair made a second line fill");
      if (gap == 40) check(fills == 2, "pair 40 cycles apart shared a line fill after the data had been answered");
    end
    note($sformatf("gap sweep: %0d pairs joined one fill, %0d refilled, first refill at gap %0d", joined, refilled,
                   first_refill));
    check_expected("gap sweep across an entry that frees", 500);

    // More distinct lines than entries, with slow memory and the four ports started together
    memory.latency = 40;
    memory.clear_records();
    for (int column = 0; column < 4; column++) begin
      stream_setup(4 * column + CHANNEL_SCALAR_LOAD, GATHER_BASE + 40'd4, 8);
      for (int j = 0; j < 8; j++) gather_request(LINK_NORTH0 + column, 8 * (300 + 8 * column + j) + column);
    end
    for (int column = 0; column < 4; column++) stream_start(4 * column + CHANNEL_SCALAR_LOAD, 1);
    check_expected("32 distinct lines through 16 entries", 3000);
    fills = line_fills_outstanding();
    note($sformatf("at most %0d line fills outstanding", fills));
    check(fills <= 16, $sformatf("%0d line fills outstanding with 16 coalescer entries", fills));
    check(fills == 16, $sformatf("only %0d line fills outstanding, so no new line waited for a free entry", fills));
    for (int line = 300; line < 332; line++) begin
      fills = memory.line_fills(gather_word(8 * line));
      check(fills == 1, $sformatf("line %0d fetched %0d times", line, fills));
    end
    wait_streams(16'h2222, 500, done);

    // Send one index more than the count on every port, from a base far above 4 GB
    memory.latency = 6;
    fill_pattern(HIGH_REGION, 'h1000);
    for (int column = 0; column < 4; column++) begin
      stream_setup(4 * column + CHANNEL_SCALAR_LOAD, HIGH_REGION + 40'd4, 3);
      stream_start(4 * column + CHANNEL_SCALAR_LOAD, 1);
      for (int j = 0; j < 4; j++) begin
        int index;
        index = 8 * column + 9 * j;
        link_send(LINK_NORTH0 + column, SCALAR, 64'(index));
        if (j < 3) expect_flit(LINK_NORTH0 + column, SCALAR, 64'(memory.read_word(HIGH_REGION + 40'(4 + 4 * index))));
      end
    end
    wait_streams(16'h2222, 1000, done);
    check(done, "gathers of three indices did not end with a fourth index waiting");
    step(100);
    check_expected("three of four indices on every port", 500);

    // Let a gather of one take the waiting index
    for (int column = 0; column < 4; column++) begin
      stream_setup(4 * column + CHANNEL_SCALAR_LOAD, HIGH_REGION + 40'd4, 1);
      stream_start(4 * column + CHANNEL_SCALAR_LOAD, 1);
      expect_flit(LINK_NORTH0 + column, SCALAR, 64'(memory.read_word(HIGH_REGION + 40'(4 + 4 * (8 * column + 27)))));
    end
    check_expected("index left for the next gather", 500);
    wait_streams(16'h2222, 500, done);
    check(done, "gathers of one index did not end");
  endtask

  // Dense load and store channels, and a stalled consumer

  task automatic test_streams();
    logic [31:0] busy;
    bit done;

    start_run(40000);
    fill_pattern(LOAD_REGION, 'h8000);
    fill_pattern(HIGH_REGION, 'h8000);
    config_clear();
    for (int column = 0; column < 4; column++) config_column_path(column);
    config_load();
    clear_all_links();
    memory.latency = 5;
    memory.latency_spread = 6;
    memory.address_ready_percent = 70;
    memory.write_ready_percent = 70;
    memory.response_percent = 80;
    memory.reorder = 1;

    // Every channel kind on every port, with nested counters and a 4 KB crossing on port 0
    for (int column = 0; column < 4; column++) begin
      logic [39:0] load_base;
      logic [39:0] store_base;
      load_base = LOAD_REGION + 40'(column * 'h2000) + ((column == 0) ? 40'hFE0 : 40'h0);
      store_base = STORE_REGION + 40'(column * 'h2000);
      stream_setup(4 * column + CHANNEL_VECTOR_LOAD, load_base, 3, 2, 'h100, 2, 'h400);
      expect_load(LINK_NORTH0 + column, VECTOR, load_base, 3, 2, 'h100, 2, 'h400);
      stream_setup(4 * column + CHANNEL_SCALAR_LOAD, HIGH_REGION + 40'(column * 'h2000 + 'h1800), 3, 2, 'h100);
      expect_load(LINK_NORTH0 + column, SCALAR, HIGH_REGION + 40'(column * 'h2000 + 'h1800), 3, 2, 'h100);
      stream_setup(4 * column + CHANNEL_VECTOR_STORE, store_base, 4, 2, 'h200);
      send_store(LINK_NORTH0 + column, VECTOR, 8, 32'(16'h7100 + column));
      stream_setup(4 * column + CHANNEL_SCALAR_STORE, store_base + 40'h1000, 3);
      send_store(LINK_NORTH0 + column, SCALAR, 3, 32'(16'h7200 + column));
    end
    for (int channel = 0; channel < STREAM_CHANNELS; channel++) stream_start(channel);
    wait_streams(16'hFFFF, 6000, done);
    check_expected("all sixteen channels", 500);
    for (int column = 0; column < 4; column++) begin
      check_store($sformatf("vector store of port %0d", column), STORE_REGION + 40'(column * 'h2000), 4, 2, 'h200,
                  32'(16'h7100 + column));
      check_store($sformatf("scalar store of port %0d", column), STORE_REGION + 40'(column * 'h2000 + 'h1000), 3, 1, 0,
                  32'(16'h7200 + column));
    end

    // Port 0's consumer stops while port 3 streams and port 1 waits for store data
    clear_all_links();
    memory.clear_records();
    link_hold(LINK_NORTH0, 1, 0);
    stream_setup(CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'h4000, 32);
    expect_load(LINK_NORTH0, VECTOR, LOAD_REGION + 40'h4000, 32);
    stream_setup(12 + CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'h6000, 32);
    expect_load(LINK_NORTH3, VECTOR, LOAD_REGION + 40'h6000, 32);
    stream_setup(12 + CHANNEL_VECTOR_STORE, STORE_REGION + 40'h6800, 8);
    send_store(LINK_NORTH3, VECTOR, 8, 32'h7330);
    stream_setup(4 + CHANNEL_VECTOR_STORE, STORE_REGION + 40'h2800, 4);
    stream_start(CHANNEL_VECTOR_LOAD);
    stream_start(4 + CHANNEL_VECTOR_STORE);
    stream_start(12 + CHANNEL_VECTOR_LOAD);
    stream_start(12 + CHANNEL_VECTOR_STORE);
    wait_streams(16'h5000, 4000, done);
    check(done, "port 3 did not finish while port 0's consumer was stalled");
    reg_read(REG_STREAM_BUSY, busy);
    check(busy[0] && busy[6], $sformatf("STREAM_BUSY %h, expected port 0 load and port 1 store still running", busy));
    check(memory.aw_count[2] == 0, "port 1 vector store sent a write address before it held the data");
    note("port 3 finished with port 0 stalled; releasing port 0 and sending port 1 store data");
    send_store(LINK_NORTH1, VECTOR, 4, 32'h7140);
    link_hold(LINK_NORTH0, 0, 0);
    wait_streams(16'h5041, 4000, done);
    check_expected("stalled consumer", 500);
    check_store("port 3 store beside the stall", STORE_REGION + 40'h6800, 8, 1, 0, 32'h7330);
    check_store("port 1 store after its data", STORE_REGION + 40'h2800, 4, 1, 0, 32'h7140);
  endtask

  // AXI4-Lite registers, responses and the loader

  function automatic int loader_beats(output bit ordered, input logic [39:0] start);
    int beats;
    logic [39:0] next;
    beats = 0;
    next = start;
    ordered = 1;
    foreach (memory.ar_log[i]) begin
      if (memory.ar_log[i].id == AXI_ID_LOADER) begin
        if (memory.ar_log[i].address != next || memory.ar_log[i].length > LOADER_MAX_BURST) ordered = 0;
        next = memory.ar_log[i].address + 40'(32 * memory.ar_log[i].length);
        beats += memory.ar_log[i].length;
      end
    end
    return beats;
  endfunction

  task automatic wait_load_done();
    logic [31:0] status;
    longint start;
    start = cycle;
    step(4);
    do begin
      reg_read(REG_STATUS, status);
    end while (!(status[1] && !status[0]) && cycle - start < 8000);
    check(status[1] && !status[0], $sformatf("load not complete, STATUS %h", status));
  endtask

  task automatic test_registers();
    logic [11:0] read_only [3];
    logic [11:0] unmapped [5];
    logic [11:0] offsets [7];
    logic [31:0] masks [7];
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [39:0] image_address;
    longint load_start;
    longint load_end;
    bit ordered;
    bit done;
    int beats;
    int moved;
    read_only = '{REG_STATUS, REG_STREAM_BUSY, REG_ERROR};
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h300, 12'hFFC};
    offsets = '{CH_BASE_LO, CH_BASE_HI, CH_COUNT0, CH_COUNT1, CH_STRIDE1, CH_COUNT2, CH_STRIDE2};
    masks = '{32'hFFFF_FFFF, 32'hFF, 32'hFFFF, 32'hFFFF, 32'hFFFF_FFE0, 32'hFFFF, 32'hFFFF_FFE0};
    image_address = IMAGE_ADDRESS + 40'hF80;

    start_run(60000);

    // Reset values
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_STREAM_BUSY, 32'h0, "STREAM_BUSY after reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR after reset");
    reg_expect(REG_CTRL, 32'h0, "CTRL reads");
    reg_expect(REG_LOAD_ADDR_LO, 32'h0, "LOAD_ADDR_LO after reset");
    reg_expect(REG_LOAD_ADDR_HI, 32'h0, "LOAD_ADDR_HI after reset");
    reg_expect(REG_LOAD_COUNT, 32'h0, "LOAD_COUNT after reset");
    for (int channel = 0; channel < STREAM_CHANNELS; channel++) begin
      reg_expect(channel_register(channel, CH_CTRL), 32'h0, "CH_CTRL reads");
      foreach (offsets[i]) reg_expect(channel_register(channel, offsets[i]), 32'h0, "channel register after reset");
    end
    note("reset values checked");

    // Implemented bits of every writable register
    reg_write(REG_LOAD_ADDR_LO, '1);
    reg_expect(REG_LOAD_ADDR_LO, 32'hFFFF_FFE0, "LOAD_ADDR_LO width");
    reg_write(REG_LOAD_ADDR_HI, '1);
    reg_expect(REG_LOAD_ADDR_HI, 32'hFF, "LOAD_ADDR_HI width");
    reg_write(REG_LOAD_COUNT, '1);
    reg_expect(REG_LOAD_COUNT, 32'h1FF, "LOAD_COUNT width");
    for (int channel = 0; channel < STREAM_CHANNELS; channel++) begin
      foreach (offsets[i]) begin
        reg_write(channel_register(channel, offsets[i]), '1);
        reg_expect(channel_register(channel, offsets[i]), masks[i], "channel register width");
      end
      reg_write(channel_register(channel, CH_CTRL), 32'h0);
      reg_expect(REG_STREAM_BUSY, 32'h0, "STREAM_BUSY after a CH_CTRL write of zero");
    end
    note("register widths checked");

    // Byte strobes, ignored address bits, read-only registers and unmapped addresses
    reg_write(REG_LOAD_ADDR_LO, 32'h0);
    lite_write(REG_LOAD_ADDR_LO, 32'hA5A5_A5A0, 4'b0101, response);
    check(response == OKAY, "write with partial strobes not OKAY");
    reg_expect(REG_LOAD_ADDR_LO, 32'h00A5_00A0, "write with strobes 0101");
    lite_write(REG_LOAD_ADDR_LO | 12'h3, 32'h0000_1240, 4'hF, response);
    check(response == OKAY, "write with address bits [1:0] set not OKAY");
    reg_expect(REG_LOAD_ADDR_LO, 32'h0000_1240, "write with address bits [1:0] set");
    foreach (read_only[i]) begin
      lite_write(read_only[i], '1, 4'hF, response);
      check(response == SLVERR, $sformatf("write to read-only %h answered %0d, expected SLVERR", read_only[i], response));
    end
    reg_expect(REG_STATUS, 32'h0, "STATUS after a refused write");
    reg_expect(REG_ERROR, 32'h0, "ERROR after a refused write");
    foreach (unmapped[i]) begin
      lite_read(unmapped[i], data, response);
      check(response == DECERR && data == 0,
            $sformatf("read of unmapped %h answered %0d with %h, expected DECERR and zero", unmapped[i], response, data));
      lite_write(unmapped[i], '1, 4'hF, response);
      check(response == DECERR, $sformatf("write to unmapped %h answered %0d, expected DECERR", unmapped[i], response));
    end
    reg_expect(REG_LOAD_ADDR_LO, 32'h0000_1240, "LOAD_ADDR_LO after unmapped writes");
    reg_expect(REG_LOAD_COUNT, 32'h1FF, "LOAD_COUNT after unmapped writes");
    note("strobes, read-only and unmapped addresses checked");

    // Alternate byte strobes on every writable register kind, with channel 9 for the channel registers
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      logic [31:0] mask;
      if (i == 0) begin
        address = REG_LOAD_ADDR_LO;
        mask = 32'hFFFF_FFE0;
      end else if (i == 1) begin
        address = REG_LOAD_ADDR_HI;
        mask = 32'hFF;
      end else if (i == 2) begin
        address = REG_LOAD_COUNT;
        mask = 32'h1FF;
      end else begin
        address = channel_register(9, offsets[i - 3]);
        mask = masks[i - 3];
      end
      reg_write(address, 32'h0);
      lite_write(address, '1, 4'b1010, response);
      check(response == OKAY, $sformatf("write to %h with strobes 1010 answered %0d", address, response));
      reg_expect(address, mask & 32'hFF00_FF00, "all ones with strobes 1010");
      lite_write(address, '0, 4'b0101, response);
      reg_expect(address, mask & 32'hFF00_FF00, "zeros with strobes 0101");
      lite_write(address, '1, 4'b0101, response);
      reg_expect(address, mask, "all ones with strobes 0101");
    end
    reg_write(REG_LOAD_ADDR_LO, 32'h0000_1240);
    reg_write(REG_LOAD_COUNT, 32'h1FF);
    note("byte strobes checked on every register kind");

    // Each tile takes its own word of every beat, and the image crosses a 4 KB boundary
    config_clear();
    config_route(4, VECTOR, PORT_NORTH, SOURCE_NORTH);
    config_route(5, SCALAR, PORT_NORTH, SOURCE_NORTH);
    config_route(6, CONTROL, PORT_NORTH, SOURCE_NORTH);
    config_route(7, VECTOR, PORT_NORTH, SOURCE_NORTH);
    config_route(7, SCALAR, PORT_EAST, SOURCE_EAST);
    config_route(0, VECTOR, PORT_WEST, SOURCE_WEST);
    config_route(3, SCALAR, PORT_EAST, SOURCE_EAST);
    config_set(1, CONFIG_READ_COUNTER2, 32'h0);
    memory.clear_records();
    config_load(image_address);
    beats = loader_beats(ordered, image_address);
    check(beats == image.length && ordered,
          $sformatf("loader read %0d beats (ordered %0b), expected %0d in order", beats, ordered, image.length));
    clear_all_links();
    for (int i = 0; i < 3; i++) begin
      logic [63:0] flit;
      flit = 64'hC0DE_0000_0000_0000 | 64'(i);
      link_send(LINK_NORTH0, VECTOR, flit);
      expect_flit(LINK_NORTH0, VECTOR, flit);
      link_send(LINK_NORTH1, SCALAR, flit[31:0]);
      expect_flit(LINK_NORTH1, SCALAR, 64'(flit[31:0]));
      link_send(LINK_NORTH2, CONTROL, flit[7:0]);
      expect_flit(LINK_NORTH2, CONTROL, 64'(flit[7:0]));
      link_send(LINK_NORTH3, VECTOR, flit);
      expect_flit(LINK_NORTH3, VECTOR, flit);
      link_send(LINK_EAST1, SCALAR, flit[31:0]);
      expect_flit(LINK_EAST1, SCALAR, 64'(flit[31:0]));
      link_send(LINK_WEST0, VECTOR, flit);
      expect_flit(LINK_WEST0, VECTOR, flit);
      link_send(LINK_EAST0, SCALAR, flit[31:0]);
      expect_flit(LINK_EAST0, SCALAR, 64'(flit[31:0]));
    end
    check_expected("each tile's own configuration word", 500);

    // LOAD_COUNT of 0 acts as 1 and above 256 as 256, and the loader locks its registers
    memory.clear_records();
    reg_write(REG_LOAD_COUNT, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_load_done();
    beats = loader_beats(ordered, image_address);
    check(beats == 1, $sformatf("LOAD_COUNT 0 read %0d beats, expected 1", beats));
    memory.clear_records();
    memory.latency = 30;
    memory.address_ready_percent = 40;
    reg_write(REG_LOAD_COUNT, 32'd300);
    reg_expect(REG_LOAD_COUNT, 32'd300, "LOAD_COUNT of 300");
    reg_write(REG_CTRL, 32'h1);
    step(30);
    reg_read(REG_STATUS, status);
    check(status[0] && !status[1], $sformatf("STATUS %h during a load, expected load_busy and not config_done", status));
    lite_write(REG_LOAD_ADDR_LO, 32'h0000_4000, 4'hF, response);
    check(response == SLVERR, $sformatf("LOAD_ADDR_LO write during a load answered %0d, expected SLVERR", response));
    lite_write(REG_LOAD_COUNT, 32'h1, 4'hF, response);
    check(response == SLVERR, $sformatf("LOAD_COUNT write during a load answered %0d, expected SLVERR", response));
    lite_write(REG_CTRL, 32'h1, 4'hF, response);
    check(response == OKAY, $sformatf("load_start during a load answered %0d, expected OKAY", response));
    reg_expect(REG_LOAD_ADDR_LO, image_address[31:0], "LOAD_ADDR_LO after a refused write");
    wait_load_done();
    beats = loader_beats(ordered, image_address);
    check(beats == 256 && ordered, $sformatf("LOAD_COUNT 300 read %0d beats (ordered %0b), expected 256 once",
                                             beats, ordered));
    memory.latency = 4;
    memory.address_ready_percent = 100;
    note("loader counts and locks checked");

    // A running channel locks its registers and ignores a second start
    config_clear();
    config_column_path(0);
    config_column_path(3);
    config_load();
    clear_all_links();
    fill_pattern(LOAD_REGION, 'h4000);
    link_hold(LINK_NORTH0, 1, 0);
    stream_setup(CHANNEL_VECTOR_LOAD, LOAD_REGION, 8);
    expect_load(LINK_NORTH0, VECTOR, LOAD_REGION, 8);
    stream_start(CHANNEL_VECTOR_LOAD);
    step(40);
    reg_expect(REG_STREAM_BUSY, 32'h1, "STREAM_BUSY with port 0 load stalled");
    lite_write(channel_register(CHANNEL_VECTOR_LOAD, CH_BASE_LO), 32'h0123_4000, 4'hF, response);
    check(response == SLVERR, $sformatf("CH_BASE_LO write to a running channel answered %0d, expected SLVERR", response));
    reg_expect(channel_register(CHANNEL_VECTOR_LOAD, CH_BASE_LO), LOAD_REGION[31:0], "CH_BASE_LO of a running channel");
    lite_write(channel_register(CHANNEL_VECTOR_LOAD, CH_CTRL), 32'h1, 4'hF, response);
    check(response == OKAY, $sformatf("CH_CTRL start of a running channel answered %0d, expected OKAY", response));
    link_hold(LINK_NORTH0, 0, 0);
    wait_streams(16'h0001, 2000, done);
    check_expected("running channel with a refused write and a second start", 300);

    // The gather bit is ignored on a store channel
    stream_setup(CHANNEL_VECTOR_STORE, STORE_REGION, 1);
    stream_start(CHANNEL_VECTOR_STORE, 1);
    send_store(LINK_NORTH0, VECTOR, 1, 32'h7777);
    wait_streams(16'h0004, 2000, done);
    check_store("store channel started with the gather bit", STORE_REGION, 1, 1, 0, 32'h7777);

    // A load started while a stream runs stops the tiles until it completes
    link_rates(LINK_NORTH3, 30, 100);
    stream_setup(12 + CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'h2000, 32);
    expect_load(LINK_NORTH3, VECTOR, LOAD_REGION + 40'h2000, 32);
    stream_start(12 + CHANNEL_VECTOR_LOAD);
    step(60);
    memory.clear_records();
    config_load();
    load_start = cycle;
    foreach (memory.ar_log[i]) begin
      if (memory.ar_log[i].id == AXI_ID_LOADER && memory.ar_log[i].cycle < load_start) load_start = memory.ar_log[i].cycle;
    end
    load_end = memory.last_r[AXI_ID_LOADER];
    moved = 0;
    for (int i = 0; i < link_count(LINK_NORTH3, VECTOR); i++) begin
      longint at;
      at = link_flit_cycle(LINK_NORTH3, VECTOR, i);
      if (at > load_start + 3 && at <= load_end + 1) begin
        moved++;
        if (moved == 1) note($sformatf("flit %0d reached north3 at cycle %0d", i, at));
      end
    end
    check(moved == 0, $sformatf("%0d flits left the tiles while the loader ran (cycles %0d to %0d)", moved, load_start,
                                load_end));
    wait_streams(16'h1000, 4000, done);
    check_expected("stream across a second configuration load", 300);

    // Error responses set sticky bits until cleared
    memory.error_low = LOAD_REGION + 40'h3000;
    memory.error_high = LOAD_REGION + 40'h3100;
    stream_setup(CHANNEL_SCALAR_LOAD, LOAD_REGION + 40'h3000, 1);
    expect_load(LINK_NORTH0, SCALAR, LOAD_REGION + 40'h3000, 1);
    stream_start(CHANNEL_SCALAR_LOAD);
    wait_streams(16'h0002, 2000, done);
    check_expected("load answered with SLVERR", 300);
    reg_expect(REG_ERROR, 32'h1, "ERROR after a read error");
    reg_read(REG_STATUS, status);
    check(status[2], $sformatf("STATUS %h, expected the error bit", status));
    stream_setup(CHANNEL_VECTOR_STORE, LOAD_REGION + 40'h3020, 1);
    stream_start(CHANNEL_VECTOR_STORE);
    send_store(LINK_NORTH0, VECTOR, 1, 32'h7878);
    wait_streams(16'h0004, 2000, done);
    reg_expect(REG_ERROR, 32'h3, "ERROR after a write error");
    memory.error_high = '0;
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_ERROR, 32'h0, "ERROR after error_clear");
    reg_read(REG_STATUS, status);
    check(!status[2], $sformatf("STATUS %h, expected the error bit clear", status));

    // Give two idle channels distinct settings
    for (int channel = 5; channel < STREAM_CHANNELS; channel += 9) begin
      foreach (offsets[i]) reg_write(channel_register(channel, offsets[i]), channel_setting(channel, i));
    end
    reg_write(REG_LOAD_COUNT, 32'd12);

    // Leave error responses on both channels, which the control reset must return to OKAY
    lite_write(REG_ERROR, '1, 4'hF, response);
    check(response == SLVERR, $sformatf("write to ERROR answered %0d, expected SLVERR", response));
    lite_read(12'h020, data, response);
    check(response == DECERR, $sformatf("read of unmapped 020 answered %0d, expected DECERR", response));
    step(8);
    check(s_axil_bresp == SLVERR && s_axil_rresp == DECERR,
          $sformatf("idle BRESP %0d and RRESP %0d, expected the last responses SLVERR and DECERR", s_axil_bresp,
                    s_axil_rresp));

    // Check that a control reset alone clears the loader registers and keeps the channel settings
    lite_reset_pulse(0);
    reg_expect(REG_LOAD_ADDR_LO, 32'h0, "LOAD_ADDR_LO after a control reset alone");
    reg_expect(REG_LOAD_COUNT, 32'h0, "LOAD_COUNT after a control reset alone");
    for (int channel = 5; channel < STREAM_CHANNELS; channel += 9) begin
      foreach (offsets[i]) begin
        reg_expect(channel_register(channel, offsets[i]), channel_setting(channel, i) & masks[i],
                   "channel register after a control reset alone");
      end
    end

    // Check that a core reset alone keeps them as well
    core_reset_pulse(10);
    step(24);
    for (int channel = 5; channel < STREAM_CHANNELS; channel += 9) begin
      foreach (offsets[i]) begin
        reg_expect(channel_register(channel, offsets[i]), channel_setting(channel, i) & masks[i],
                   "channel register after a core reset alone");
      end
    end

    // Clear them with both resets together, the interconnect idle
    wait_interconnect_idle(400);
    note("both resets together");
    rst_n = 0;
    lite_rst_n = 0;
    step(12);
    rst_n = 1;
    lite_rst_n = 1;
    step(24);
    for (int channel = 5; channel < STREAM_CHANNELS; channel += 9) begin
      foreach (offsets[i]) reg_expect(channel_register(channel, offsets[i]), 32'h0, "channel register after both resets");
    end
    note("channel registers checked across each reset");
  endtask

  function automatic logic [31:0] channel_setting(input int channel, input int offset_index);
    /*verilator no_inline_task*/
    return {4'hA, 4'(offset_index), 8'(channel), 4'(offset_index), 4'(channel), 8'hD5};
  endfunction

  // Interconnect state at a core reset, and the drain that must follow it

  int     owed_reads [16];
  int     owed_writes [16];
  int     owed_beats;
  bit     pending_ar;
  bit     pending_aw;
  bit     pending_w;
  int     ar_mark;
  int     aw_mark;
  int     w_mark;
  int     r_done_mark;
  int     b_mark;
  longint snapshot_cycle;
  logic [255:0] stalled_wdata;

  function automatic void snapshot_interconnect();
    string bursts;
    bursts = "";
    foreach (owed_reads[i]) begin
      owed_reads[i] = 0;
      owed_writes[i] = 0;
    end
    foreach (memory.read_queue[i]) owed_reads[memory.read_queue[i].id]++;
    if (memory.read_busy) owed_reads[memory.read_active.id]++;
    pending_ar = memory.ar_waiting;
    if (pending_ar) owed_reads[memory.held_arid]++;
    owed_beats = 0;
    foreach (memory.write_queue[i]) begin
      owed_writes[memory.write_queue[i].id]++;
      owed_beats += memory.write_queue[i].length - memory.write_queue[i].beat;
      bursts = {bursts, $sformatf(" %0d of %0d", memory.write_queue[i].length - memory.write_queue[i].beat,
                                  memory.write_queue[i].length)};
    end
    foreach (memory.write_responses[i]) owed_writes[memory.write_responses[i].id]++;
    if (memory.bvalid_q) owed_writes[memory.bid_q]++;
    pending_aw = memory.aw_waiting;
    if (pending_aw) begin
      owed_writes[memory.held_awid]++;
      owed_beats += int'(memory.held_awlen) + 1;
    end
    pending_w = memory.w_waiting;
    stalled_wdata = memory.held_wdata;
    ar_mark = memory.ar_log.size();
    aw_mark = memory.aw_log.size();
    w_mark = memory.w_log.size();
    r_done_mark = memory.r_done_log.size();
    b_mark = memory.b_log.size();
    snapshot_cycle = cycle;
    note($sformatf("at the reset: AR stalled %0b, AW stalled %0b, W stalled %0b, %0d reads and %0d writes owed, beats owed of accepted bursts:%s, %0d beats owed in all",
                   pending_ar, pending_aw, pending_w, owed_reads.sum(), owed_writes.sum(), bursts, owed_beats));
  endfunction

  task automatic wait_interconnect_idle(input int timeout);
    longint start;
    start = cycle;
    while ((memory.outstanding_reads() > 0 || memory.outstanding_writes() > 0 || memory.ar_waiting ||
            memory.aw_waiting || memory.w_waiting) && cycle - start < timeout) step();
    check(memory.outstanding_reads() == 0 && memory.outstanding_writes() == 0,
          $sformatf("interconnect still owed %0d reads and %0d writes", memory.outstanding_reads(),
                    memory.outstanding_writes()));
  endtask

  // Owed responses and beats complete before any new request, owed beats carry no strobes
  function automatic void check_drain(input string what);
    int need_reads [16];
    int need_writes [16];
    int beats;
    int skip;
    longint quiet;
    need_reads = owed_reads;
    need_writes = owed_writes;
    beats = 0;
    quiet = snapshot_cycle;
    for (int i = r_done_mark; i < memory.r_done_log.size(); i++) begin
      if (need_reads[memory.r_done_log[i].id] > 0) begin
        need_reads[memory.r_done_log[i].id]--;
        if (memory.r_done_log[i].cycle > quiet) quiet = memory.r_done_log[i].cycle;
      end
    end
    for (int i = b_mark; i < memory.b_log.size(); i++) begin
      if (need_writes[memory.b_log[i].id] > 0) begin
        need_writes[memory.b_log[i].id]--;
        if (memory.b_log[i].cycle > quiet) quiet = memory.b_log[i].cycle;
      end
    end
    check(need_reads.sum() == 0, $sformatf("%s: %0d owed read responses never came", what, need_reads.sum()));
    check(need_writes.sum() == 0, $sformatf("%s: %0d owed write responses never came", what, need_writes.sum()));
    for (int i = w_mark; i < memory.w_log.size() && beats < owed_beats; i++) begin
      if (!(pending_w && beats == 0) && memory.w_log[i].strobe != '0) begin
        fail($sformatf("%s: owed write beat %0d at cycle %0d has WSTRB %h", what, beats, memory.w_log[i].cycle,
                       memory.w_log[i].strobe));
      end
      if (memory.w_log[i].cycle > quiet) quiet = memory.w_log[i].cycle;
      beats++;
    end
    check(beats == owed_beats, $sformatf("%s: %0d of %0d owed write beats sent", what, beats, owed_beats));
    skip = pending_ar;
    for (int i = ar_mark; i < memory.ar_log.size(); i++) begin
      if (skip > 0) begin
        skip--;
      end else if (memory.ar_log[i].cycle <= quiet) begin
        fail($sformatf("%s: new read (ID %0d) at cycle %0d before the drain ended at %0d", what, memory.ar_log[i].id,
                       memory.ar_log[i].cycle, quiet));
      end
    end
    skip = pending_aw;
    for (int i = aw_mark; i < memory.aw_log.size(); i++) begin
      if (skip > 0) begin
        skip--;
      end else if (memory.aw_log[i].cycle <= quiet) begin
        fail($sformatf("%s: new write (ID %0d) at cycle %0d before the drain ended at %0d", what, memory.aw_log[i].id,
                       memory.aw_log[i].cycle, quiet));
      end
    end
    note($sformatf("%s: drain ended at cycle %0d, %0d cycles after the reset", what, quiet, quiet - snapshot_cycle));
  endfunction

  task automatic wait_memory(input string what, input int timeout, output bit reached);
    longint start;
    start = cycle;
    reached = 0;
    while (cycle - start < timeout) begin
      case (what)
        "two writes": reached = (memory.aw_count[0] + memory.aw_count[1] >= 2) && memory.w_waiting;
        "aw": reached = memory.aw_waiting;
        "ar": reached = memory.ar_waiting;
        default: reached = memory.outstanding_reads() >= 5;
      endcase
      if (reached) break;
      step();
    end
  endtask

  task automatic check_links_down(input string what);
    for (int link = 0; link < LINKS; link++) begin
      check(!cluster_up[link], $sformatf("%s: link %s still up", what, link_name(link)));
    end
  endtask

  // Core reset alone, with the AXI4 channels stalled in mid-burst

  task automatic test_reset_core();
    logic [31:0] status;
    bit reached;
    bit done;

    start_run(40000);
    fill_pattern(LOAD_REGION, 'h8000);
    fill_pattern(STORE_REGION, 'h8000);
    config_clear();
    config_column_path(0);
    config_column_path(3);
    config_load();
    clear_all_links();
    memory.latency = 6;

    // Set the read bit of ERROR, which a core reset alone must keep
    memory.error_low = LOAD_REGION + 40'h7000;
    memory.error_high = LOAD_REGION + 40'h7100;
    stream_setup(CHANNEL_SCALAR_LOAD, LOAD_REGION + 40'h7000, 1);
    expect_load(LINK_NORTH0, SCALAR, LOAD_REGION + 40'h7000, 1);
    stream_start(CHANNEL_SCALAR_LOAD);
    wait_streams(16'h0002, 2000, done);
    check_expected("load answered with SLVERR", 300);
    memory.error_high = '0;
    reg_expect(REG_ERROR, 32'h1, "ERROR after a read error");
    memory.clear_records();

    // Two write bursts of different lengths accepted, their data stalled
    memory.hold_w = 1;
    stream_setup(CHANNEL_VECTOR_STORE, STORE_REGION, 2);
    stream_setup(CHANNEL_SCALAR_STORE, STORE_REGION + 40'h1000, 1);
    send_store(LINK_NORTH0, VECTOR, 2, 32'h9100);
    send_store(LINK_NORTH0, SCALAR, 1, 32'h9200);
    stream_start(CHANNEL_VECTOR_STORE);
    stream_start(CHANNEL_SCALAR_STORE);
    wait_memory("two writes", 400, reached);
    check(reached, "two write bursts were not accepted with their data stalled");

    // A third write address and a read address stalled as well
    memory.hold_aw = 1;
    stream_setup(12 + CHANNEL_VECTOR_STORE, STORE_REGION + 40'h2000, 1);
    send_store(LINK_NORTH3, VECTOR, 1, 32'h9300);
    stream_start(12 + CHANNEL_VECTOR_STORE);
    wait_memory("aw", 300, reached);
    check(reached, "no write address stalled on AW");
    memory.hold_ar = 1;
    stream_setup(12 + CHANNEL_VECTOR_LOAD, LOAD_REGION, 4);
    stream_start(12 + CHANNEL_VECTOR_LOAD);
    wait_memory("ar", 300, reached);
    check(reached, "no read address stalled on AR");

    // Leave SLVERR and DECERR, which the AXI4-Lite slave must keep through a core reset alone
    leave_error_responses(REG_STATUS);

    // Core reset alone, the memory model left running
    note("core reset with AR, AW and W stalled");
    rst_n = 0;
    step(3);
    snapshot_interconnect();
    step(2);
    check_links_down("core reset");
    check_responses("during a core reset alone", SLVERR, DECERR);
    check_response_readies("core reset alone");
    reg_read(REG_STATUS, status);
    check(status[4], $sformatf("STATUS %h during the core reset, expected core_reset", status));
    reg_write(channel_register(12 + CHANNEL_VECTOR_LOAD, CH_BASE_LO), LOAD_REGION[31:0] + 32'h1000);
    leave_error_responses(REG_ERROR);
    while (cycle - snapshot_cycle < 16) step();
    check_response_readies("core reset alone");

    // A stream start through AXI4-Lite in the first cycle after the reset
    rst_n = 1;
    fork
      begin
        step();
        check_responses("first cycle after a core reset alone", SLVERR, DECERR);
        check_response_readies("first cycle after a core reset alone");
        note("BRESP SLVERR and RRESP DECERR kept through the core reset, RREADY and BREADY high");
      end
    join_none
    stream_start(12 + CHANNEL_VECTOR_LOAD);
    expect_load(LINK_NORTH3, VECTOR, LOAD_REGION + 40'h1000, 4);
    reg_read(REG_STATUS, status);
    check(status[3] && !status[4], $sformatf("STATUS %h after the core reset with the channels stalled, expected quiesce",
                                             status));
    step(4);
    memory.hold_ar = 0;
    memory.hold_aw = 0;
    step(6);
    memory.hold_w = 0;
    wait_interconnect_idle(400);
    step(12);
    reg_read(REG_STATUS, status);
    check(!status[3], $sformatf("STATUS %h after the drain, expected quiesce clear", status));
    reg_expect(REG_ERROR, 32'h1, "ERROR after a core reset alone");
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_ERROR, 32'h0, "ERROR after error_clear");

    // The tiles lost their configuration with the reset
    config_load();
    wait_streams(16'h1000, 2000, done);
    check_expected("load started in the first cycle after the core reset", 300);
    check_drain("core reset in mid-burst");

    // Check that only the beat stalled at the reset wrote, with its own data, whichever burst it belongs to
    for (int i = w_mark; i < memory.w_log.size() && i < w_mark + owed_beats; i++) begin
      logic [39:0] address;
      address = memory.w_log[i].address;
      if (pending_w && i == w_mark) begin
        check(memory.read_line(address) == stalled_wdata, $sformatf("stalled beat at %h did not write its data", address));
      end else begin
        check(memory.read_line(address) == pattern_line(address),
              $sformatf("owed beat %0d at %h changed memory", i - w_mark, address));
      end
    end

    // Later loads and stores on the same IDs are right
    stream_setup(CHANNEL_VECTOR_STORE, STORE_REGION + 40'h4000, 2);
    send_store(LINK_NORTH0, VECTOR, 2, 32'h9400);
    stream_start(CHANNEL_VECTOR_STORE);
    stream_setup(CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'h2000, 3);
    expect_load(LINK_NORTH0, VECTOR, LOAD_REGION + 40'h2000, 3);
    stream_start(CHANNEL_VECTOR_LOAD);
    wait_streams(16'h0005, 2000, done);
    check_expected("load after the core reset", 300);
    check_store("store after the core reset", STORE_REGION + 40'h4000, 2, 1, 0, 32'h9400);

    // Reset a computing tile for one cycle, first idle after five results, then with results in flight
    config_clear();
    compute_tile(LINK_NORTH2, OP_SUB, 1, 0, 0, 0, 1, 0, 1);
    config_load();
    clear_all_links();
    for (int phase = 0; phase < 2; phase++) begin
      send_differences(LINK_NORTH2, (phase == 0) ? 5 : 40);
      if (phase == 0) begin
        check_expected("five results before a core reset", 300);
      end else begin
        wait_count(LINK_NORTH2, VECTOR, 6, 300, done);
        check(done, "no results before the core reset in mid-computation");
      end
      if (phase == 0) note("one-cycle core reset of the idle tile");
      else note($sformatf("one-cycle core reset after %0d of 40 results", link_count(LINK_NORTH2, VECTOR)));
      rst_n = 0;
      step(1);
      rst_n = 1;
      step(4);
      check_links_down("one-cycle core reset");
      link_clear(LINK_NORTH2);
      config_load();
      send_differences(LINK_NORTH2, 3);
      check_expected((phase == 0) ? "results after a core reset of an idle tile"
                                  : "results after a core reset with results in flight", 300);
    end
  endtask

  // Send random operand pairs to a tile that subtracts the scalar from each lane
  function automatic void send_differences(input int link, input int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] a;
      logic [31:0] b;
      a = $urandom();
      b = $urandom();
      link_send(link, VECTOR, lanes_of(~a, a));
      link_send(link, SCALAR, 64'(b));
      expect_flit(link, VECTOR, lanes_of(~a - b, a - b));
    end
  endfunction

  // AXI4-Lite responses and AXI4 readies around a reset of one domain

  // Leave SLVERR on the write channel and DECERR on the read channel
  task automatic leave_error_responses(input logic [11:0] refused);
    logic [1:0] response;
    logic [31:0] data;
    lite_write(refused, 32'hFFFF_FFFF, 4'hF, response);
    check(response == SLVERR, $sformatf("write to %h answered %0d, expected SLVERR", refused, response));
    lite_read(12'h020, data, response);
    check(response == DECERR, $sformatf("read of unmapped 020 answered %0d, expected DECERR", response));
  endtask

  // Judge the AXI4-Lite response outputs as they stood before the last clk edge
  function automatic void check_responses(input string what, input logic [1:0] bresp, input logic [1:0] rresp);
    check(!seen_bvalid && seen_bresp == bresp && !seen_rvalid && seen_rresp == rresp,
          $sformatf("%s: BVALID %0b, BRESP %0d, RVALID %0b, RRESP %0d, expected both valids low, BRESP %0d and RRESP %0d",
                    what, seen_bvalid, seen_bresp, seen_rvalid, seen_rresp, bresp, rresp));
  endfunction

  // A reset of one domain alone leaves the port stage running, so RREADY and BREADY stay high
  function automatic void check_response_readies(input string what);
    check(m_axi_rready && m_axi_bready,
          $sformatf("%s: RREADY %0b and BREADY %0b, expected both high", what, m_axi_rready, m_axi_bready));
  endfunction

  // Control reset alone, then core resets after it

  // Read channel 0's base in the first cycle after, which a control reset alone leaves unchanged
  task automatic lite_reset_pulse(input bit access_after, input logic [31:0] channel_base = '0);
    longint fall;
    longint rise;
    logic [1:0] write_answer;
    logic [1:0] read_answer;
    logic [31:0] read_value;
    int phases;
    rise = 0;
    phases = 0;
    lite_rst_n = 0;
    fall = cycle;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          step();
          phases += s_axil_phase;
          check_response_readies("control reset alone");
        end
        lite_rst_n = 1;
        rise = cycle;

        // Check the reset values from the first cycle after, before any new transfer can end
        for (int i = 0; i < 4; i++) begin
          step();
          check_responses($sformatf("cycle %0d after a control reset", i + 1), OKAY, OKAY);
        end
        note("BRESP and RRESP OKAY, both valids low, in the 4 cycles after the control reset");
      end
      // Present the write after the three clk_ctrl cycles in which the slave may still take and drop a transfer
      begin
        if (access_after) begin
          step(7);
          lite_write(REG_LOAD_ADDR_LO, 32'h0012_3440, 4'hF, write_answer);
        end
      end
      begin
        if (access_after) begin
          step(8);
          lite_read(channel_register(CHANNEL_VECTOR_LOAD, CH_BASE_LO), read_value, read_answer);
        end
      end
    join
    check(phases >= 3, $sformatf("s_axil_phase high in %0d of 8 cycles of the control reset", phases));
    if (access_after) begin
      check(write_answer == OKAY, $sformatf("write held across the control reset answered %0d", write_answer));
      check(lite_write_accept >= rise + 5,
            $sformatf("write accepted %0d cycles after the control reset ended", lite_write_accept - rise));
      check(read_answer == OKAY && read_value == channel_base,
            $sformatf("read of CH_BASE_LO(0) in the first cycle after the control reset answered %0d with %h, expected %h",
                      read_answer, read_value, channel_base));
      check(lite_read_accept >= rise + 5,
            $sformatf("read accepted %0d cycles after the control reset ended", lite_read_accept - rise));
      note($sformatf("control reset: write accepted %0d and read %0d cycles after it ended", lite_write_accept - rise,
                     lite_read_accept - rise));
    end
  endtask

  task automatic core_reset_pulse(input int length);
    rst_n = 0;
    step(3);
    snapshot_interconnect();
    step(length - 3);
    rst_n = 1;
  endtask

  task automatic test_reset_lite();
    logic [31:0] status;
    bit reached;
    bit done;

    start_run(40000);
    fill_pattern(LOAD_REGION, 'h10000);
    config_clear();
    for (int column = 0; column < 4; column++) config_column_path(column);
    config_load();
    clear_all_links();
    memory.latency = 6;

    // Set the read bit of ERROR, which a control reset alone must clear
    memory.error_low = LOAD_REGION + 40'hF000;
    memory.error_high = LOAD_REGION + 40'hF100;
    stream_setup(CHANNEL_SCALAR_LOAD, LOAD_REGION + 40'hF000, 1);
    expect_load(LINK_NORTH0, SCALAR, LOAD_REGION + 40'hF000, 1);
    stream_start(CHANNEL_SCALAR_LOAD);
    wait_streams(16'h0002, 2000, done);
    check_expected("load answered with SLVERR", 300);
    memory.error_high = '0;
    reg_expect(REG_ERROR, 32'h1, "ERROR after a read error");

    // Six channels streaming with their read data held back
    for (int column = 0; column < 4; column++) begin
      if (column != 2) begin
        stream_setup(4 * column + CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'(column * 'h2000), 16);
        expect_load(LINK_NORTH0 + column, VECTOR, LOAD_REGION + 40'(column * 'h2000), 16);
        stream_setup(4 * column + CHANNEL_SCALAR_LOAD, LOAD_REGION + 40'(column * 'h2000 + 'h1000), 8);
        expect_load(LINK_NORTH0 + column, SCALAR, LOAD_REGION + 40'(column * 'h2000 + 'h1000), 8);
      end
    end
    memory.hold_r = 1;
    for (int column = 0; column < 4; column++) begin
      if (column != 2) begin
        stream_start(4 * column + CHANNEL_VECTOR_LOAD);
        stream_start(4 * column + CHANNEL_SCALAR_LOAD);
      end
    end
    wait_memory("reads", 300, reached);
    check(reached, $sformatf("only %0d reads outstanding", memory.outstanding_reads()));
    note($sformatf("control reset with %0d reads outstanding", memory.outstanding_reads()));

    // Leave SLVERR from a running channel's register and DECERR, which the control reset must return to OKAY
    leave_error_responses(channel_register(CHANNEL_VECTOR_LOAD, CH_COUNT0));

    // Control reset alone, with accesses across it and in the first cycle after
    lite_reset_pulse(1, LOAD_REGION[31:0]);
    reg_expect(REG_LOAD_ADDR_LO, 32'h0012_3440, "LOAD_ADDR_LO written across the control reset");
    reg_expect(REG_LOAD_COUNT, 32'h0, "LOAD_COUNT after the control reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR after the control reset");

    // Check the settings of the running channels, which the control reset must keep
    for (int column = 0; column < 4; column++) begin
      if (column != 2) begin
        reg_expect(channel_register(4 * column + CHANNEL_VECTOR_LOAD, CH_BASE_LO), LOAD_REGION[31:0] + 32'(column * 'h2000),
                   "vector load CH_BASE_LO after the control reset");
        reg_expect(channel_register(4 * column + CHANNEL_VECTOR_LOAD, CH_BASE_HI), 32'(LOAD_REGION[39:32]),
                   "vector load CH_BASE_HI after the control reset");
        reg_expect(channel_register(4 * column + CHANNEL_VECTOR_LOAD, CH_COUNT0), 32'd16,
                   "vector load CH_COUNT0 after the control reset");
        reg_expect(channel_register(4 * column + CHANNEL_SCALAR_LOAD, CH_BASE_LO),
                   LOAD_REGION[31:0] + 32'(column * 'h2000 + 'h1000), "scalar load CH_BASE_LO after the control reset");
        reg_expect(channel_register(4 * column + CHANNEL_SCALAR_LOAD, CH_COUNT0), 32'd8,
                   "scalar load CH_COUNT0 after the control reset");
        reg_expect(channel_register(4 * column + CHANNEL_SCALAR_LOAD, CH_COUNT1), 32'd1,
                   "scalar load CH_COUNT1 after the control reset");
      end
    end
    reg_read(REG_STATUS, status);
    check(status[1], $sformatf("STATUS %h after the control reset, expected config_done", status));
    reg_expect(REG_STREAM_BUSY, 32'h3033, "STREAM_BUSY after the control reset");
    memory.hold_r = 0;
    wait_streams(16'h3033, 3000, done);
    check_expected("streams across a control reset", 300);

    // Core reset alone with nothing outstanding, then a load must still run
    core_reset_pulse(10);
    step(20);
    reg_expect(channel_register(4 + CHANNEL_VECTOR_LOAD, CH_BASE_LO), LOAD_REGION[31:0] + 32'h2000,
               "CH_BASE_LO after a core reset alone");
    config_load();
    stream_setup(CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'h4000, 4);
    expect_load(LINK_NORTH0, VECTOR, LOAD_REGION + 40'h4000, 4);
    stream_start(CHANNEL_VECTOR_LOAD);
    wait_streams(16'h0001, 2000, done);
    check_expected("load after a control reset and then a core reset", 300);

    // Control reset, then a core reset while reads are still owed
    memory.clear_records();
    for (int column = 0; column < 4; column++) begin
      stream_setup(4 * column + CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'(column * 'h2000 + 'h8000), 16);
      stream_setup(4 * column + CHANNEL_SCALAR_LOAD, LOAD_REGION + 40'(column * 'h2000 + 'h9000), 16);
    end
    memory.hold_r = 1;
    for (int channel = 0; channel < STREAM_CHANNELS; channel++) begin
      if (channel % 4 < 2) stream_start(channel);
    end
    step(40);
    note($sformatf("control reset, then core reset, with %0d reads outstanding", memory.outstanding_reads()));
    check(memory.outstanding_reads() >= 5, "fewer than 5 reads outstanding");
    lite_reset_pulse(0);
    step(6);
    core_reset_pulse(10);
    step(10);
    memory.hold_r = 0;
    wait_interconnect_idle(400);
    reg_expect(channel_register(4 + CHANNEL_SCALAR_LOAD, CH_BASE_LO), LOAD_REGION[31:0] + 32'hB000,
               "CH_BASE_LO after a control reset and then a core reset");
    clear_all_links();
    config_load();
    stream_setup(CHANNEL_VECTOR_LOAD, LOAD_REGION + 40'h7000, 4);
    expect_load(LINK_NORTH0, VECTOR, LOAD_REGION + 40'h7000, 4);
    stream_start(CHANNEL_VECTOR_LOAD);
    wait_streams(16'h0001, 2000, done);
    check_expected("load on the ID whose old responses were dropped", 300);
    check_drain("core reset after a control reset");
  endtask

  // Edge link resets on either side, and traffic before the configuration

  localparam int TRAFFIC_STREAMS = 8;

  bit     traffic_on = 0;
  int     traffic_next [TRAFFIC_STREAMS];
  longint unstable_from [$];
  longint unstable_to [$];

  function automatic int traffic_source(input int stream);
    /*verilator no_inline_task*/
    case (stream / 2)
      0: return LINK_WEST1;
      1: return LINK_NORTH0;
      2: return LINK_EAST1;
      default: return LINK_NORTH3;
    endcase
  endfunction

  function automatic int traffic_destination(input int stream);
    /*verilator no_inline_task*/
    case (stream / 2)
      0: return LINK_NORTH0;
      1: return LINK_WEST1;
      2: return LINK_NORTH3;
      default: return LINK_EAST1;
    endcase
  endfunction

  // Tag and number in lane 0, and on a vector flit the inverse in lane 1
  function automatic logic [63:0] traffic_flit(input int stream, input int number);
    /*verilator no_inline_task*/
    logic [31:0] word;
    word = {8'hA0 | 8'(stream), 24'(number)};
    if (stream % 2 == VECTOR) return lanes_of(~word, word) & VECTOR_MASK;
    return 64'(word);
  endfunction

  function automatic int traffic_number(input int stream, input logic [63:0] flit);
    /*verilator no_inline_task*/
    if (flit != traffic_flit(stream, int'(flit[23:0]))) return -1;
    return int'(flit[23:0]);
  endfunction

  task automatic run_traffic();
    while (traffic_on) begin
      for (int stream = 0; stream < TRAFFIC_STREAMS; stream++) begin
        while (link_waiting(traffic_source(stream), stream % 2) < 4) begin
          link_send(traffic_source(stream), stream % 2, traffic_flit(stream, traffic_next[stream]));
          traffic_next[stream]++;
        end
      end
      step();
    end
  endtask

  // Flits in order and unrepeated, and every flit sent away from a link event delivered
  function automatic void check_traffic();
    for (int stream = 0; stream < TRAFFIC_STREAMS; stream++) begin
      int source;
      int destination;
      int network;
      int count;
      int sent;
      bit arrived [];
      int last;
      int lost;
      int missing;
      source = traffic_source(stream);
      destination = traffic_destination(stream);
      network = stream % 2;
      count = link_count(destination, network);
      sent = link_sent_count(source, network);
      arrived = new[sent];
      last = -1;
      lost = 0;
      missing = 0;
      for (int i = 0; i < count; i++) begin
        int number;
        number = traffic_number(stream, link_flit(destination, network, i));
        if (number < 0 || number >= sent) begin
          fail($sformatf("stream %0d: flit %h at %s is not one that was sent", stream, link_flit(destination, network, i),
                         link_name(destination)));
        end else begin
          if (number <= last) fail($sformatf("stream %0d: flit %0d arrived after flit %0d", stream, number, last));
          arrived[number] = 1;
          last = number;
        end
      end
      for (int number = 0; number < sent; number++) begin
        if (!arrived[number]) begin
          longint at;
          bit excused;
          at = link_sent_cycle(source, network, number);
          excused = 0;
          foreach (unstable_from[event_index]) begin
            if (at >= unstable_from[event_index] && at <= unstable_to[event_index]) excused = 1;
          end
          if (excused) begin
            lost++;
          end else begin
            missing++;
            if (missing <= 3) fail($sformatf("stream %0d: flit %0d sent at cycle %0d never arrived", stream, number, at));
          end
        end
      end
      note($sformatf("stream %s to %s %s: %0d sent, %0d arrived, %0d lost at link events", link_name(source),
                     link_name(destination), network_name(network), sent, count, lost));
    end
  endfunction

  task automatic reset_peer(input int link, input int length);
    longint start;
    start = cycle;
    peer_reset[link] = 1;
    step(length);
    peer_reset[link] = 0;
    unstable_from.push_back(start - 40);
    unstable_to.push_back(cycle + 24);
  endtask

  task automatic test_reset_link();
    int received_before [LINKS][3];
    int credits_before [LINKS][3];
    longint release_cycle;
    longint loader_end;
    bit stayed_up;

    start_run(40000);
    config_clear();
    config_route(4, VECTOR, PORT_NORTH, SOURCE_WEST);
    config_route(4, VECTOR, PORT_WEST, SOURCE_NORTH);
    config_route(4, SCALAR, PORT_NORTH, SOURCE_WEST);
    config_route(4, SCALAR, PORT_WEST, SOURCE_NORTH);
    config_route(7, VECTOR, PORT_NORTH, SOURCE_EAST);
    config_route(7, VECTOR, PORT_EAST, SOURCE_NORTH);
    config_route(7, SCALAR, PORT_NORTH, SOURCE_EAST);
    config_route(7, SCALAR, PORT_EAST, SOURCE_NORTH);
    config_load();
    clear_all_links();
    foreach (traffic_next[i]) traffic_next[i] = 0;
    link_rates(LINK_NORTH3, 60, 100);
    traffic_on = 1;
    fork
      run_traffic();
    join_none
    step(200);

    // Peer resets in mid-traffic, the cluster side staying up
    note("west1 peer reset for 6 cycles");
    reset_peer(LINK_WEST1, 6);
    step(200);
    note("north0 peer reset for one cycle");
    reset_peer(LINK_NORTH0, 1);
    step(200);
    note("east1 peer reset for one cycle and north3 peer for 20");
    fork
      reset_peer(LINK_EAST1, 1);
      reset_peer(LINK_NORTH3, 20);
    join
    step(200);
    stayed_up = 1;
    for (int link = 0; link < LINKS; link++) if (!cluster_up[link]) stayed_up = 0;
    check(stayed_up, "a cluster up wire fell when only a peer was reset");

    // Cluster reset in mid-traffic; the peers send again before it is configured
    note("cluster core reset for 10 cycles");
    unstable_from.push_back(cycle - 40);
    rst_n = 0;
    step(4);
    check_links_down("cluster reset");
    step(6);
    rst_n = 1;
    release_cycle = cycle;
    unstable_to.push_back(cycle + 24);
    link_send(LINK_NORTH1, VECTOR, 64'hDEAD_0001);
    link_send(LINK_NORTH1, VECTOR, 64'hDEAD_0002);
    step(7);
    for (int link = 0; link < LINKS; link++) begin
      check(!cluster_up[link], $sformatf("link %s up %0d cycles after the reset ended", link_name(link), cycle - release_cycle));
    end
    step(13);
    for (int link = 0; link < LINKS; link++) begin
      check(cluster_up[link], $sformatf("link %s not up 20 cycles after the reset ended", link_name(link)));
    end
    step(40);
    check(link_sent_count(LINK_WEST1, VECTOR) > 0 && link_sent_cycle(LINK_WEST1, VECTOR,
          link_sent_count(LINK_WEST1, VECTOR) - 1) > release_cycle, "no traffic reached the cluster before its configuration");
    memory.clear_records();
    memory.response_percent = 40;
    memory.latency_spread = 8;
    config_load();
    loader_end = memory.last_r[AXI_ID_LOADER];
    memory.response_percent = 100;
    memory.latency_spread = 0;
    for (int link = 0; link < LINKS; link++) begin
      for (int network = 0; network < 3; network++) begin
        for (int i = 0; i < link_count(link, network); i++) begin
          longint at;
          at = link_flit_cycle(link, network, i);
          if (at > release_cycle && at <= loader_end + 1) begin
            fail($sformatf("%s %s flit arrived at cycle %0d, before the configuration ended at %0d", link_name(link),
                           network_name(network), at, loader_end));
            break;
          end
        end
        for (int i = 0; i < link_credit_count(link, network); i++) begin
          longint at;
          at = link_credit_cycle(link, network, i);
          if (at > release_cycle && at <= loader_end + 1) begin
            fail($sformatf("%s %s credit returned at cycle %0d, before the configuration ended at %0d", link_name(link),
                           network_name(network), at, loader_end));
            break;
          end
        end
      end
    end
    note($sformatf("configuration ended at cycle %0d, %0d cycles after the reset", loader_end, loader_end - release_cycle));
    step(200);

    // One-cycle cluster reset
    note("cluster core reset for one cycle");
    unstable_from.push_back(cycle - 40);
    rst_n = 0;
    step(1);
    rst_n = 1;
    release_cycle = cycle;
    step(4);
    check_links_down("one-cycle cluster reset");
    config_load();
    unstable_to.push_back(cycle);
    step(300);

    // Drain and check every stream
    traffic_on = 0;
    step(120);
    check(link_credit_count(LINK_NORTH1, VECTOR) == 0 && link_count(LINK_NORTH1, VECTOR) == 0,
          "flits sent to an input with no route moved or were credited");
    check_traffic();

    // Cross both rows each way on every network, and multicast west0's control tokens up column 0.
    // The eastbound path of the upper row turns north in tile (1,3), so that it crosses an odd
    // number of tiles and a data bit that every tile inverts still shows.
    config_clear();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int network = VECTOR; network <= CONTROL; network++) begin
        config_route(tile, network, (tile == 7) ? PORT_NORTH : PORT_EAST, SOURCE_WEST);
        config_route(tile, network, PORT_WEST, SOURCE_EAST);
      end
    end
    config_route(0, CONTROL, PORT_NORTH, SOURCE_WEST);
    config_route(4, CONTROL, PORT_NORTH, SOURCE_SOUTH);
    config_load();
    clear_all_links();

    // Hold three far ends' control inputs until every hop before them is full, then let them drain
    link_hold_network(LINK_EAST0, CONTROL, 1);
    link_hold_network(LINK_NORTH0, CONTROL, 1);
    link_hold_network(LINK_WEST1, CONTROL, 1);
    for (int i = 0; i < 32; i++) begin
      // Pause after two flits, so every sender also counts credits across an idle cycle
      if (i == 2) step(12);
      for (int path = 0; path < 4; path++) begin
        int source;
        int destination;
        logic [63:0] vector;
        logic [31:0] scalar;
        logic [7:0] token;
        source = (path == 0) ? LINK_WEST0 : (path == 1) ? LINK_EAST0 : (path == 2) ? LINK_WEST1 : LINK_EAST1;
        destination = (path == 0) ? LINK_EAST0 : (path == 1) ? LINK_WEST0 : (path == 2) ? LINK_NORTH3 : LINK_WEST1;
        vector = {$urandom(), $urandom()};
        scalar = $urandom();
        token = 8'($urandom());
        link_send(source, VECTOR, vector);
        expect_flit(destination, VECTOR, vector);
        link_send(source, SCALAR, 64'(scalar));
        expect_flit(destination, SCALAR, 64'(scalar));
        link_send(source, CONTROL, 64'(token));
        expect_flit(destination, CONTROL, 64'(token));
        if (path == 0) expect_flit(LINK_NORTH0, CONTROL, 64'(token));
      end
    end

    step(150);
    check(link_waiting(LINK_WEST0, CONTROL) > 0 && link_waiting(LINK_EAST1, CONTROL) > 0,
          "control tokens did not back up to west0 and east1 with the far ends held");
    link_hold_network(LINK_EAST0, CONTROL, 0);
    link_hold_network(LINK_NORTH0, CONTROL, 0);
    link_hold_network(LINK_WEST1, CONTROL, 0);
    check_expected("both rows each way, and column 0 and 3, with the control network held at the far ends", 1000);
  endtask

  // Test mode: shift phases per column, and scan_en changed in mid shift cycle

  // Time of the latest rise of each cluster up wire, in ns
  realtime up_rise [LINKS];

  for (genvar p = 0; p < LINKS; p++) begin : up_watch
    always @(posedge cluster_up[p]) up_rise[p] = $realtime / 1ns;
  end

  // Times at which scan_out changes in test mode
  realtime scan_out_changes[$];
  bit scan_out_watch;

  always @(scan_out) begin
    if (scan_out_watch) scan_out_changes.push_back($realtime / 1ns);
  end

  task automatic test_scan();
    realtime rise [LINKS];
    realtime reference;
    realtime now;
    realtime offset;
    bit done;

    start_run(60000);
    fork
      begin
        #370ps;
        forever begin
          test_clk = ~test_clk;
          #5ns;
        end
      end
    join_none
    // Release the core reset in test mode, so each column's up wire rises on its own phase
    note("test mode, capture");
    scan_en = 0;
    set_test_mode(1);
    step(100);
    scan_out_changes.delete();
    scan_out_watch = 1;
    rst_n = 0;
    step(500);
    check_links_down("core reset in test mode");
    foreach (up_rise[link]) up_rise[link] = -1.0;
    rst_n = 1;
    step(1500);
    rise = up_rise;
    reference = rise[LINK_NORTH0];
    for (int link = 0; link < LINKS; link++) begin
      if (rise[link] < 0.0) begin
        fail($sformatf("link %s up never rose in test mode", link_name(link)));
      end else begin
        offset = rise[link] - reference;
        offset = offset - 40.0 * $floor(offset / 40.0);
        note($sformatf("link %s up rose %0.2f ns after a shift_phase0 edge", link_name(link), offset));
        check(offset > 10.0 * link_column(link) - 1.0 && offset < 10.0 * link_column(link) + 1.0,
              $sformatf("link %s (column %0d) clocked %0.2f ns after shift_phase0, expected %0d ns", link_name(link),
                        link_column(link), offset, 10 * link_column(link)));
      end
    end

    // Shift, capture, shift, with scan_en changed 5 ns after a shift_phase0 edge
    if (reference > 0.0) begin
      now = $realtime / 1ns;
      #((reference + 40.0 * ($floor((now - reference) / 40.0) + 2.0) + 5.0 - now) * 1ns);
      for (int shift_cycle = 0; shift_cycle < 8; shift_cycle++) begin
        scan_en = (shift_cycle != 3);
        scan_in = 16'(shift_cycle * 16'h1111) ^ 16'hA5C3;
        #40ns;
      end
      scan_en = 0;
      note("shift, capture, shift sequence done");

      // Check that scan_out moves only at shift_phase0 edges, from its output registers
      // With RTL tiles it stays low, and with stitched tiles it carries their chains.
      foreach (scan_out_changes[change]) begin
        offset = scan_out_changes[change] - reference;
        offset = offset - 40.0 * $floor((offset + 0.01) / 40.0);
        check(offset > -0.01 && offset < 3.0, $sformatf("scan_out changed at %0.2f ns, %0.2f ns after a shift_phase0 edge",
                                      scan_out_changes[change], offset));
      end
      note($sformatf("scan_out changed %0d times in test mode, each at a shift_phase0 edge", scan_out_changes.size()));
    end
    scan_out_watch = 0;
    note("not observable at the ports with RTL tiles: the retimed scan enable, because the tiles' chains are stitched only in their layout");

    // Back to functional mode
    set_test_mode(0);
    step(20);
    start_run(60000);
    config_clear();
    config_route(4, VECTOR, PORT_NORTH, SOURCE_NORTH);
    config_load();
    clear_all_links();
    for (int i = 0; i < 8; i++) begin
      link_send(LINK_NORTH0, VECTOR, 64'h5CA0_0000 + 64'(i));
      expect_flit(LINK_NORTH0, VECTOR, 64'h5CA0_0000 + 64'(i));
    end
    check_expected("loopback after test mode", 300);
    test_scan_entry();
  endtask

  // Test mode entry with the design's assertions on
  // Each pass loops flits through the east port of tile (0,3), so that its east senders hold every
  // credit, stops clk low and enters test mode with inputs that no functional peer would send: one
  // credit wire held high in the first pass, every functional input toggling in the second. The
  // design's assertions must stay quiet until a core reset after test mode.

  // Drive every edge link input from the bench, all low but one credit wire
  function automatic void hold_link_inputs(input int link, input int credit_bit);
    for (int other = 0; other < LINKS; other++) override_inputs[other] = '0;
    override_inputs[link][credit_bit] = 1'b1;
  endfunction

  // Drive every functional input and both resets with random bits
  function automatic void scramble_inputs();
    for (int link = 0; link < LINKS; link++) begin
      override_inputs[link] = LINK_INPUT_BITS'({$urandom(), $urandom(), $urandom(), $urandom()});
    end
    for (int word = 0; word < (AXI_INPUT_BITS + 31) / 32; word++) begin
      override_axi = {override_axi[AXI_INPUT_BITS-33:0], 32'($urandom())};
    end
    {s_axil_awaddr, s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready} = 17'($urandom());
    s_axil_wdata = $urandom();
    s_axil_wstrb = 4'($urandom());
    s_axil_araddr = 12'($urandom());
    rst_n = 1'($urandom());
    lite_rst_n = 1'($urandom());
  endfunction

  // Hand the AXI4-Lite inputs back to the bench's master, idle
  function automatic void release_lite_inputs();
    {s_axil_awaddr, s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready} = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
  endfunction

  // Loop flits on every network through the east port of tile (0,3)
  task automatic loop_east0(input logic [63:0] tag);
    config_clear();
    for (int network = VECTOR; network <= CONTROL; network++) begin
      config_route(link_tile(LINK_EAST0), network, PORT_EAST, SOURCE_EAST);
    end
    config_load();
    clear_all_links();
    for (int i = 0; i < 6; i++) begin
      link_send(LINK_EAST0, VECTOR, tag + 64'(i));
      expect_flit(LINK_EAST0, VECTOR, tag + 64'(i));
      link_send(LINK_EAST0, SCALAR, 64'(32'(tag) + 32'(i)));
      expect_flit(LINK_EAST0, SCALAR, 64'(32'(tag) + 32'(i)));
      link_send(LINK_EAST0, CONTROL, 64'(8'(i + 1)));
      expect_flit(LINK_EAST0, CONTROL, 64'(8'(i + 1)));
    end
    check_expected($sformatf("loop through the east port of tile (0,3), tag %h", tag), 400);
    step(20);
  endtask

  task automatic test_scan_entry();
    realtime entry;

    fork
      forever begin
        if (test_clk_running) test_clk = ~test_clk;
        else test_clk = 0;
        #5ns;
      end
    join_none

    for (int pass = 0; pass < 2; pass++) begin
      start_run(60000 + 60000 * pass);
      loop_east0(64'h5E00_0000 + 64'(pass << 8));

      // Stop clk low, then hold or scramble the link inputs
      clk_stopped = 1;
      #((2 * period_ps) * 1ps);
      check(clk == 0, "clk stopped low");
      if (pass == 0) begin
        note("pass 1: link_east0 vector credit input held high through the entry");
        hold_link_inputs(LINK_EAST0, 3);
      end else begin
        note("pass 2: every functional input toggling in shift and capture");
        scramble_inputs();
        axi_override = 1;
      end
      link_override = 1;

      // Two test_clk cycles in functional mode, then test_mode between test_clk edges
      test_clk_running = 1;
      @(posedge test_clk);
      @(posedge test_clk);
      @(posedge test_clk);
      #2.5ns;
      set_test_mode(1);
      entry = $realtime;
      note($sformatf("test_mode rose at %0.3f ns", $realtime / 1ns));

      // Shift with scan_en raised 1 ns after the next rising test_clk edge, then capture and shift again
      @(posedge test_clk);
      #1ns;
      scan_en = 1;
      for (int shift_cycle = 0; shift_cycle < 64; shift_cycle++) begin
        if (shift_cycle % 8 == 5) scan_en = 0;
        if (shift_cycle % 8 == 6) scan_en = 1;
        scan_in = 16'($urandom());
        for (int edge_count = 0; edge_count < 8; edge_count++) begin
          if (pass == 1) scramble_inputs();
          #5ns;
        end
      end
      scan_en = 0;
      note($sformatf("%0.1f ns in test mode, with shift and two captures", ($realtime - entry) / 1ns));

      // Leave test mode between test_clk edges, restart clk and reset the core
      @(posedge test_clk);
      #2.5ns;
      set_test_mode(0);
      #20ns;
      test_clk_running = 0;
      link_override = 0;
      axi_override = 0;
      release_lite_inputs();
      clk_stopped = 0;
      step(4);
    end

    // Functional traffic after the last reset, with every check on
    start_run(240000);
    loop_east0(64'h5E00_0F00);
  endtask

  // Run selection

  bit run_set_up = 0;

  // Set the run up in whichever test process starts first, and say whether the run is this test
  function automatic bit run_is(input string name);
    if (!run_set_up) begin
      run_set_up = 1;
      if (traffic == null) traffic = new();
      image = new();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));

      // Refuse more than two lanes, because flits travel as 64 bits and the FMAC vectors carry two lanes
      if (LANES > 2) begin
        fail($sformatf("LANES is %0d, and the bench carries at most two lanes", LANES));
        finish_run();
      end
      if (!(test_name inside {"workload", "compute", "banking", "full_rate", "buffer_lag", "gather", "streams",
                              "registers", "reset_core", "reset_lite", "reset_link", "scan"})) begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    end
    return test_name == name;
  endfunction

  // Give each test a process of its own, because Verilator inlines every task into the process that
  // calls it, and one process holding all twelve tests is a single C++ function that compiles for minutes.
  initial if (run_is("workload")) begin test_workload(); finish_run(); end
  initial if (run_is("compute")) begin test_compute(); finish_run(); end
  initial if (run_is("banking")) begin test_banking(); finish_run(); end
  initial if (run_is("full_rate")) begin test_full_rate(); finish_run(); end
  initial if (run_is("buffer_lag")) begin test_buffer_lag(); finish_run(); end
  initial if (run_is("gather")) begin test_gather(); finish_run(); end
  initial if (run_is("streams")) begin test_streams(); finish_run(); end
  initial if (run_is("registers")) begin test_registers(); finish_run(); end
  initial if (run_is("reset_core")) begin test_reset_core(); finish_run(); end
  initial if (run_is("reset_lite")) begin test_reset_lite(); finish_run(); end
  initial if (run_is("reset_link")) begin test_reset_link(); finish_run(); end
  initial if (run_is("scan")) begin test_scan(); finish_run(); end

endmodule

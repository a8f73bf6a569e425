// Four-state reset check

`timescale 1ns/1ps

// Link port signals, named as at the cluster
`define LINK_SIGNALS(link) \
  logic                  link``_vec_valid_out; \
  logic [VEC_BITS-1:0]   link``_vec_data_out; \
  logic                  link``_sca_valid_out; \
  logic [31:0]           link``_sca_data_out; \
  logic                  link``_ctl_valid_out; \
  logic [TOKEN_BITS-1:0] link``_ctl_token_out; \
  logic                  link``_vec_credit_out; \
  logic                  link``_sca_credit_out; \
  logic                  link``_ctl_credit_out; \
  logic                  link``_up_out; \
  logic                  link``_vec_valid_in; \
  logic [VEC_BITS-1:0]   link``_vec_data_in; \
  logic                  link``_sca_valid_in; \
  logic [31:0]           link``_sca_data_in; \
  logic                  link``_ctl_valid_in; \
  logic [TOKEN_BITS-1:0] link``_ctl_token_in; \
  logic                  link``_vec_credit_in; \
  logic                  link``_sca_credit_in; \
  logic                  link``_ctl_credit_in; \
  logic                  link``_up_in;

`define LINK_IDLE(link) \
  link``_vec_valid_in = 1'b0; \
  link``_vec_data_in = '0; \
  link``_sca_valid_in = 1'b0; \
  link``_sca_data_in = '0; \
  link``_ctl_valid_in = 1'b0; \
  link``_ctl_token_in = '0; \
  link``_vec_credit_in = 1'b0; \
  link``_sca_credit_in = 1'b0; \
  link``_ctl_credit_in = 1'b0; \
  link``_up_in = 1'b0;

`define LINK_CHECK(link) \
  check_control(`"link``_vec_valid_out`", link``_vec_valid_out); \
  check_control(`"link``_sca_valid_out`", link``_sca_valid_out); \
  check_control(`"link``_ctl_valid_out`", link``_ctl_valid_out); \
  check_control(`"link``_vec_credit_out`", link``_vec_credit_out); \
  check_control(`"link``_sca_credit_out`", link``_sca_credit_out); \
  check_control(`"link``_ctl_credit_out`", link``_ctl_credit_out); \
  check_control(`"link``_up_out`", link``_up_out); \
  check_data(`"link``_vec_data_out`", link``_vec_data_out, link``_vec_valid_out); \
  check_data(`"link``_sca_data_out`", link``_sca_data_out, link``_sca_valid_out); \
  check_data(`"link``_ctl_token_out`", link``_ctl_token_out, link``_ctl_valid_out);

module rdc_xcheck_tb;
  import rdc_pkg::*;

  localparam realtime PERIOD = 1.111;
  localparam int RESET_CYCLES = 20;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int CONTROL_SETTLE_CYCLES = 6;
  localparam int CONTROL_LAG_CYCLES = 10;
  localparam int PULSE_START = 200;
  localparam int PULSE_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  // Cluster ports
  logic                       clk;
  logic                       rst_n;
  logic                       lite_rst_n;
  logic                       test_clk;
  logic                       test_mode;
  logic                       scan_en;
  logic [15:0]                scan_in;
  logic [15:0]                scan_out;

  logic [AXI_ID_BITS-1:0]     m_axi_awid;
  logic [AXI_ADDR_BITS-1:0]   m_axi_awaddr;
  logic [7:0]                 m_axi_awlen;
  logic [2:0]                 m_axi_awsize;
  logic [1:0]                 m_axi_awburst;
  logic                       m_axi_awvalid;
  logic                       m_axi_awready;
  logic [AXI_DATA_BITS-1:0]   m_axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] m_axi_wstrb;
  logic                       m_axi_wlast;
  logic                       m_axi_wvalid;
  logic                       m_axi_wready;
  logic [AXI_ID_BITS-1:0]     m_axi_bid;
  logic [1:0]                 m_axi_bresp;
  logic                       m_axi_bvalid;
  logic                       m_axi_bready;
  logic [AXI_ID_BITS-1:0]     m_axi_arid;
  logic [AXI_ADDR_BITS-1:0]   m_axi_araddr;
  logic [7:0]                 m_axi_arlen;
  logic [2:0]                 m_axi_arsize;
  logic [1:0]                 m_axi_arburst;
  logic                       m_axi_arvalid;
  logic                       m_axi_arready;
  logic [AXI_ID_BITS-1:0]     m_axi_rid;
  logic [AXI_DATA_BITS-1:0]   m_axi_rdata;
  logic [1:0]                 m_axi_rresp;
  logic                       m_axi_rlast;
  logic                       m_axi_rvalid;
  logic                       m_axi_rready;

  logic [AXIL_ADDR_BITS-1:0]  s_axil_awaddr;
  logic                       s_axil_awvalid;
  logic                       s_axil_awready;
  logic [31:0]                s_axil_wdata;
  logic [3:0]                 s_axil_wstrb;
  logic                       s_axil_wvalid;
  logic                       s_axil_wready;
  logic [1:0]                 s_axil_bresp;
  logic                       s_axil_bvalid;
  logic                       s_axil_bready;
  logic [AXIL_ADDR_BITS-1:0]  s_axil_araddr;
  logic                       s_axil_arvalid;
  logic                       s_axil_arready;
  logic [31:0]                s_axil_rdata;
  logic [1:0]                 s_axil_rresp;
  logic                       s_axil_rvalid;
  logic                       s_axil_rready;
  logic                       s_axil_phase;

  `LINK_SIGNALS(link_north0)
  `LINK_SIGNALS(link_north1)
  `LINK_SIGNALS(link_north2)
  `LINK_SIGNALS(link_north3)
  `LINK_SIGNALS(link_east0)
  `LINK_SIGNALS(link_east1)
  `LINK_SIGNALS(link_west0)
  `LINK_SIGNALS(link_west1)

  rdc_cluster dut (.*);

  // Core clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = !clk;
    end
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Findings
  string unknown_controls[$];
  int unknown_last[$];
  int unknown_cycles[$];
  string idle_data[$];
  bit check_core;
  bit check_lite;

  task automatic report_unknown(input string name);
    foreach (unknown_controls[index]) begin
      if (unknown_controls[index] == name) begin
        unknown_last[index] = cycle;
        unknown_cycles[index] += 1;
        return;
      end
    end
    unknown_controls.push_back(name);
    unknown_last.push_back(cycle);
    unknown_cycles.push_back(1);
    $display("X on %s at cycle %0d", name, cycle);
  endtask

  task automatic report_idle(input string name);
    foreach (idle_data[index]) begin
      if (idle_data[index] == name) begin
        return;
      end
    end
    idle_data.push_back(name);
  endtask

  task automatic check_control(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      report_unknown(name);
    end
  endtask

  // A data output may be unknown only while its valid is low
  task automatic check_data(input string name, input logic [255:0] value, input logic valid);
    if ($isunknown(value)) begin
      if (valid === 1'b1) begin
        report_unknown({name, " (valid high)"});
      end else begin
        report_idle(name);
      end
    end
  endtask

  // Sample every output in the middle of the cycle
  always @(negedge clk) begin
    if (check_core) begin
      check_control("scan_out", scan_out);

      check_control("m_axi_awvalid", m_axi_awvalid);
      check_control("m_axi_wvalid", m_axi_wvalid);
      check_control("m_axi_wlast", m_axi_wlast);
      check_control("m_axi_bready", m_axi_bready);
      check_control("m_axi_arvalid", m_axi_arvalid);
      check_control("m_axi_rready", m_axi_rready);
      check_data("m_axi_awid", m_axi_awid, m_axi_awvalid);
      check_data("m_axi_awaddr", m_axi_awaddr, m_axi_awvalid);
      check_data("m_axi_awlen", m_axi_awlen, m_axi_awvalid);
      check_data("m_axi_awsize", m_axi_awsize, m_axi_awvalid);
      check_data("m_axi_awburst", m_axi_awburst, m_axi_awvalid);
      check_data("m_axi_wdata", m_axi_wdata, m_axi_wvalid);
      check_data("m_axi_wstrb", m_axi_wstrb, m_axi_wvalid);
      check_data("m_axi_arid", m_axi_arid, m_axi_arvalid);
      check_data("m_axi_araddr", m_axi_araddr, m_axi_arvalid);
      check_data("m_axi_arlen", m_axi_arlen, m_axi_arvalid);
      check_data("m_axi_arsize", m_axi_arsize, m_axi_arvalid);
      check_data("m_axi_arburst", m_axi_arburst, m_axi_arvalid);

      `LINK_CHECK(link_north0)
      `LINK_CHECK(link_north1)
      `LINK_CHECK(link_north2)
      `LINK_CHECK(link_north3)
      `LINK_CHECK(link_east0)
      `LINK_CHECK(link_east1)
      `LINK_CHECK(link_west0)
      `LINK_CHECK(link_west1)

      check_control("u_tile_0_0.config_run", dut.u_tile_0_0.config_run);
      check_control("u_tile_0_1.config_run", dut.u_tile_0_1.config_run);
      check_control("u_tile_0_2.config_run", dut.u_tile_0_2.config_run);
      check_control("u_tile_0_3.config_run", dut.u_tile_0_3.config_run);
      check_control("u_tile_1_0.config_run", dut.u_tile_1_0.config_run);
      check_control("u_tile_1_1.config_run", dut.u_tile_1_1.config_run);
      check_control("u_tile_1_2.config_run", dut.u_tile_1_2.config_run);
      check_control("u_tile_1_3.config_run", dut.u_tile_1_3.config_run);
      check_control("u_memory_system.quiesce", dut.u_memory_system.quiesce);
    end

    if (check_lite) begin
      check_control("s_axil_phase", s_axil_phase);
      check_control("s_axil_awready", s_axil_awready);
      check_control("s_axil_wready", s_axil_wready);
      check_control("s_axil_bvalid", s_axil_bvalid);
      check_control("s_axil_bresp", s_axil_bresp);
      check_control("s_axil_arready", s_axil_arready);
      check_control("s_axil_rvalid", s_axil_rvalid);
      check_control("s_axil_rresp", s_axil_rresp);
      check_data("s_axil_rdata", s_axil_rdata, s_axil_rvalid);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Reset sequence
  initial begin
    string scenario;

    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "together";
    end
    $display("scenario %s", scenario);
    if (scenario != "together" && scenario != "control_late" && scenario != "control_pulse") begin
      $display("XCHECK FAIL %s: no such scenario", scenario);
      $finish;
    end

    // Hold every input idle
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    `LINK_IDLE(link_north0)
    `LINK_IDLE(link_north1)
    `LINK_IDLE(link_north2)
    `LINK_IDLE(link_north3)
    `LINK_IDLE(link_east0)
    `LINK_IDLE(link_east1)
    `LINK_IDLE(link_west0)
    `LINK_IDLE(link_west1)

    // Assert both resets from the first edge
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    $display("both resets asserted at cycle %0d", cycle);

    // Start on the core outputs once the core reset has reached every register
    wait_cycles(CORE_SETTLE_CYCLES);
    check_core = 1'b1;
    $display("checking core outputs from cycle %0d", cycle);

    wait_cycles(RESET_CYCLES - CORE_SETTLE_CYCLES);
    rst_n = 1'b1;
    $display("rst_n released at cycle %0d", cycle);

    if (scenario == "control_late") begin
      wait_cycles(CONTROL_LAG_CYCLES);
    end
    lite_rst_n = 1'b1;
    $display("lite_rst_n released at cycle %0d", cycle);

    // Judge the control outputs only from a few cycles after the release, because
    // clk_ctrl does not toggle until the divider is loaded at the release.
    wait_cycles(CONTROL_SETTLE_CYCLES);
    check_lite = 1'b1;
    $display("checking control outputs from cycle %0d", cycle);

    if (scenario == "control_pulse") begin
      wait_cycles(PULSE_START - cycle);
      lite_rst_n = 1'b0;
      $display("lite_rst_n asserted at cycle %0d", cycle);
      wait_cycles(PULSE_CYCLES);
      lite_rst_n = 1'b1;
      $display("lite_rst_n released at cycle %0d", cycle);
    end

    wait_cycles(RUN_CYCLES);
    $display("stopped at cycle %0d", cycle);

    // Report
    if (idle_data.size() == 0) begin
      $display("data outputs unknown while idle: none");
    end else begin
      $display("data outputs unknown while idle:");
      foreach (idle_data[index]) begin
        $display("  %s", idle_data[index]);
      end
    end
    if (unknown_controls.size() == 0) begin
      $display("XCHECK PASS %s", scenario);
    end else begin
      $display("XCHECK FAIL %s: %0d unknown controls", scenario, unknown_controls.size());
      foreach (unknown_controls[index]) begin
        $display("  %s unknown in %0d cycles, last at cycle %0d", unknown_controls[index],
                 unknown_cycles[index], unknown_last[index]);
      end
    end
    $finish;
  end

endmodule

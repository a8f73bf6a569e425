// AXI4-Lite slave

module rdc_axil_slave
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      stop,
  input  logic                      closing,

  input  logic [AXIL_ADDR_BITS-1:0] s_axil_awaddr,
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  output logic [1:0]                s_axil_bresp,
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  input  logic [AXIL_ADDR_BITS-1:0] s_axil_araddr,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,

  output logic                      write_valid,
  output logic [AXIL_ADDR_BITS-1:0] write_address,
  output logic [31:0]               write_data,
  output logic [3:0]                write_strobe,
  input  logic [1:0]                write_response,
  output logic [AXIL_ADDR_BITS-1:0] read_address,
  input  logic [31:0]               read_data,
  input  logic [1:0]                read_response
);

  logic address_held;
  logic data_held;
  logic read_held;
  logic read_valid;

  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;
  logic open_next;

  assign address_taken = s_axil_awvalid && s_axil_awready;
  assign data_taken = s_axil_wvalid && s_axil_wready;
  assign read_taken = s_axil_arvalid && s_axil_arready;

  assign write_valid = address_held && data_held && !s_axil_bvalid;
  assign read_valid = read_held && !s_axil_rvalid;

  assign address_held_next = (address_held || address_taken) && !write_valid;
  assign data_held_next = (data_held || data_taken) && !write_valid;
  assign read_held_next = (read_held || read_taken) && !read_valid;

  // Close the readies as soon as the reset is seen, and keep them closed until stop ends
  assign open_next = !stop && !closing;

  // Write address and data, in either order
  always_ff @(posedge clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axil_awready <= !address_held_next && open_next;
      s_axil_wready <= !data_held_next && open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_taken) begin
      write_address <= {s_axil_awaddr[AXIL_ADDR_BITS-1:2], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (data_taken) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_valid) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_bresp <= 2'b00;
    end else if (write_valid) begin
      s_axil_bresp <= write_response;
    end
  end

  // Read address
  always_ff @(posedge clk) begin
    if (reset) begin
      read_held <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      read_held <= read_held_next;
      s_axil_arready <= !read_held_next && open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_address <= {s_axil_araddr[AXIL_ADDR_BITS-1:2], 2'b00};
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_valid) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      s_axil_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rresp <= 2'b00;
    end else if (read_valid) begin
      s_axil_rresp <= read_response;
    end
  end

endmodule

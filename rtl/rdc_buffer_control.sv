// Double-buffer state

module rdc_buffer_control
  import rdc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               write_pass_done,
  input  logic               read_pass_done,
  output logic               write_buffer,
  output logic               read_buffer,
  output logic               write_allowed,
  output logic               read_allowed,
  output logic [BUFFERS-1:0] readable
);

  logic [BUFFERS-1:0] next_readable;
  logic               next_write_buffer;
  logic               next_read_buffer;

  // Mark a buffer readable after a write pass and writable after a read pass
  always_comb begin
    next_readable = readable;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (write_pass_done && (write_buffer == 1'(buffer))) begin
        next_readable[buffer] = 1'b1;
      end
      if (read_pass_done && (read_buffer == 1'(buffer))) begin
        next_readable[buffer] = 1'b0;
      end
    end
  end

  // Move each generator to the other buffer after its pass
  assign next_write_buffer = write_pass_done ? !write_buffer : write_buffer;
  assign next_read_buffer = read_pass_done ? !read_buffer : read_buffer;

  // Register the permissions too, because they start both issue paths
  always_ff @(posedge clk) begin
    if (reset) begin
      readable <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      write_allowed <= 1'b1;
      read_allowed <= 1'b0;
    end else begin
      readable <= next_readable;
      write_buffer <= next_write_buffer;
      read_buffer <= next_read_buffer;
      write_allowed <= !next_readable[next_write_buffer];
      read_allowed <= next_readable[next_read_buffer];
    end
  end

  // Check that passes end only in buffers their generator may use
`ifndef SYNTHESIS
  `RDC_CHECKING(checking, clk, reset, scan_en)

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!write_pass_done || write_allowed);
      assert (!read_pass_done || read_allowed);
      assert (write_allowed == !readable[write_buffer]);
      assert (read_allowed == readable[read_buffer]);
    end
  end
`endif

endmodule

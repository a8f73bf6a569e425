// Double-buffer state

module rdc_buffer_control
  import rdc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               write_pass_done,
  input  logic               read_pass_done,
  output logic               write_buffer,
  output logic               read_buffer,
  output logic               write_allowed,
  output logic               read_allowed,
  output logic [BUFFERS-1:0] readable
);

  assign write_allowed = !readable[write_buffer];
  assign read_allowed = readable[read_buffer];

  // Mark a buffer readable after a write pass and writable after a read pass
  always_ff @(posedge clk) begin
    if (reset) begin
      readable <= '0;
    end else begin
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (write_pass_done && (write_buffer == 1'(buffer))) begin
          readable[buffer] <= 1'b1;
        end
        if (read_pass_done && (read_buffer == 1'(buffer))) begin
          readable[buffer] <= 1'b0;
        end
      end
    end
  end

  // Move each generator to the other buffer after its pass
  always_ff @(posedge clk) begin
    if (reset) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (write_pass_done) begin
        write_buffer <= !write_buffer;
      end
      if (read_pass_done) begin
        read_buffer <= !read_buffer;
      end
    end
  end

  // Check that passes end only in buffers their generator may use
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write_pass_done || write_allowed);
      assert (!read_pass_done || read_allowed);
    end
  end

endmodule

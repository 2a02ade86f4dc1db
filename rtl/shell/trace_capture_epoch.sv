// Epoch of the trace's read-back path on one side of the command FIFO.
module trace_capture_epoch (
  input  logic clk,
  input  logic fifo_rst_n,      // this side's port of the command FIFO
  input  logic read_rst_n,      // this side's port of the read-back path
  output logic fifo_up,         // the command FIFO's port is out of reset
  output logic read_up,         // the read-back path's port is out of reset
  output logic epoch
);

  // The epoch turns when a flush of the read-back path starts and starts
  // again from 0 with the command FIFO. Both sides of the FIFO see the same
  // flushes, so a read whose epoch differs from the eth side's was issued
  // before a flush that cut it.
  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n)
      fifo_up <= 1'b0;
    else
      fifo_up <= 1'b1;

  always_ff @(posedge clk or negedge read_rst_n)
    if (!read_rst_n)
      read_up <= 1'b0;
    else
      read_up <= 1'b1;

  logic read_up_before;

  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      epoch          <= 1'b0;
      read_up_before <= 1'b0;
    end else begin
      read_up_before <= read_up;
      if (read_up_before && !read_up)
        epoch <= !epoch;
    end

endmodule

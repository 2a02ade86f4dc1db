// Trace capture: the core's trace port into SDRAM chunks, and their read-back for the bridge.
module trace_capture
  import packer_pkg::*;
(
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_fifo_rst_n,      // core port of the trace FIFO
  input  logic        trace_valid,
  input  trace_word_t trace_word,
  input  logic [47:0] core_time,

  // ETH SIDE
  input  logic        eth_clk,
  input  logic        eth_rst_n,
  input  logic        eth_fifo_rst_n,       // eth port of the trace FIFO
  input  logic        eth_readback_rst_n,   // eth port of the read-back crossing

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  output logic        sdram_request_valid,
  input  logic        sdram_request_ready,
  output logic        sdram_request_write,
  output logic [23:0] sdram_request_address,
  output logic [7:0]  sdram_request_length,
  input  logic        sdram_write_next,
  output logic [31:0] sdram_write_data,
  input  logic        sdram_read_valid,
  input  logic [31:0] sdram_read_data,
  input  logic        sdram_ready,

  // BRIDGE SIDE
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        usb_readback_rst_n,   // usb port of the read-back crossing
  input  logic        eth_in_reset,         // any clock
  input  logic        readback_request_valid,
  input  logic [15:0] readback_request_count,
  output logic        readback_request_ready,
  output logic        readback_valid,
  output logic [7:0]  readback_data,
  input  logic        readback_ready
);

  // ETH RESET
  // The chunk builder, the ring and the rest of the eth side each take their
  // reset through a stage of their own beside them, so the reset net from the
  // controller ends at three registers and no stage drives across the unit.
  logic eth_local_rst_n, chunks_rst_n, ring_rst_n;

  reset_stage eth_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(eth_local_rst_n));
  reset_stage chunks_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(chunks_rst_n));
  reset_stage ring_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(ring_rst_n));

  // The read-back crossing's eth port reset comes from the controller on the
  // far side of the die, so it too passes a stage beside the trace.
  logic readback_rst_n;

  reset_stage readback_reset (.clk(eth_clk), .source_rst_n(eth_readback_rst_n), .rst_n(readback_rst_n));

  // CORE SIDE
  // Words go into the crossing whole parts at a time. The FIFO covers the
  // bursts in which the eth side takes words more slowly than the core writes
  // them, so it refuses a word only while one of its ports is in reset, and
  // the rest of that part is then left out.
  logic        fifo_write;
  logic        fifo_ready;
  logic [3:0]  forwarding;
  logic [31:0] time_gray;

  assign fifo_write = trace_valid && (trace_word.start || forwarding[trace_word.channel]);

  always_ff @(posedge core_clk or negedge core_fifo_rst_n)
    if (!core_fifo_rst_n) begin
      forwarding <= '0;
      time_gray  <= '0;
    end else begin
      if (trace_valid)
        forwarding[trace_word.channel] <= fifo_write && fifo_ready && !trace_word.last;
      time_gray <= core_time[31:0] ^ (core_time[31:0] >> 1);
    end

  logic unused_time;
  assign unused_time = ^core_time[47:32];

  // CROSSINGS
  logic        word_valid, word_ready;
  trace_word_t word;

  cdc_fifo #(.WIDTH($bits(trace_word_t)), .DEPTH_LOG2(9), .USE_EBR(1)) trace_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_fifo_rst_n),
    .wr_valid (fifo_write),
    .wr_data  (trace_word),
    .wr_ready (fifo_ready),
    .rd_clk   (eth_clk),
    .rd_rst_n (eth_fifo_rst_n),
    .rd_valid (word_valid),
    .rd_data  (word),
    .rd_ready (word_ready)
  );

  // Core time for loss records, as a Gray count that moves one bit a cycle
  logic [31:0] time_seen, core_time_eth;

  cdc_sync #(.WIDTH(32)) time_sync (.clk(eth_clk), .rst_n(eth_local_rst_n), .d(time_gray), .q(time_seen));

  always_ff @(posedge eth_clk or negedge eth_local_rst_n)
    if (!eth_local_rst_n)
      core_time_eth <= '0;
    else
      for (int i = 0; i < 32; i++)
        core_time_eth[i] <= ^(time_seen >> i);

  // Read requests: a toggle, with the count held until the answer comes
  logic        request_toggle, toggle_seen, toggle_last;
  logic [15:3] request_held;
  logic        read_request;

  cdc_sync toggle_sync (.clk(eth_clk), .rst_n(readback_rst_n), .d(request_toggle), .q(toggle_seen));

  always_ff @(posedge eth_clk or negedge readback_rst_n)
    if (!readback_rst_n)
      toggle_last <= 1'b0;
    else
      toggle_last <= toggle_seen;

  assign read_request = toggle_seen != toggle_last;

  logic        out_valid, entry_valid, entry_ready;
  logic [32:0] out_data, entry;

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(8), .USE_EBR(1)) readback_fifo (
    .wr_clk   (eth_clk),
    .wr_rst_n (readback_rst_n),
    .wr_valid (out_valid),
    .wr_data  (out_data),
    .wr_ready (),
    .rd_clk   (usb_clk),
    .rd_rst_n (usb_readback_rst_n),
    .rd_valid (entry_valid),
    .rd_data  (entry),
    .rd_ready (entry_ready)
  );

  // ETH SIDE
  logic        capture, clear, flush, flush_pending, busy, part_captured;
  logic [2:0]  parts_lost;
  logic        chunk_valid, chunk_taken, slot_return;
  logic [3:0]  chunk_slot, returned_slot;
  logic [4:0]  ring_space;
  logic [63:0] chunk_header, read_data;
  logic [6:0]  chunk_used;
  logic [9:0]  read_address;

  trace_capture_chunks chunks (
    .clk (eth_clk), .rst_n (chunks_rst_n),
    .word_valid, .word, .word_ready, .word_flush (!eth_fifo_rst_n),
    .core_time (core_time_eth), .capture, .clear, .flush, .flush_pending, .busy,
    .part_captured, .parts_lost,
    .chunk_valid, .chunk_slot, .chunk_header, .chunk_used, .chunk_taken, .ring_space,
    .read_address, .read_data, .slot_return, .returned_slot
  );

  trace_capture_ring ring (
    .clk (eth_clk), .rst_n (ring_rst_n),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
    .capture, .clear, .flush, .flush_pending, .busy, .part_captured, .parts_lost,
    .chunk_valid, .chunk_slot, .chunk_header, .chunk_used, .chunk_taken, .ring_space,
    .read_address, .read_data, .slot_return, .returned_slot,
    .readback_rst_n (readback_rst_n), .read_request, .read_count (request_held),
    .out_valid, .out_data,
    .request_valid (sdram_request_valid), .request_ready (sdram_request_ready),
    .request_write (sdram_request_write), .request_address (sdram_request_address),
    .request_length (sdram_request_length), .write_next (sdram_write_next),
    .write_data (sdram_write_data), .read_valid (sdram_read_valid), .read_word (sdram_read_data),
    .sdram_ready
  );

  // BRIDGE SIDE
  logic eth_reset_seen;

  cdc_sync #(.RESET_VALUE(1'b1)) eth_reset_sync (
    .clk (usb_clk), .rst_n (usb_rst_n), .d (eth_in_reset), .q (eth_reset_seen)
  );

  trace_capture_readback readback (
    .clk (usb_clk), .rst_n (usb_rst_n), .port_rst_n (usb_readback_rst_n), .eth_in_reset (eth_reset_seen),
    .request_valid (readback_request_valid), .request_count (readback_request_count),
    .request_ready (readback_request_ready),
    .byte_valid (readback_valid), .byte_data (readback_data), .byte_ready (readback_ready),
    .request_toggle, .request_held, .entry_valid, .entry, .entry_ready
  );

endmodule

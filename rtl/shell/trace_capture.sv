// Trace capture: chunks built on core_clk, written to SDRAM on eth_clk, read back for the bridge.
module trace_capture
  import packer_pkg::*;
(
  // TRACE DOMAIN
  input  logic        core_clk,
  input  logic        trace_rst_n,
  input  logic        trace_fifo_rst_n,     // trace port of the command and return FIFOs
  input  logic        readback_trace_rst_n, // trace port of the read-back path
  input  logic        core_in_reset,        // any clock
  input  logic        trace_valid,
  input  trace_word_t trace_word,
  input  logic [47:0] core_time,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  // ETH SIDE
  input  logic        eth_clk,
  input  logic        eth_rst_n,
  input  logic        eth_fifo_rst_n,       // eth port of the command and return FIFOs
  input  logic        eth_readback_rst_n,   // eth port of the read-back path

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
  input  logic        usb_readback_rst_n,   // usb port of the read-back path
  input  logic        eth_in_reset,         // any clock
  input  logic        trace_in_reset,       // any clock
  input  logic        readback_request_valid,
  input  logic [15:0] readback_request_count,
  output logic        readback_request_ready,
  output logic        readback_valid,
  output logic [7:0]  readback_data,
  input  logic        readback_ready
);

  // LOCAL RESETS
  logic chunks_rst_n, ring_rst_n, writer_rst_n;

  reset_stage chunks_reset (.clk(core_clk), .source_rst_n(trace_rst_n), .rst_n(chunks_rst_n));
  reset_stage ring_reset (.clk(core_clk), .source_rst_n(trace_rst_n), .rst_n(ring_rst_n));
  reset_stage writer_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(writer_rst_n));

  // The crossing port resets come from the controller across the die and are
  // also read as levels (the ring's restart, the read-back epoch), so each
  // passes a stage beside the trace before it reaches logic. The eth port
  // takes two stages, one for the command FIFO's read side and one for the
  // return FIFO's write side with the writer's flush watch.
  logic trace_port_rst_n, eth_port_rst_n, eth_return_rst_n, readback_trace_port_rst_n, readback_eth_port_rst_n;

  reset_stage trace_port_reset (.clk(core_clk), .source_rst_n(trace_fifo_rst_n), .rst_n(trace_port_rst_n));
  reset_stage eth_port_reset (.clk(eth_clk), .source_rst_n(eth_fifo_rst_n), .rst_n(eth_port_rst_n));
  reset_stage eth_return_reset (.clk(eth_clk), .source_rst_n(eth_fifo_rst_n), .rst_n(eth_return_rst_n));
  reset_stage readback_trace_reset (.clk(core_clk), .source_rst_n(readback_trace_rst_n),
                                    .rst_n(readback_trace_port_rst_n));
  reset_stage readback_eth_reset (.clk(eth_clk), .source_rst_n(eth_readback_rst_n),
                                  .rst_n(readback_eth_port_rst_n));

  // CROSSINGS
  logic        ready_seen, toggle_seen;
  logic        request_toggle;
  logic [15:3] request_held;

  cdc_sync ready_sync (.clk(core_clk), .rst_n(ring_rst_n), .d(sdram_ready), .q(ready_seen));
  cdc_sync toggle_sync (.clk(core_clk), .rst_n(readback_trace_port_rst_n), .d(request_toggle), .q(toggle_seen));

  logic        command_valid, command_ready, command_out_valid, command_out_ready;
  logic [77:0] command, command_out;

  cdc_fifo #(.WIDTH(78), .DEPTH_LOG2(5), .USE_EBR(0)) command_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (trace_port_rst_n),
    .wr_valid (command_valid),
    .wr_data  (command),
    .wr_ready (command_ready),
    .rd_clk   (eth_clk),
    .rd_rst_n (eth_port_rst_n),
    .rd_valid (command_out_valid),
    .rd_data  (command_out),
    .rd_ready (command_out_ready)
  );

  logic       slot_return, slot_back;
  logic [3:0] returned_slot, slot_back_index;

  cdc_fifo #(.WIDTH(4), .DEPTH_LOG2(5), .USE_EBR(0)) return_fifo (
    .wr_clk   (eth_clk),
    .wr_rst_n (eth_return_rst_n),
    .wr_valid (slot_return),
    .wr_data  (returned_slot),
    .wr_ready (),
    .rd_clk   (core_clk),
    .rd_rst_n (trace_port_rst_n),
    .rd_valid (slot_back),
    .rd_data  (slot_back_index),
    .rd_ready (1'b1)
  );

  logic        out_valid, entry_valid, entry_ready;
  logic [32:0] out_data, entry;

  cdc_fifo #(.WIDTH(33), .DEPTH_LOG2(8), .USE_EBR(1)) readback_fifo (
    .wr_clk   (eth_clk),
    .wr_rst_n (readback_eth_port_rst_n),
    .wr_valid (out_valid),
    .wr_data  (out_data),
    .wr_ready (),
    .rd_clk   (usb_clk),
    .rd_rst_n (usb_readback_rst_n),
    .rd_valid (entry_valid),
    .rd_data  (entry),
    .rd_ready (entry_ready)
  );

  // CHUNK BUFFER
  // Two banks, written on core_clk and read on eth_clk. A slot's words are
  // read only after its hand-over command has crossed, and written again
  // only after the slot has come back.
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [63:0] bank_data [2];
  logic [8:0]  buffer_address;
  logic [63:0] buffer_data [2];

  // The read port has a second register, because the block's own clock to
  // output (4.3 ns) left no room for the writer's word selection in one
  // eth_clk cycle. Synthesis maps the block with REGMODE NOREG, so the
  // second register is a row of flip-flops fed by the data outputs alone.
  // Each bank also registers the address beside its blocks, because the
  // builder that fills the banks and the SDRAM port that the writer serves
  // pull them apart, and an unregistered address crossed that distance and
  // the block's address setup in one eth_clk cycle. The writer addresses a
  // pair at least four cycles before it takes it, which covers the three
  // registers.
  for (genvar b = 0; b < 2; b++) begin : buffer
    (* ram_style = "block" *) logic [63:0] memory [512];
    logic [8:0]  read_address;
    logic [63:0] read_word;

    always_ff @(posedge core_clk)
      if (bank_write[b])
        memory[bank_address[b]] <= bank_data[b];

    always_ff @(posedge eth_clk) begin
      read_address   <= buffer_address;
      read_word      <= memory[read_address];
      buffer_data[b] <= read_word;
    end
  end

  // TRACE DOMAIN
  logic        capture, clear, overwrite, flush, flush_pending, busy;
  logic [1:0]  parts_captured;
  logic [3:0]  parts_lost;
  logic        ring_short;
  logic [4:0]  ring_room;
  logic        chunk_valid;
  logic [3:0]  chunk_slot;
  logic [1:0]  chunk_channel;
  logic [15:0] chunk_offset;
  logic [31:0] chunk_number;
  logic [5:0]  chunk_used;

  trace_capture_chunks chunks (
    .clk (core_clk), .rst_n (chunks_rst_n),
    .trace_valid, .trace_word, .core_in_reset, .core_time (core_time[31:0]),
    .capture, .clear, .restart (!trace_port_rst_n), .overwrite, .ring_room, .flush, .flush_pending, .busy,
    .parts_captured, .parts_lost, .ring_short,
    .chunk_valid, .chunk_slot, .chunk_channel, .chunk_offset, .chunk_number, .chunk_used,
    .slot_return (slot_back), .returned_slot (slot_back_index),
    .bank_write, .bank_address, .bank_data
  );

  trace_capture_ring ring (
    .clk (core_clk), .rst_n (ring_rst_n),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
    .capture, .clear, .overwrite, .flush, .ring_room, .flush_pending, .busy, .parts_captured, .parts_lost, .ring_short,
    .chunk_valid, .chunk_slot, .chunk_channel, .chunk_offset, .chunk_number, .chunk_used,
    .fifo_rst_n (trace_port_rst_n), .sdram_ready (ready_seen),
    .command_valid, .command, .command_ready, .slot_return (slot_back),
    .read_rst_n (readback_trace_port_rst_n), .read_toggle (toggle_seen), .read_count (request_held)
  );

  logic unused_time;
  assign unused_time = ^core_time[47:32];

  // ETH SIDE
  trace_capture_writer writer (
    .clk (eth_clk), .rst_n (writer_rst_n), .fifo_rst_n (eth_return_rst_n),
    .command_valid (command_out_valid), .command (command_out), .command_ready (command_out_ready),
    .slot_return, .returned_slot,
    .buffer_address, .buffer_data,
    .read_rst_n (readback_eth_port_rst_n), .out_valid, .out_data,
    .request_valid (sdram_request_valid), .request_ready (sdram_request_ready),
    .request_write (sdram_request_write), .request_address (sdram_request_address),
    .request_length (sdram_request_length), .write_next (sdram_write_next),
    .write_data (sdram_write_data), .read_valid (sdram_read_valid), .read_word (sdram_read_data)
  );

  // BRIDGE SIDE
  logic [1:0] reset_seen;

  cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) reset_sync (
    .clk (usb_clk), .rst_n (usb_rst_n), .d ({trace_in_reset, eth_in_reset}), .q (reset_seen)
  );

  trace_capture_readback readback (
    .clk (usb_clk), .rst_n (usb_rst_n), .port_rst_n (usb_readback_rst_n), .far_in_reset (reset_seen != '0),
    .request_valid (readback_request_valid), .request_count (readback_request_count),
    .request_ready (readback_request_ready),
    .byte_valid (readback_valid), .byte_data (readback_data), .byte_ready (readback_ready),
    .request_toggle, .request_held, .entry_valid, .entry, .entry_ready
  );

endmodule

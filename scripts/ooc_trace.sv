// The trace's two sides as out-of-context tops, each joined as in trace_capture.
module trace_core_side
  import packer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        read_rst_n,
  input  logic        core_in_reset,
  input  logic        trace_valid,
  input  trace_word_t trace_word,
  input  logic [31:0] core_time,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,
  input  logic        sdram_ready,
  output logic        command_valid,
  output logic [77:0] command,
  input  logic        command_ready,
  input  logic        slot_return,
  input  logic [3:0]  returned_slot,
  input  logic        read_toggle,
  input  logic [15:3] read_count,
  output logic [1:0]  bank_write,
  output logic [8:0]  bank_address [2],
  output logic [63:0] bank_data [2]
);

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
    .clk, .rst_n, .trace_valid, .trace_word, .core_in_reset, .core_time,
    .capture, .clear, .restart (!fifo_rst_n), .overwrite, .ring_room, .flush, .flush_pending, .busy,
    .parts_captured, .parts_lost, .ring_short,
    .chunk_valid, .chunk_slot, .chunk_channel, .chunk_offset, .chunk_number, .chunk_used,
    .slot_return, .returned_slot, .bank_write, .bank_address, .bank_data
  );

  trace_capture_ring ring (
    .clk, .rst_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata, .reg_status,
    .capture, .clear, .overwrite, .flush, .ring_room, .flush_pending, .busy, .parts_captured, .parts_lost, .ring_short,
    .chunk_valid, .chunk_slot, .chunk_channel, .chunk_offset, .chunk_number, .chunk_used,
    .fifo_rst_n, .sdram_ready, .command_valid, .command, .command_ready, .slot_return,
    .read_rst_n, .read_toggle, .read_count
  );

endmodule

module trace_eth_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        read_rst_n,
  input  logic        command_valid,
  input  logic [77:0] command,
  output logic        command_ready,
  output logic        slot_return,
  output logic [3:0]  returned_slot,
  output logic [8:0]  buffer_address,
  input  logic [63:0] buffer_data [2],
  output logic        out_valid,
  output logic [32:0] out_data,
  output logic        ready,
  output logic        clock_enable,
  output logic [3:0]  sdram_command,
  output logic [12:0] address,
  output logic [1:0]  command_bank,
  output logic        mask,
  output logic        drive,
  output logic [31:0] write_word,
  input  logic [31:0] read_word
);

  logic        request_valid, request_ready, request_write, write_next, read_valid;
  logic [23:0] request_address;
  logic [7:0]  request_length;
  logic [31:0] write_data, read_data;

  trace_capture_writer writer (
    .clk, .rst_n, .fifo_rst_n,
    .command_valid, .command, .command_ready, .slot_return, .returned_slot,
    .buffer_address, .buffer_data, .read_rst_n, .out_valid, .out_data,
    .request_valid, .request_ready, .request_write, .request_address, .request_length,
    .write_next, .write_data, .read_valid, .read_word (read_data)
  );

  sdram_ctrl_sequencer sequencer (
    .clk, .rst_n,
    .request_valid, .request_ready, .request_write, .request_address, .request_length,
    .write_next, .write_data, .read_valid, .read_data, .ready,
    .clock_enable, .command (sdram_command), .address, .command_bank, .mask, .drive, .write_word, .read_word
  );

endmodule

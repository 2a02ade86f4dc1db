// Trace ring registers, restarts, hand-overs and reads, with the builder and the eth side as stubs.
`timescale 1ps/1ps
module trace_ring_tb;

  logic clk = 0, rst_n = 0;

  always #10000 clk = !clk;

  // REGISTERS
  logic        reg_valid = 0, reg_write = 0, reg_done;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic [2:0]  reg_status;

  // CHUNK BUILDER AND CROSSINGS
  logic        capture, clear, overwrite, flush;
  logic [4:0]  ring_room;
  logic        flush_pending = 0, busy = 0;
  logic [1:0]  parts_captured = 0;
  logic [3:0]  parts_lost = 0;
  logic        ring_short = 0;
  logic        chunk_valid = 0;
  logic [3:0]  chunk_slot = 0;
  logic [1:0]  chunk_channel = 0;
  logic [15:0] chunk_offset = 0;
  logic [31:0] chunk_number = 0;
  logic [5:0]  chunk_used = 0;
  logic        fifo_rst_n = 0, sdram_ready = 0;
  logic        command_valid, command_ready = 1;
  logic [77:0] command;
  logic        slot_return = 0;
  logic        read_rst_n = 0, read_toggle = 0;
  logic [15:3] read_count = 0;

  trace_capture_ring dut (.*);

  localparam int STEPS = 13;

  int errors = 0, passed = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  `include "register_access.svh"

  task automatic expect_register(input logic [3:0] address, input logic [31:0] want, input logic [2:0] status = 0);
    logic [31:0] value;
    logic [2:0]  got;
    access(1'b0, address, '0, value, got);
    if (got != status || value != want)
      error($sformatf("register 0xB00%0h read %0h status %0d, not %0h status %0d", address, value, got, want, status));
  endtask

  // Commands are taken as the eth side would, one a cycle.
  logic [77:0] commands [$];

  always @(posedge clk)
    if (command_valid && command_ready)
      commands.push_back(command);

  task automatic expect_room(input logic [4:0] want, input string when);
    if (ring_room != want)
      error($sformatf("ring room %0d %s, not %0d", ring_room, when, want));
  endtask

  task automatic hold_room(input int cycles, input logic [4:0] want, input string when);
    repeat (cycles) begin
      @(negedge clk);
      expect_room(want, when);
    end
  endtask

  // One closed chunk from the builder, handed over within a few cycles, with
  // the room checked in every cycle of it.
  task automatic hand_chunk(input int chunk, input logic [4:0] room);
    int commands_seen;
    commands_seen = commands.size();
    @(negedge clk);
    chunk_valid = 1; chunk_slot = 4'(chunk); chunk_channel = 2'd0; chunk_offset = 16'd0;
    chunk_number = 32'(chunk); chunk_used = 6'd63;
    @(negedge clk) chunk_valid = 0;
    expect_room(room, $sformatf("as chunk %0d is handed over", chunk));
    hold_room(6, room, $sformatf("with chunk %0d in flight", chunk));
    if (commands.size() != commands_seen + 1)
      error($sformatf("%0d commands after the hand-over of chunk %0d", commands.size() - commands_seen, chunk));
    else if (commands[commands_seen][77] || commands[commands_seen][76:60] != 17'(chunk))
      error($sformatf("hand-over command %h for chunk %0d", commands[commands_seen], chunk));
  endtask

  // A slot back from the eth side must show in the room seen in the next cycle.
  task automatic return_slot(input logic [4:0] room_before, input logic [4:0] room_after);
    @(negedge clk) slot_return = 1;
    expect_room(room_before, "in the cycle of a slot return");
    @(negedge clk) slot_return = 0;
    expect_room(room_after, "in the cycle after a slot return");
    hold_room(3, room_after, "after a slot return");
  endtask

  task automatic step(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("trace_ring: %s passed", name);
    end else
      $display("trace_ring: %s FAILED", name);
  endtask

  initial begin
    int errors_then;

    // RESET
    // The command FIFO's trace port stays in reset a few cycles longer than
    // the domain, as its flush synchronizer holds it, and that is no restart.
    repeat (5) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    fifo_rst_n = 1;
    read_rst_n = 1;
    errors_then = errors;
    expect_register(4'h0, 0);
    expect_register(4'h1, 131072);
    expect_register(4'h2, 0);
    expect_register(4'h3, 0);
    expect_register(4'h6, 0);
    expect_register(4'h7, 0);
    expect_register(4'h8, 0);
    expect_register(4'h9, 0, 3);
    write_register(4'h2, 0, 4);
    step("reset values", errors_then);

    // CAPTURE AND RING SIZE
    errors_then = errors;
    write_register(4'h1, 3, 4);
    write_register(4'h1, 4);
    write_register(4'h0, 1);
    expect_register(4'h7, 32'b0100);
    write_register(4'h1, 8, 4);
    expect_register(4'h1, 4);
    step("capture enable and ring size", errors_then);

    // COUNTERS
    errors_then = errors;
    @(negedge clk) parts_captured = 2'd2; parts_lost = 4'd3;
    @(negedge clk) parts_captured = 2'd0; parts_lost = 4'd0;
    expect_register(4'h4, 2);
    expect_register(4'h5, 3);
    step("parts counters", errors_then);

    // HAND-OVER AND RETURN
    // A chunk waits for the SDRAM, then goes out with its fields and its
    // chunk address, and counts as written only when its slot comes back.
    errors_then = errors;
    @(negedge clk);
    chunk_valid = 1; chunk_slot = 4'd9; chunk_channel = 2'd2; chunk_offset = 16'd8; chunk_number = 32'd7;
    chunk_used = 6'd63;
    @(negedge clk) chunk_valid = 0;
    repeat (5) @(negedge clk);
    if (commands.size() != 0)
      error("chunk handed over errors_then the SDRAM was ready");
    sdram_ready = 1;
    repeat (6) @(negedge clk);
    if (commands.size() != 1)
      error($sformatf("%0d commands after one hand-over", commands.size()));
    else if (commands[0] != {1'b0, 17'd0, 4'd9, 2'd2, 16'd8, 32'd7, 6'd63})
      error($sformatf("hand-over command %h", commands[0]));
    expect_register(4'h2, 0);
    @(negedge clk) slot_return = 1;
    @(negedge clk) slot_return = 0;
    expect_register(4'h2, 1);
    expect_register(4'h7, 32'b0101);
    step("hand-over and slot return", errors_then);

    // READ
    // 512 bytes asked from chunk 0, which is written, moves the pointer to
    // chunk 1. The next read finds nothing written and gets count 0.
    errors_then = errors;
    commands = {};
    @(negedge clk) read_count = 13'(512 / 8); read_toggle = !read_toggle;
    repeat (6) @(negedge clk);
    if (commands.size() != 1 || commands[0] != {1'b1, 42'd0, 1'b0, 17'd0, 7'd0, 10'd512})
      error($sformatf("read command %h, %0d commands", commands.size() ? commands[0] : '0, commands.size()));
    expect_register(4'h3, 512);
    @(negedge clk) read_toggle = !read_toggle;
    repeat (6) @(negedge clk);
    if (commands.size() != 2 || commands[1][9:0] != 10'd0)
      error("read of an unwritten chunk did not get count 0");
    step("reads", errors_then);

    // READ POINTER
    errors_then = errors;
    write_register(4'h3, 12, 4);
    write_register(4'h3, 3 * 512, 4);
    write_register(4'h3, 0);
    expect_register(4'h3, 0);
    step("read pointer writes", errors_then);

    // RESTART
    // An eth reset flushes the command FIFO's port: the ring starts again,
    // the restart is counted and capture stays enabled.
    errors_then = errors;
    @(negedge clk) fifo_rst_n = 0;
    repeat (10) @(negedge clk);
    fifo_rst_n = 1;
    repeat (2) @(negedge clk);
    expect_register(4'h8, 1);
    expect_register(4'h2, 0);
    expect_register(4'h3, 0);
    expect_register(4'h0, 1);
    expect_register(4'h4, 2);
    step("restart after an eth reset", errors_then);

    // TRACE RESET
    errors_then = errors;
    @(negedge clk) rst_n = 0; fifo_rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    fifo_rst_n = 1;
    expect_register(4'h8, 0);
    expect_register(4'h0, 0);
    step("trace reset", errors_then);

    // STOP-MODE RING ROOM
    // Ring of 4 chunks. The room is the ring size less the chunks written
    // and not read, and a chunk in flight is left out of it because the
    // builder counts its capture buffer slot instead.
    errors_then = errors;
    commands = {};
    write_register(4'h1, 4);
    write_register(4'h0, 1);
    repeat (2) @(negedge clk);
    expect_room(4, "after enable");
    for (int chunk = 0; chunk < 3; chunk++)
      hand_chunk(chunk, 4);
    step("room with chunks in flight", errors_then);

    // SLOT RETURNS
    errors_then = errors;
    return_slot(4, 3);
    return_slot(3, 2);
    return_slot(2, 1);
    expect_register(4'h2, 3);
    step("room at slot returns", errors_then);

    // CHUNK READ IN FULL
    // The room may take the read one cycle after the read command's edge.
    errors_then = errors;
    commands = {};
    @(negedge clk) read_count = 13'(512 / 8); read_toggle = !read_toggle;
    for (int waited = 0; waited < 10 && commands.size() == 0; waited++) begin
      expect_room(1, "before the read command");
      @(negedge clk);
    end
    if (commands.size() != 1 || !commands[0][77] || commands[0][33:0] != {17'd0, 7'd0, 10'd512})
      error($sformatf("read command %h, %0d commands", commands.size() ? commands[0] : '0, commands.size()));
    if (ring_room != 1 && ring_room != 2)
      error($sformatf("ring room %0d in the cycle after the read command, not 1 or 2", ring_room));
    @(negedge clk);
    expect_room(2, "a cycle after the read command");
    hold_room(3, 2, "after a chunk was read");
    expect_register(4'h3, 512);
    step("room after a chunk read", errors_then);

    // READ POINTER BACK TO CHUNK 0
    // The write applies at the edge that answers it, so the room must show
    // chunks 0 to 2 as unread when the answer is seen.
    errors_then = errors;
    expect_room(2, "before the read pointer write");
    write_register(4'h3, 0);
    expect_room(1, "in the cycle after the read pointer write");
    hold_room(3, 1, "after the read pointer write");
    step("room after a read pointer write", errors_then);

    // POINTER WRITE OVER A CHUNK IN FLIGHT
    // Chunk 3 goes out, then the pointer moves to chunk 2. Only chunk 2 is
    // written and unread until chunk 3 comes back.
    errors_then = errors;
    commands = {};
    hand_chunk(3, 1);
    write_register(4'h3, 2 * 512);
    expect_room(3, "in the cycle after a read pointer write with chunk 3 in flight");
    hold_room(3, 3, "with chunk 3 in flight after a read pointer write");
    return_slot(3, 2);
    expect_register(4'h2, 0);
    expect_register(4'h3, 2 * 512);
    step("room with a read pointer write over a chunk in flight", errors_then);

    $display("%0d passed, %0d failed", passed, STEPS - passed);
    if (passed != STEPS)
      $fatal(1, "trace_ring: %0d steps failed", STEPS - passed);
    $finish;
  end

  initial begin
    #100000000;
    $display("trace_ring: timeout");
    $display("0 passed, %0d failed", STEPS);
    $fatal(1, "trace_ring: timeout");
  end

endmodule

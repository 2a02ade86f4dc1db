// Drives host_bridge through a model of the USB FIFO chip and checks every byte.
`timescale 1ps/1ps
module host_bridge_tb;
  import packer_pkg::*;

  localparam int USB_PERIOD  = 16666;
  localparam int CORE_PERIOD = 20000;

  logic usb_clk = 0, core_clk = 0;
  always #(USB_PERIOD / 2) usb_clk = !usb_clk;
  initial begin
    #4321;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  logic        usb_rst_n = 0, usb_fifo_rst_n = 0, core_fifo_rst_n = 0, core_in_reset = 1;
  logic [7:0]  usb_data_in = 0, usb_data_out;
  logic        usb_data_oe, usb_rxf_n = 1, usb_txe_n = 1;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        command_valid, command_ready = 0;
  command_t    command;
  logic        refusal_valid = 0, refusal_ready;
  refusal_t    refusal = '0;
  logic        reg_valid, reg_write, reg_abort, reg_done = 0;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata = 0;
  logic [2:0]  reg_status = 0;
  logic        readback_request_valid, readback_request_ready = 0;
  logic [15:0] readback_request_count;
  logic        readback_valid = 0, readback_ready;
  logic [7:0]  readback_data = 0;

  // The flash side stays idle, since no drawn command is a FLASH.
  logic        flash_start_valid, flash_write_valid, flash_read_ready;
  logic [8:0]  flash_write_count;
  logic [9:0]  flash_read_count;
  logic [7:0]  flash_write_data;
  logic        flash_start_ready = 0, flash_write_ready = 0, flash_done = 0, flash_read_valid = 0;
  logic [7:0]  flash_read_data = 0;

  host_bridge dut (.*);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 10) $finish;
  endtask

  typedef byte unsigned bytes_t[$];

  // CHIP MODEL
  // Outputs change 1 to 9 ns after CLKOUT rises, as Table 4.1 of the chip's
  // datasheet allows, and the chip samples RD#, WR#, OE# and data at the edge.
  bytes_t to_device, from_device;
  int     txe_high_percent = 0;
  int     read_bytes = 0, written_bytes = 0, read_cycles = 0, refused_writes = 0;
  logic   oe_before = 1;
  // Host bytes waiting in the chip while the bridge does not read them, and
  // how many of those cycles it spent writing instead.
  int     host_wait = 0, host_wait_writing = 0, longest_host_wait = 0, longest_wait_writing = 0;

  always @(posedge usb_clk) begin
    automatic bit consume = !usb_rd_n && !usb_rxf_n;
    automatic bit accept  = !usb_wr_n && !usb_txe_n;
    automatic bit txe_next;
    if (usb_rst_n) begin
      if (!usb_rd_n && (usb_oe_n || oe_before)) fail("RD# low without OE# low a cycle before");
      if (!usb_oe_n && usb_data_oe) fail("bus driven from both sides");
      if (!usb_wr_n && !usb_data_oe) fail("WR# low with the bus not driven");
      if (!usb_siwu_n) fail("SIWU# low");
    end
    oe_before = usb_oe_n;
    if (accept) begin
      from_device.push_back(usb_data_out);
      written_bytes++;
    end
    if (consume) begin
      void'(to_device.pop_front());
      read_bytes++;
    end
    if (!usb_rd_n) read_cycles++;
    if (usb_rst_n && !usb_rxf_n && usb_rd_n) begin
      host_wait++;
      if (!usb_wr_n) host_wait_writing++;
    end else begin
      longest_host_wait = host_wait > longest_host_wait ? host_wait : longest_host_wait;
      longest_wait_writing = host_wait_writing > longest_wait_writing ? host_wait_writing : longest_wait_writing;
      host_wait = 0;
      host_wait_writing = 0;
    end
    if (!usb_wr_n && usb_txe_n) refused_writes++;
    txe_next = $urandom_range(99) < txe_high_percent;
    fork
      begin
        #($urandom_range(1000, 9000));
        usb_rxf_n = to_device.size() == 0;
        usb_data_in = to_device.size() != 0 ? to_device[0] : 8'hXX;
        usb_txe_n = txe_next;
      end
    join_none
  end

  // CORE MODEL
  command_t expected_commands [$];
  int       command_stall_percent = 0;
  int       commands_seen = 0, commands_sent = 0, commands_flushed = 0;

  function automatic void expect_command(input command_t value);
    expected_commands.push_back(value);
    commands_sent++;
  endfunction

  // Commands lost in a flush count as taken for the order checks.
  function automatic void flush_commands();
    commands_flushed += expected_commands.size();
    expected_commands = {};
  endfunction

  always @(negedge core_clk) command_ready = $urandom_range(99) >= command_stall_percent;

  always @(posedge core_clk) if (command_valid && command_ready && core_fifo_rst_n) begin
    if (expected_commands.size() == 0) fail("command not sent");
    else begin
      if (command != expected_commands[0]) fail($sformatf("command %0d differs", commands_seen));
      void'(expected_commands.pop_front());
    end
    commands_seen++;
  end

  refusal_t injected [$];
  task automatic inject_refusal(input refusal_t value);
    @(negedge core_clk);
    refusal = value;
    refusal_valid = 1;
    #1;
    while (!refusal_ready) begin
      @(negedge core_clk);
      #1;
    end
    injected.push_back(value);
    @(negedge core_clk);
    refusal_valid = 0;
  endtask

  // REGISTER TARGETS
  // Targets 0x0 to 0x7 answer after 1 to 20 cycles, 0x8 never answers, and
  // 0x9 reports a missing register above offset 0x10.
  int aborts = 0, accesses = 0;
  int access_commands [$];   // commands sent ahead of each external access

  function automatic logic [31:0] register_value(input logic [15:0] address);
    return {address, ~address};
  endfunction

  always @(posedge usb_clk) if (reg_abort) aborts++;

  initial forever begin
    @(posedge usb_clk);
    if (reg_valid) begin
      automatic logic [15:0] address = reg_addr;
      automatic logic        write = reg_write;
      accesses++;
      if (address[15:12] == 4'hA || address[15:12] > 4'hB) fail("local register sent to the master port");
      else if (access_commands.size() == 0) fail("register access not sent");
      else begin
        if (commands_seen + commands_flushed < access_commands[0])
          fail($sformatf("register access %04x sent with %0d of %0d earlier commands taken",
                         address, commands_seen + commands_flushed, access_commands[0]));
        void'(access_commands.pop_front());
      end
      if (address[15:12] != 4'h8) begin
        repeat ($urandom_range(0, 19)) @(negedge usb_clk);
        @(negedge usb_clk);
        reg_done = 1;
        reg_status = (address[15:12] == 4'h9 && address[11:0] > 12'h10) ? 3'd3 : 3'd0;
        reg_rdata = reg_status == 0 && !write ? register_value(address) : 32'd0;
        @(negedge usb_clk);
        reg_done = 0;
      end
    end
  end

  // READ-BACK SOURCE
  // Stands in for the trace's read-back FIFO: each request gets two count
  // bytes, the count rounded down to 8 and capped at 512, then that many bytes
  // of a running sequence, with random gaps on both handshakes. The holds
  // stop the request or the bytes, as chunk writes queued ahead of a read do.
  int          readback_requests = 0, readback_bytes = 0;
  bit          request_hold = 0, bytes_hold = 0;
  logic [7:0]  readback_sequence = 0;
  bytes_t      readback_queue;

  function automatic int readback_count(input logic [15:0] requested);
    return requested > 16'd512 ? 512 : int'(requested & 16'hFFF8);
  endfunction

  always @(negedge usb_clk) begin
    readback_request_ready = !request_hold && $urandom_range(99) < 70;
    if (readback_queue.size() == 0 || bytes_hold || $urandom_range(99) < 20)
      readback_valid = 0;
    else begin
      readback_valid = 1;
      readback_data = readback_queue[0];
    end
  end

  always @(posedge usb_clk) begin
    if (!usb_rst_n)
      readback_queue = {};
    else begin
      if (readback_valid && readback_ready) begin
        void'(readback_queue.pop_front());
        readback_bytes++;
      end
      if (readback_request_valid && readback_request_ready) begin
        automatic int count = readback_count(readback_request_count);
        readback_requests++;
        readback_queue.push_back(8'(count >> 8));
        readback_queue.push_back(8'(count));
        for (int i = 0; i < count; i++) begin
          readback_queue.push_back(readback_sequence);
          readback_sequence++;
        end
      end
    end
  end

  // HOST MODEL
  // Commands and the responses they must produce, in order.
  typedef struct {
    bytes_t bytes;
    int     commands;      // commands the core must have taken first
  } response_t;

  response_t expected_responses [$];
  int        sent_commands = 0, known_commands = 0, bad_commands = 0, local_refusals = 0;
  int        grants_sent = 0;
  logic [7:0] expected_sequence = 0;

  // Only accesses to core targets wait for the commands sent before them.
  bit core_targets_only = 0;
  bit control_target_only = 0;

  function automatic int ordered(input logic [15:0] address, input int commands);
    return (address[15:12] >= 4'h1 && address[15:12] <= 4'h5) ? commands : 0;
  endfunction

  function automatic void expect_response(input bytes_t bytes, input int commands = 0);
    response_t response;
    response.bytes = bytes;
    response.commands = commands;
    expected_responses.push_back(response);
  endfunction

  function automatic bytes_t trace_read(input logic [15:0] requested);
    int     count = readback_count(requested);
    bytes_t answer = {8'hC0, 8'(count >> 8), 8'(count)};
    for (int i = 0; i < count; i++) begin
      answer.push_back(expected_sequence);
      expected_sequence++;
    end
    known_commands++;
    expect_response(answer);
    return {8'h40, requested[15:8], requested[7:0]};
  endfunction

  function automatic bytes_t read_local(input logic [11:0] offset, input logic [31:0] value);
    sent_commands++;
    known_commands++;
    expect_response({8'hA1, 8'hA0 | 8'(offset[11:8]), offset[7:0], 8'd0, value[31:24], value[23:16], value[15:8],
                     value[7:0]});
    return {8'h21, 8'hA0 | 8'(offset[11:8]), offset[7:0]};
  endfunction

  function automatic bytes_t read_register(input logic [15:0] address);
    logic [31:0] value = register_value(address);
    sent_commands++;
    known_commands++;
    expect_response({8'hA1, address[15:8], address[7:0], 8'd0, value[31:24], value[23:16], value[15:8], value[7:0]});
    access_commands.push_back(0);
    return {8'h21, address[15:8], address[7:0]};
  endfunction

  function automatic bytes_t write_register(input logic [15:0] address, input logic [31:0] data);
    sent_commands++;
    known_commands++;
    expect_response({8'hA0, address[15:8], address[7:0], 8'd0});
    access_commands.push_back(0);
    return {8'h20, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
  endfunction

  function automatic bytes_t make_command(input bit core_down, input int chosen = -1);
    bytes_t   bytes;
    int       kind = chosen >= 0 ? chosen : $urandom_range(0, 99);
    command_t next = '0;
    sent_commands++;
    if (kind < 35) begin
      logic [63:0] grant = {$urandom, $urandom};
      bytes = {8'h10};
      for (int i = 7; i >= 0; i--) bytes.push_back(grant[8*i +: 8]);
      known_commands++;
      grants_sent++;
      if (core_down) begin
        expect_response({8'hB1, 8'(grant[63:62]), grant[15:8], grant[7:0], 8'd1});
        local_refusals++;
      end else begin
        next.kind = CMD_GRANT;
        next.data = grant;
        expect_command(next);
      end
    end else if (kind < 50) begin
      logic [7:0]  select = 8'($urandom);
      logic [15:0] index = 16'($urandom);
      logic [31:0] data = $urandom;
      bytes = {8'h30, select, index[15:8], index[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
      known_commands++;
      if (core_down) begin
        expect_response({8'hB3, select, index[15:8], index[7:0], 8'd1});
        local_refusals++;
      end else begin
        next.kind = CMD_TABLE;
        next.select = select;
        next.index = index;
        next.data = {32'd0, data};
        expect_command(next);
      end
    end else if (kind < 70) begin
      logic [15:0] address = {4'(core_targets_only ? $urandom_range(1, 5) : $urandom_range(0, 9)),
                              12'($urandom_range(0, 31))};
      logic [31:0] data = $urandom;
      logic [2:0]  status = address[15:12] == 4'h8 ? 3'd2 :
                            (address[15:12] == 4'h9 && address[11:0] > 12'h10) ? 3'd3 : 3'd0;
      bytes = {8'h20, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
      known_commands++;
      expect_response({8'hA0, address[15:8], address[7:0], 8'(status)}, ordered(address, commands_sent));
      access_commands.push_back(ordered(address, commands_sent));
    end else if (kind < 88) begin
      logic [15:0] address = {4'(control_target_only ? 0 : core_targets_only ? $urandom_range(1, 5) : $urandom_range(0, 15)),
                              12'($urandom_range(0, 31))};
      logic [31:0] value;
      logic [2:0]  status;
      bytes = {8'h21, address[15:8], address[7:0]};
      known_commands++;
      if (address[15:12] == 4'hA) begin
        status = address[11:0] <= 12'h003 ? 3'd0 : 3'd3;
        value = address[11:0] == 12'h000 ? 32'(known_commands) :
                address[11:0] == 12'h001 ? 32'(bad_commands) : 32'd0;
        // the refusal and overlapping read counts depend on timing and are
        // read in their own steps
        if (address[11:0] == 12'h002 || address[11:0] == 12'h003) begin
          bytes = {8'h21, 8'hA0, 8'h00};
          value = 32'(known_commands);
        end
      end else if (address[15:12] > 4'hB) begin
        status = 3'd3;
        value = 0;
      end else begin
        status = address[15:12] == 4'h8 ? 3'd2 :
                 (address[15:12] == 4'h9 && address[11:0] > 12'h10) ? 3'd3 : 3'd0;
        value = status == 0 ? register_value(address) : 32'd0;
      end
      expect_response({8'hA1, bytes[1], bytes[2], 8'(status), value[31:24], value[23:16], value[15:8], value[7:0]},
                      ordered(address, commands_sent));
      if (address[15:12] != 4'hA && address[15:12] <= 4'hB) access_commands.push_back(ordered(address, commands_sent));
    end else if (kind < 93) begin
      bytes = trace_read(16'($urandom_range(0, 700)));
    end else if (kind < 97) begin
      bytes = {8'h00};
      known_commands++;
    end else begin
      logic [7:0] opcode;
      do opcode = 8'($urandom);
      while (opcode inside {8'h00, 8'h10, 8'h20, 8'h21, 8'h30, 8'h40, 8'h50});
      bytes = {opcode};
      bad_commands++;
      expect_response({8'hE0, opcode});
    end
    return bytes;
  endfunction

  task automatic send_commands(input int count, input bit core_down, input int gap_percent);
    for (int i = 0; i < count; i++) begin
      bytes_t bytes = make_command(core_down);
      @(posedge usb_clk);
      to_device = {to_device, bytes};
      while ($urandom_range(99) < gap_percent) @(posedge usb_clk);
    end
  endtask

  // RESPONSE CHECK
  int responses_seen = 0, refusals_seen = 0, core_refusals = 0;

  // A TRACE_DATA is as long as its count says, known once three bytes are in.
  function automatic int response_length(input bytes_t bytes);
    case (bytes[0])
      8'hA0:          return 4;
      8'hA1:          return 8;
      8'hB1, 8'hB3:   return 5;
      8'hC0:          return bytes.size() < 3 ? 3 : 3 + int'({bytes[1], bytes[2]});
      8'hE0:          return 2;
      default:        return 0;
    endcase
  endfunction

  function automatic bit same(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  always @(negedge usb_clk) begin
    while (from_device.size() > 0 && response_length(from_device) != 0 &&
           from_device.size() >= response_length(from_device)) begin
      automatic int     length = response_length(from_device);
      automatic bytes_t response = {};
      for (int i = 0; i < length; i++) response.push_back(from_device.pop_front());
      if (expected_responses.size() > 0 && same(response, expected_responses[0].bytes)) begin
        if (commands_seen + commands_flushed < expected_responses[0].commands)
          fail($sformatf("response %p with %0d of %0d earlier commands taken", response,
                         commands_seen + commands_flushed, expected_responses[0].commands));
        void'(expected_responses.pop_front());
        responses_seen++;
      end else if ((response[0] == 8'hB1 || response[0] == 8'hB3) && injected.size() > 0 &&
                   same(response, {injected[0].is_table ? 8'hB3 : 8'hB1, injected[0].select,
                                   injected[0].id[15:8], injected[0].id[7:0], injected[0].reason})) begin
        void'(injected.pop_front());
        refusals_seen++;
        core_refusals++;
      end else begin
        fail($sformatf("response %p not expected", response));
        if (expected_responses.size() > 0) $display("  next expected %p", expected_responses[0].bytes);
      end
    end
    if (from_device.size() > 0 && response_length(from_device) == 0) begin
      fail($sformatf("unknown response opcode %02x", from_device[0]));
      from_device = {};
    end
  end

  task automatic settle(input int limit);
    int waited = 0;
    while ((to_device.size() > 0 || expected_responses.size() > 0 || expected_commands.size() > 0 ||
            injected.size() > 0) && waited < limit) begin
      @(posedge usb_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("stuck: %0d bytes to read, %0d responses, %0d commands, %0d refusals outstanding",
                     to_device.size(), expected_responses.size(), expected_commands.size(), injected.size()));
    repeat (20) @(posedge usb_clk);
  endtask

  // SEQUENCE
  initial begin
    real         rate;
    int          start_bytes, cycle_count;

    repeat (4) @(negedge usb_clk);
    usb_rst_n = 1;
    usb_fifo_rst_n = 1;
    @(negedge core_clk);
    core_fifo_rst_n = 1;
    core_in_reset = 0;
    repeat (10) @(negedge usb_clk);

    // host stream at full rate
    start_bytes = read_bytes;
    fork
      begin
        to_device = {};
        for (int i = 0; i < 300; i++) begin
          automatic bytes_t      bytes = {8'h10};
          automatic logic [63:0] grant = {$urandom, $urandom};
          automatic command_t    next = '0;
          for (int b = 7; b >= 0; b--) bytes.push_back(grant[8*b +: 8]);
          next.kind = CMD_GRANT;
          next.data = grant;
          expect_command(next);
          to_device = {to_device, bytes};
          sent_commands++;
          known_commands++;
          grants_sent++;
        end
      end
    join
    cycle_count = 0;
    while (to_device.size() > 0) begin
      @(posedge usb_clk);
      cycle_count++;
    end
    rate = real'(read_bytes - start_bytes) / real'(cycle_count);
    $display("grant stream: %0d bytes in %0d cycles, %.2f bytes per cycle, %.1f MB/s",
             read_bytes - start_bytes, cycle_count, rate, rate * 60.0);
    if (rate < 0.85) fail("grant stream too slow");
    settle(20000);

    // grants behind read-back: the host sends a TRACE_READ of 512 bytes, then
    // grants, and the next TRACE_READ once the answer is in, and the bridge
    // must keep reading the grants while the TRACE_DATA goes out
    longest_host_wait = 0;
    longest_wait_writing = 0;
    start_bytes = read_bytes;
    cycle_count = 0;
    for (int i = 0; i < 20; i++) begin
      to_device = {to_device, make_command(0, 88)};
      for (int g = 0; g < 150; g++)
        to_device = {to_device, make_command(0, 0)};
      while (to_device.size() > 0 || expected_responses.size() > 0) begin
        @(posedge usb_clk);
        cycle_count++;
      end
    end
    settle(20000);
    rate = real'(read_bytes - start_bytes) / real'(cycle_count);
    $display("grants behind read-back: %0d bytes in %0d cycles, %.1f MB/s, host bytes waited at most %0d cycles, %0d writing",
             read_bytes - start_bytes, cycle_count, rate * 60.0, longest_host_wait, longest_wait_writing);
    if (longest_host_wait > 16)
      fail($sformatf("host bytes waited %0d cycles behind read-back", longest_host_wait));

    // One TRACE_READ at a time counts nothing. A second one sent at once is
    // counted and answered after the first, and so is a third that comes
    // while the second answer is still going out.
    to_device = {to_device, read_local(12'h003, 0)};
    settle(20000);
    sent_commands += 2;
    to_device = {to_device, trace_read(512), trace_read(512)};
    settle(20000);
    to_device = {to_device, read_local(12'h003, 1)};
    settle(20000);
    sent_commands += 3;
    to_device = {to_device, trace_read(512), trace_read(512), trace_read(64)};
    settle(20000);
    to_device = {to_device, read_local(12'h003, 3)};
    settle(20000);

    // Register accesses behind a TRACE_READ whose bytes wait are carried out
    // at once and their answers queued, and the grants behind them go on.
    // The ninth answer finds the queue full and holds the grants behind it
    // until the TRACE_DATA has left.
    begin
      automatic int commands_before = commands_seen, accesses_before = accesses;
      automatic int responses_before = responses_seen;
      bytes_hold = 1;
      to_device = {to_device, trace_read(512)};
      repeat (200) @(posedge usb_clk);
      for (int i = 0; i < 10; i++) begin
        to_device = {to_device, i % 4 == 1 ? read_local(12'h000, 32'(known_commands + 1)) :
                                i % 4 == 3 ? write_register(16'h6100 | 16'(i), $urandom) :
                                read_register(16'h6000 | 16'(i))};
        to_device = {to_device, make_command(0, 0)};
      end
      repeat (3000) @(posedge usb_clk);
      if (responses_seen != responses_before)
        fail($sformatf("%0d responses passed a TRACE_DATA that waits", responses_seen - responses_before));
      if (accesses - accesses_before != 7)
        fail($sformatf("%0d of 7 external accesses carried out behind a waiting TRACE_DATA",
                       accesses - accesses_before));
      if (commands_seen - commands_before != 8)
        fail($sformatf("%0d of 8 grants taken behind a waiting TRACE_DATA", commands_seen - commands_before));
      bytes_hold = 0;
      settle(20000);
    end

    // A usb reset drops the queued answers, and the bridge answers normally
    // after it.
    begin
      automatic logic [7:0] sequence_before = expected_sequence;
      automatic int         accesses_before = accesses;
      request_hold = 1;
      to_device = {to_device, trace_read(64)};
      for (int i = 0; i < 4; i++)
        to_device = {to_device, read_register(16'h7000 | 16'(i))};
      repeat (1000) @(posedge usb_clk);
      if (accesses - accesses_before != 4)
        fail($sformatf("%0d of 4 accesses carried out behind a waiting TRACE_READ", accesses - accesses_before));
      @(negedge usb_clk);
      usb_rst_n = 0;
      repeat (3) @(negedge usb_clk);
      usb_rst_n = 1;
      request_hold = 0;
      expected_responses = {};
      from_device = {};
      expected_sequence = sequence_before;
      known_commands = 0;
      bad_commands = 0;
      local_refusals = 0;
      refusals_seen = 0;
      to_device = {to_device, read_register(16'h7000), read_local(12'h000, 2)};
      settle(20000);
    end

    // mixed commands, TXE# pulses, core stalls and refusals from the core
    txe_high_percent = 20;
    command_stall_percent = 30;
    fork
      send_commands(3000, 0, 30);
      for (int i = 0; i < 200; i++) begin
        refusal_t value;
        value.is_table = $urandom_range(1);
        value.select = 8'($urandom);
        value.id = 16'hF000 | 16'($urandom_range(0, 4095));
        value.reason = 8'($urandom_range(1, 6));
        repeat ($urandom_range(10, 400)) @(negedge core_clk);
        inject_refusal(value);
      end
    join
    settle(400000);

    // register accesses behind commands that a stalled core holds back
    txe_high_percent = 0;
    for (int round = 0; round < 2; round++) begin
      automatic int queued = round == 0 ? 1 : 24;
      automatic int commands_before = commands_seen, accesses_before = accesses;
      automatic int responses_before = responses_seen;
      command_stall_percent = 100;
      for (int i = 0; i < queued; i++)
        to_device = {to_device, make_command(0, i % 3 == 2 ? 35 : 0)};
      core_targets_only = 1;
      to_device = {to_device, make_command(0, 50), make_command(0, 70), make_command(0, 70)};
      core_targets_only = 0;
      repeat (4000) @(posedge usb_clk);
      if (commands_seen != commands_before) fail("stalled core took a command");
      if (accesses != accesses_before) fail("register access sent ahead of queued commands");
      if (responses_seen != responses_before) fail("register access answered ahead of queued commands");
      command_stall_percent = 30;
      settle(20000);
    end

    // the control target never waits behind grants that a stalled core holds back
    begin
      automatic int accesses_before = accesses;
      command_stall_percent = 100;
      for (int i = 0; i < 6; i++)
        to_device = {to_device, make_command(0, 0)};
      control_target_only = 1;
      to_device = {to_device, make_command(0, 70)};
      control_target_only = 0;
      repeat (2000) @(posedge usb_clk);
      if (accesses != accesses_before + 1) fail("control register access held behind a stalled core");
      command_stall_percent = 30;
      settle(20000);
    end

    // Commands are still queued when the core side of the crossing enters
    // reset ahead of the bridge side, and a register access must not wait.
    command_stall_percent = 100;
    for (int i = 0; i < 8; i++)
      to_device = {to_device, make_command(0, 0)};
    while (to_device.size() > 0) @(posedge usb_clk);
    repeat (50) @(posedge usb_clk);
    @(negedge core_clk);
    core_in_reset = 1;
    core_fifo_rst_n = 0;
    flush_commands();
    to_device = {to_device, make_command(1, 50)};
    settle(5000);
    command_stall_percent = 30;
    usb_fifo_rst_n = 0;
    repeat (4) @(negedge usb_clk);
    usb_fifo_rst_n = 1;
    @(negedge core_clk);
    core_fifo_rst_n = 1;
    @(negedge usb_clk);
    core_in_reset = 0;
    repeat (4) @(negedge usb_clk);
    txe_high_percent = 20;

    // core in reset: grants and table writes are refused in the bridge
    core_in_reset = 1;
    core_fifo_rst_n = 0;
    usb_fifo_rst_n = 0;
    repeat (4) @(negedge usb_clk);
    send_commands(300, 1, 10);
    settle(200000);
    usb_fifo_rst_n = 1;
    @(negedge core_clk);
    core_fifo_rst_n = 1;
    @(negedge usb_clk);
    core_in_reset = 0;
    repeat (4) @(negedge usb_clk);
    send_commands(300, 0, 10);
    settle(200000);

    // bridge reset while idle, then a command in its first cycle
    @(negedge usb_clk);
    usb_rst_n = 0;
    repeat (3) @(negedge usb_clk);
    usb_rst_n = 1;
    known_commands = 0;
    bad_commands = 0;
    local_refusals = 0;
    refusals_seen = 0;
    to_device = {to_device, read_local(12'h003, 0)};
    send_commands(500, 0, 20);
    settle(200000);

    // counters
    begin
      automatic bytes_t bytes = {8'h21, 8'hA0, 8'h02};
      known_commands++;
      expect_response({8'hA1, 8'hA0, 8'h02, 8'd0, 8'd0, 8'd0, 8'd0, 8'(refusals_seen + local_refusals)});
      to_device = {to_device, bytes};
      bytes = {8'h20, 8'hA0, 8'h00, 8'd0, 8'd0, 8'd0, 8'd0};
      known_commands++;
      expect_response({8'hA0, 8'hA0, 8'h00, 8'd4});
      to_device = {to_device, bytes};
    end
    settle(20000);

    $display("host_bridge: %0d commands, %0d responses, %0d core refusals, %0d bytes read, %0d written, %0d writes refused by TXE#, %0d register accesses, %0d aborts, %0d errors",
             sent_commands, responses_seen, core_refusals, read_bytes, written_bytes, refused_writes, accesses, aborts, errors);
    $display("read-back: %0d requests, %0d bytes", readback_requests, readback_bytes);
    if (refused_writes == 0) fail("TXE# never refused a byte");
    if (readback_bytes < 10000) fail("read-back hardly exercised");
    if (aborts == 0) fail("no register timeout exercised");
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule

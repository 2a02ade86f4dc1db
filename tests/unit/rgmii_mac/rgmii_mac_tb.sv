// Frames of every kind through one MAC, read back on the core side.
`timescale 1ps / 1ps

module rgmii_mac_tb;
  import packer_pkg::*;

  localparam int FRAMES = `ifdef FRAMES `FRAMES `else 1500 `endif;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  real  rx_half = 4000.0;
  bit   rx_stopped = 1'b0;

  always #(rx_half) rx_clk = rx_stopped ? 1'b0 : ~rx_clk;
  always #10000 core_clk = ~core_clk;

  logic        rx_rst_n = 1'b0;
  logic        registers_rst_n = 1'b0;
  logic        fifo_wr_rst_n = 1'b0;
  logic        fifo_rd_rst_n = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        port_valid;
  queue_word_t port_word;
  logic        port_ready = 1'b0;
  logic        reg_valid = 1'b0, reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [2:0]  reg_status;
  logic        pause_request;

  rgmii_mac #(.PORT(1)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("error at %0t ns: %s", $time / 1000, message);
  endtask

  typedef byte unsigned bytes_t [];

  // CHECKS
  function automatic logic [31:0] crc32(input bytes_t bytes, input int count);
    logic [31:0] c = '1;
    for (int i = 0; i < count; i++) begin
      c ^= 32'(bytes[i]);
      for (int k = 0; k < 8; k++)
        c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    end
    return ~c;
  endfunction

  function automatic logic [7:0] crc8(input bytes_t bytes, input int count);
    logic [7:0] c = '0;
    for (int i = 0; i < count; i++) begin
      c ^= bytes[i];
      for (int k = 0; k < 8; k++)
        c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
    end
    return c;
  endfunction

  typedef struct {
    bytes_t       bytes;
    logic [5:0]   flow;
  } frame_t;

  frame_t expected [$];       // good frames in order, each may still be dropped for a full FIFO
  int     good_sent = 0;
  int     received = 0;
  int     runts_sent = 0, long_sent = 0, bad_sent = 0;
  logic [5:0] default_flow = 6'd0;
  logic [7:0] next_count = '0;

  // PHY
  // Data changes midway between clock edges, as an RGMII-ID PHY sends it.
  task automatic send(input bytes_t bytes, input bit error_at_middle);
    byte unsigned wire_bytes [$];
    for (int i = 0; i < 7; i++)
      wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (bytes[i])
      wire_bytes.push_back(bytes[i]);
    foreach (wire_bytes[i]) begin
      bit error = error_at_middle && i == wire_bytes.size() / 2;
      @(negedge rx_clk);
      #(rx_half / 2);
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd = wire_bytes[i][3:0];
      @(posedge rx_clk);
      #(rx_half / 2);
      rgmii_rx_ctl = !error;
      rgmii_rxd = wire_bytes[i][7:4];
    end
    @(negedge rx_clk);
    #(rx_half / 2);
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge rx_clk);
  endtask

  function automatic bytes_t make_frame(input int length, input int vlan, output logic [5:0] flow);
    bytes_t       bytes;
    logic [31:0]  fcs;
    bytes = new [length];
    foreach (bytes[i])
      bytes[i] = 8'($urandom);
    flow = default_flow;
    if (vlan >= 0) begin
      bytes[12] = 8'h81;
      bytes[13] = 8'h00;
      bytes[14] = {4'($urandom), 4'(vlan >> 8)};
      bytes[15] = 8'(vlan);
      if (vlan < 64)
        flow = 6'(vlan);
    end else if (bytes[12] == 8'h81 && bytes[13] == 8'h00)
      bytes[13] = 8'h01;
    fcs = crc32(bytes, length - 4);
    for (int i = 0; i < 4; i++)
      bytes[length - 4 + i] = fcs[8 * i +: 8];
    return bytes;
  endfunction

  // CORE SIDE
  byte unsigned stream [$];
  bit           in_frame = 1'b0;
  int           stall = 0;

  always @(posedge core_clk) begin
    if (port_valid && port_ready) begin
      if (port_word.start != !in_frame)
        fail("start flag out of place");
      for (int i = 0; i < 8; i++)
        stream.push_back(port_word.data[8 * i +: 8]);
      in_frame <= !port_word.last;
      if (port_word.last)
        check_frame();
    end
    if (stall > 0)
      stall <= stall - 1;
    port_ready <= stall == 0 && $urandom_range(0, 3) != 0;
  end

  function automatic bit same_bytes(input bytes_t bytes, input int length);
    if (bytes.size() != length)
      return 1'b0;
    foreach (bytes[i])
      if (stream[6 + i] != bytes[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_frame();
    bytes_t       header;
    int           length;
    frame_t       frame;
    header = new [6];
    foreach (header[i])
      header[i] = stream[i];
    length = {header[2], header[3]};
    if (header[0] != 8'h02 || header[5] != crc8(header, 5))
      fail($sformatf("bad header %p", header));
    if (header[4] != next_count)
      fail($sformatf("frame count %0d expected %0d", header[4], next_count));
    next_count = header[4] + 1;
    if (stream.size() != ((6 + length + 7) / 8) * 8)
      fail($sformatf("%0d bytes for a %0d-byte frame", stream.size(), length));

    // Frames dropped for a full FIFO leave the expected queue unmatched, so
    // the frame is looked up by its contents.
    while (expected.size() > 0 && !same_bytes(expected[0].bytes, length))
      void'(expected.pop_front());
    if (expected.size() == 0)
      fail($sformatf("%0d-byte frame that was never sent", length));
    else begin
      frame = expected.pop_front();
      if (header[1] != {2'b00, frame.flow})
        fail($sformatf("flow %0d expected %0d", header[1], frame.flow));
    end
    stream.delete();
    received++;
  endtask

  // REGISTERS
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [2:0] status);
    @(negedge rx_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge rx_clk);
    reg_valid = 1'b0;
    while (!reg_done)
      @(negedge rx_clk);
    rdata  = reg_rdata;
    status = reg_status;
  endtask

  task automatic expect_register(input logic [11:0] addr, input int value, input string name);
    logic [31:0] rdata;
    logic [2:0]  status;
    access(1'b0, addr, '0, rdata, status);
    if (status != 3'd0 || rdata != 32'(value))
      fail($sformatf("%s register %0d, expected %0d", name, rdata, value));
  endtask

  task automatic check_status(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [2:0] expected_status);
    logic [31:0] rdata;
    logic [2:0]  status;
    access(write, addr, data, rdata, status);
    if (status != expected_status)
      fail($sformatf("register %h status %0d, expected %0d", addr, status, expected_status));
  endtask

  // STIMULUS
  initial begin
    logic [5:0]   flow;
    bytes_t       bytes;
    int           kind, length, committed_before;

    #50000;
    rx_rst_n = 1'b1;
    registers_rst_n = 1'b1;
    fifo_wr_rst_n = 1'b1;
    fifo_rd_rst_n = 1'b1;
    #200000;

    expect_register(12'h001, 1522, "max length");
    check_status(1'b1, 12'h001, 32'd2001, 3'd4);
    check_status(1'b1, 12'h002, 32'd1, 3'd4);
    check_status(1'b0, 12'h009, 32'd0, 3'd3);
    check_status(1'b1, 12'h000, 32'd9, 3'd0);
    default_flow = 6'd9;
    check_status(1'b1, 12'h001, 32'd2000, 3'd0);

    for (int n = 0; n < FRAMES; n++) begin
      kind = $urandom_range(0, 19);
      length = $urandom_range(64, 1518);
      if (n % 97 == 50)
        stall = 20000;
      if (kind == 0) begin
        bytes = make_frame($urandom_range(20, 63), -1, flow);
        runts_sent++;
        send(bytes, 1'b0);
      end else if (kind == 1) begin
        bytes = make_frame($urandom_range(2001, 2100), -1, flow);
        long_sent++;
        send(bytes, 1'b0);
      end else if (kind == 2) begin
        bytes = make_frame(length, -1, flow);
        bytes[length / 2] ^= 8'h10;
        bad_sent++;
        send(bytes, 1'b0);
      end else if (kind == 3) begin
        bytes = make_frame(length, -1, flow);
        bad_sent++;
        send(bytes, 1'b1);
      end else begin
        if (kind < 8)
          length = 64;
        else if (kind < 10)
          length = $urandom_range(1990, 2000);
        bytes = make_frame(length, kind < 14 ? int'($urandom_range(0, 130)) : -1, flow);
        expected.push_back('{bytes: bytes, flow: flow});
        good_sent++;
        send(bytes, 1'b0);
      end
      case ($urandom_range(0, 2))
        0:       rx_half = 3999.6;
        1:       rx_half = 4000.0;
        default: rx_half = 4000.4;
      endcase
    end

    stall = 0;
    #20000000;
    expect_register(12'h002, received, "committed");
    expect_register(12'h003, runts_sent, "runt");
    expect_register(12'h004, long_sent, "too long");
    expect_register(12'h005, bad_sent, "bad FCS");
    expect_register(12'h006, good_sent - received, "FIFO full");
    if (good_sent - received == 0)
      fail("no frame was dropped for a full FIFO");

    // LINE RATE
    // Longest frames back to back with the 12-byte gap must all get through.
    for (int n = 0; n < 200; n++) begin
      bytes = make_frame(1518, -1, flow);
      expected.push_back('{bytes: bytes, flow: flow});
      good_sent++;
      send(bytes, 1'b0);
    end
    #20000000;
    expect_register(12'h002, received, "committed at line rate");
    expect_register(12'h006, good_sent - received, "FIFO full at line rate");

    // FLUSH IN MID-FRAME
    // Both FIFO sides go into reset with the receive domain while a frame is
    // on the wire, as for a lost clock, and everything sent after the flush
    // must arrive. The port's registers are not reset, so the default flow,
    // the committed count and the headers' frame count carry on.
    committed_before = received;
    fork
      send(make_frame(1518, -1, flow), 1'b0);
      begin
        #5000000;
        rx_rst_n = 1'b0;
        fifo_wr_rst_n = 1'b0;
        fifo_rd_rst_n = 1'b0;
        #100000;
        expected.delete();
        stream.delete();
        in_frame = 1'b0;
        next_count = 8'(committed_before);
        rx_rst_n = 1'b1;
        fifo_wr_rst_n = 1'b1;
        fifo_rd_rst_n = 1'b1;
      end
    join
    received = 0;
    for (int n = 0; n < 50; n++) begin
      bytes = make_frame($urandom_range(64, 1518), int'($urandom_range(0, 70)), flow);
      expected.push_back('{bytes: bytes, flow: flow});
      send(bytes, 1'b0);
    end
    #20000000;
    expect_register(12'h002, committed_before + 50, "committed after the flush");
    expect_register(12'h000, 9, "default flow after the flush");
    if (received != 50)
      fail($sformatf("%0d frames after the flush", received));

    // RECEIVE CLOCK LOSS
    // The port's bit of 0x0001 clears the counters and the frame count. RXC
    // then stops for 5 us, and the receive domain and the FIFO are held in
    // reset as the loss detector holds them, from 2 us after the last edge
    // until RXC has run for 1 ms. The header count must go on from 0x002.
    #100000;
    rx_rst_n = 1'b0;
    registers_rst_n = 1'b0;
    fifo_wr_rst_n = 1'b0;
    fifo_rd_rst_n = 1'b0;
    #100000;
    rx_rst_n = 1'b1;
    registers_rst_n = 1'b1;
    fifo_wr_rst_n = 1'b1;
    fifo_rd_rst_n = 1'b1;
    expected.delete();
    stream.delete();
    in_frame = 1'b0;
    next_count = '0;
    default_flow = 6'd0;
    received = 0;
    #200000;
    expect_register(12'h002, 0, "committed after a register reset");

    for (int n = 0; n < 3; n++) begin
      bytes = make_frame(100, -1, flow);
      expected.push_back('{bytes: bytes, flow: flow});
      send(bytes, 1'b0);
    end
    #10000000;
    expect_register(12'h002, 3, "committed before the clock loss");
    if (received != 3)
      fail($sformatf("%0d frames before the clock loss", received));

    @(negedge rx_clk);
    rx_stopped = 1'b1;
    #2000000;
    rx_rst_n = 1'b0;
    fifo_wr_rst_n = 1'b0;
    fifo_rd_rst_n = 1'b0;
    #3000000;
    rx_stopped = 1'b0;
    #1000000000;
    rx_rst_n = 1'b1;
    fifo_wr_rst_n = 1'b1;
    fifo_rd_rst_n = 1'b1;
    #100000000;
    expect_register(12'h002, 3, "committed after the clock loss");

    bytes = make_frame(100, -1, flow);
    expected.push_back('{bytes: bytes, flow: flow});
    send(bytes, 1'b0);
    #10000000;
    expect_register(12'h002, 4, "committed after the frame behind the clock loss");
    if (received != 4)
      fail($sformatf("%0d frames across the clock loss, expected 4", received));

    if (errors == 0)
      $display("rgmii_mac: %0d frames, line rate, flush and clock loss, 1 passed, 0 failed", FRAMES + 254);
    else
      $display("rgmii_mac: %0d errors, 0 passed, 1 failed", errors);
    $finish;
  end

endmodule

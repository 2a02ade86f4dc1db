// Four-state run of the top level's RTL: no control output unknown after reset.
`timescale 1ps / 1ps
module four_state;

  // RUN LENGTH
  localparam realtime RESET_LIMIT = 1500us;  // every domain out of reset by then
  localparam realtime WINDOW      = 60us;    // checked stretch after reset
  localparam realtime TRAFFIC     = 5us;     // first frames, after reset
  localparam int      FRAMES      = 4;       // per port

  // CLOCKS AND BUTTON
  logic clk_25m = 1'b0;
  logic usb_clkout = 1'b0;
  logic reset_button_n = 1'b0;

  always #20000 clk_25m = !clk_25m;
  always #8333 usb_clkout = !usb_clkout;

  initial #2us reset_button_n = 1'b1;

  // BOARD
  // MDIO has its pull-up. The SDRAM and the flash never drive, because
  // nothing is read from them.
  logic        rgmii0_rxc, rgmii0_rx_ctl, rgmii1_rxc, rgmii1_rx_ctl;
  logic [3:0]  rgmii0_rxd, rgmii1_rxd;
  wire         rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire  [3:0]  rgmii0_txd, rgmii1_txd;
  wire         phy_mdc, phy_mdio, phy0_reset_n, phy1_reset_n;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire         lvds_clk;
  wire  [5:0]  lvds_data;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire         sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk;
  wire         flash_cs_n, flash_mosi;
  wire  [3:0]  led;

  pullup (phy_mdio);

  top dut (
    .clk_25m, .reset_button_n,
    .rgmii0_rxc, .rgmii0_rx_ctl, .rgmii0_rxd, .rgmii0_txc, .rgmii0_tx_ctl, .rgmii0_txd,
    .rgmii1_rxc, .rgmii1_rx_ctl, .rgmii1_rxd, .rgmii1_txc, .rgmii1_tx_ctl, .rgmii1_txd,
    .phy_mdc, .phy_mdio, .phy0_reset_n, .phy1_reset_n,
    .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .lvds_clk, .lvds_data,
    .sdram_dq, .sdram_dqm, .sdram_a, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n,
    .sdram_we_n, .sdram_cke, .sdram_clk,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b0),
    .led
  );

  // RGMII RECEIVE
  // Each port's clock and data come from one loop. Data changes a quarter
  // period after every clock edge, as from a PHY in RGMII-ID mode, the low
  // nibble with DV for the rising edge and the high nibble for the falling
  // edge. Port 1 runs 125 ppm fast.
  logic [8:0] stream [2][0:8191];  // valid bit and byte
  int         head [2];
  int         tail [2];

  task automatic run_port(input int port, input realtime period);
    logic [8:0] entry;
    forever begin
      entry = head[port] != tail[port] ? stream[port][head[port] % 8192] : 9'd0;
      if (head[port] != tail[port])
        head[port]++;

      if (port == 0) begin
        rgmii0_rx_ctl = entry[8];
        rgmii0_rxd = entry[3:0];
        #(period / 4) rgmii0_rxc = 1'b1;
        #(period / 4) rgmii0_rxd = entry[7:4];
        #(period / 4) rgmii0_rxc = 1'b0;
      end else begin
        rgmii1_rx_ctl = entry[8];
        rgmii1_rxd = entry[3:0];
        #(period / 4) rgmii1_rxc = 1'b1;
        #(period / 4) rgmii1_rxd = entry[7:4];
        #(period / 4) rgmii1_rxc = 1'b0;
      end
      #(period / 4);
    end
  endtask

  initial begin
    head[0] = 0;
    head[1] = 0;
    tail[0] = 0;
    tail[1] = 0;
    rgmii0_rxc = 1'b0;
    rgmii1_rxc = 1'b0;
    fork
      run_port(0, 8000);
      run_port(1, 7999);
    join_none
  end

  // BRIDGE CHIP
  // Synchronous 245 FIFO mode. The chip takes RD#, OE#, WR# and the bus as
  // they stand at each CLKOUT rise and changes its outputs 5 ns later. It
  // drives the bus only while OE# is low and always has room for a byte.
  localparam realtime CHIP_DELAY = 5ns;

  logic [7:0] host_bytes [0:63];
  logic [7:0] device_bytes [0:63];
  logic [7:0] chip_data = 8'h00;
  int         host_head = 0;
  int         host_tail = 0;
  int         device_count = 0;

  assign usb_data = usb_oe_n ? 8'bz : chip_data;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
  end

  always @(posedge usb_clkout) begin
    if (!usb_rxf_n && !usb_rd_n && !usb_oe_n)
      host_head++;
    if (!usb_txe_n && !usb_wr_n) begin
      if (device_count < 64)
        device_bytes[device_count] = usb_data;
      device_count++;
    end
    #(CHIP_DELAY);
    usb_rxf_n = host_head == host_tail;
    chip_data = host_head == host_tail ? 8'h00 : host_bytes[host_head];
  end

  task automatic host_send(input logic [7:0] value);
    host_bytes[host_tail] = value;
    host_tail++;
  endtask

  // HOST TRAFFIC
  // The identity read and the flow 0 block limit's write and read-back cross
  // into the control and core domains. The grant names channel 0, which is
  // not enabled, so the core must refuse it with reason 1.
  localparam logic [31:0] IDENTITY    = 32'h0FD3_A001;
  localparam logic [31:0] BLOCK_LIMIT = 32'd1000;
  localparam logic [63:0] GRANT       = {2'd0, 6'd0, 4'd5, 8'd0, 12'd1, 16'd0, 16'h1234};
  localparam int          RESPONSES   = 8 + 4 + 8 + 5;

  logic [7:0] expected_bytes [0:RESPONSES - 1];

  task automatic host_command(input logic [71:0] command, input int length);
    for (int i = length - 1; i >= 0; i--)
      host_send(command[8 * i +: 8]);
  endtask

  task automatic host_traffic();
    logic [8 * RESPONSES - 1:0] expected;
    host_command({8'h21, 16'h0000}, 3);
    host_command({8'h20, 16'h1100, BLOCK_LIMIT}, 7);
    host_command({8'h21, 16'h1100}, 3);
    host_command({8'h10, GRANT}, 9);

    expected = {8'hA1, 16'h0000, 8'd0, IDENTITY,
                8'hA0, 16'h1100, 8'd0,
                8'hA1, 16'h1100, 8'd0, BLOCK_LIMIT,
                8'hB1, 8'd0, GRANT[15:0], 8'd1};
    for (int i = 0; i < RESPONSES; i++)
      expected_bytes[i] = expected[8 * (RESPONSES - 1 - i) +: 8];
  endtask

  // Every response byte must be known and as expected, and nothing more may come.
  function automatic int response_errors();
    int errors = 0;
    if (device_count != RESPONSES) begin
      $display("host: %0d response bytes, expected %0d", device_count, RESPONSES);
      errors++;
    end
    for (int i = 0; i < RESPONSES && i < device_count; i++)
      if (device_bytes[i] !== expected_bytes[i]) begin
        $display("host: response byte %0d is %h, expected %h", i, device_bytes[i], expected_bytes[i]);
        errors++;
      end
    return errors;
  endfunction

  // FRAMES
  // Preamble, SFD, DA 02:00:00:00:00:01, SA 02:00:00:00:00:02, EtherType
  // 0x88B5, counting payload bytes, FCS and a 12-byte gap.
  task automatic push(input int port, input logic valid, input logic [7:0] value);
    stream[port][tail[port] % 8192] = {valid, value};
    tail[port]++;
  endtask

  task automatic send_frame(input int port, input int length, input int seed);
    logic [7:0]  frame [0:1517];
    logic [31:0] crc;
    for (int i = 0; i < length - 4; i++)
      frame[i] = i < 6 ? (i == 0 ? 8'h02 : i == 5 ? 8'h01 : 8'h00) :
                 i < 12 ? (i == 6 ? 8'h02 : i == 11 ? 8'h02 : 8'h00) :
                 i == 12 ? 8'h88 : i == 13 ? 8'hB5 : 8'(seed + i);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) begin
      crc = crc ^ 32'(frame[i]);
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      frame[length - 4 + i] = crc[8 * i +: 8];

    for (int i = 0; i < 7; i++)
      push(port, 1'b1, 8'h55);
    push(port, 1'b1, 8'hD5);
    for (int i = 0; i < length; i++)
      push(port, 1'b1, frame[i]);
    for (int i = 0; i < 12; i++)
      push(port, 1'b0, 8'h00);
  endtask

  // CHECKED OUTPUTS
  // Outputs without an enable are checked for X and Z, the bidirectional
  // buses for X only, because Z there is a released bus. TXD is checked while
  // TX_CTL is high and MOSI while CS# is low. The flash clock leaves through
  // USRMCLK, whose inputs are checked in its place.
  logic checking = 1'b0;
  int   checks = 0;
  int   unknown = 0;  // checks that found one
  int   reports = 0;
  bit   found;

  task automatic report(input string name, input realtime at);
    found = 1'b1;
    reports++;
    if (reports <= 20)
      $display("unknown: %s at %0.3f us", name, at / 1us);
  endtask

  // Icarus's $isunknown misreads a concatenation, so a reduction stands in.
  function automatic bit unknown_bits(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit driven_unknown(input logic [31:0] bus);
    for (int i = 0; i < 32; i++)
      if (bus[i] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_outputs();
    checks++;
    found = 1'b0;
    if (unknown_bits({rgmii0_txc, rgmii0_tx_ctl})) report("rgmii0_txc, rgmii0_tx_ctl", $realtime);
    if (unknown_bits({rgmii1_txc, rgmii1_tx_ctl})) report("rgmii1_txc, rgmii1_tx_ctl", $realtime);
    if (rgmii0_tx_ctl && unknown_bits(rgmii0_txd)) report("rgmii0_txd", $realtime);
    if (rgmii1_tx_ctl && unknown_bits(rgmii1_txd)) report("rgmii1_txd", $realtime);
    if (unknown_bits({phy_mdc, phy_mdio})) report("phy_mdc, phy_mdio", $realtime);
    if (unknown_bits({phy0_reset_n, phy1_reset_n})) report("phy0_reset_n, phy1_reset_n", $realtime);
    if (unknown_bits({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n})) report("usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n", $realtime);
    if (driven_unknown({24'd0, usb_data})) report("usb_data", $realtime);
    if (unknown_bits({lvds_clk, lvds_data})) report("lvds_clk, lvds_data", $realtime);
    if (unknown_bits({sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}))
      report("sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n", $realtime);
    if (unknown_bits({sdram_dqm, sdram_ba, sdram_a})) report("sdram_dqm, sdram_ba, sdram_a", $realtime);
    if (driven_unknown(sdram_dq)) report("sdram_dq", $realtime);
    if (unknown_bits(flash_cs_n)) report("flash_cs_n", $realtime);
    if (!flash_cs_n && unknown_bits(flash_mosi)) report("flash_mosi", $realtime);
    if (unknown_bits(dut.\flash.clock_pin .USRMCLKTS) ||
        (!dut.\flash.clock_pin .USRMCLKTS && unknown_bits(dut.\flash.clock_pin .USRMCLKI)))
      report("flash clock (USRMCLK)", $realtime);
    if (unknown_bits(led)) report("led", $realtime);
    if (found)
      unknown++;
  endtask

  // A change is checked 1 ps later, once every delta cycle of its instant has run.
  always @(rgmii0_txc, rgmii0_tx_ctl, rgmii0_txd, rgmii1_txc, rgmii1_tx_ctl, rgmii1_txd,
           phy_mdc, phy_mdio, phy0_reset_n, phy1_reset_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
           usb_data, lvds_clk, lvds_data, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
           sdram_we_n, sdram_dqm, sdram_ba, sdram_a, sdram_dq, flash_cs_n, flash_mosi,
           dut.\flash.clock_pin .USRMCLKTS, dut.\flash.clock_pin .USRMCLKI, led, checking)
    if (checking)
      #1 check_outputs();

  // SEQUENCE
  // Reset has ended when register 0x0002 would read 0, every domain out of
  // reset.
  realtime reset_end;

  initial begin
    wait (reset_button_n);
    fork
      wait (dut.\clocks.in_reset  === 6'd0);
      #(RESET_LIMIT);
    join_any
    disable fork;
    if (dut.\clocks.in_reset  !== 6'd0) begin
      $display("FAIL four_state: domains still in reset at %0.0f us (0x0002 = %b)",
               $realtime / 1us, dut.\clocks.in_reset );
      $finish;
    end
    reset_end = $realtime;
    checking = 1'b1;
    check_outputs();
    $display("reset ended at %0.3f us", reset_end / 1us);

    #(TRAFFIC);
    host_traffic();
    for (int f = 0; f < FRAMES; f++) begin
      send_frame(0, 64 + 100 * f, f);
      send_frame(1, 1518 - 300 * f, 16 + f);
    end

    #(WINDOW - TRAFFIC);
    if (dut.\mac0.committed  !== FRAMES || dut.\mac1.committed  !== FRAMES) begin
      $display("FAIL four_state: the MACs committed %0d and %0d frames of %0d",
               dut.\mac0.committed , dut.\mac1.committed , FRAMES);
      $finish;
    end
    if (response_errors() != 0) begin
      $display("FAIL four_state: the bridge's responses differ from those expected");
      $finish;
    end
    if (unknown == 0)
      $display("PASS four_state: no unknown output from %0.3f to %0.3f us, %0d checks, %0d frames per port, %0d host response bytes",
               reset_end / 1us, $realtime / 1us, checks, FRAMES, RESPONSES);
    else
      $display("FAIL four_state: %0d of %0d checks found an unknown output from %0.3f to %0.3f us",
               unknown, checks, reset_end / 1us, $realtime / 1us);
    $finish;
  end

endmodule

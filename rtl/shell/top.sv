// FPGA top level: clocks, MACs, packer core, host bridge, LVDS link and trace.
module top
  import packer_pkg::*;
  import link_pkg::*;
(
  // OSCILLATOR AND BUTTON
  input  logic        clk_25m,
  input  logic        reset_button_n,

  // RGMII
  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy0_reset_n,
  output logic        phy1_reset_n,

  // USB FIFO BRIDGE
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // LVDS LINK
  output logic        lvds_clk,
  output logic [5:0]  lvds_data,

  // SDRAM
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_cke,
  output logic        sdram_clk,

  // CONFIGURATION FLASH
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic [3:0]  led
);

  // CLOCKS AND RESETS
  logic       eth_clk, core_clk, link_clk, link_eclk;
  logic       control_rst_n, rx0_rst_n, rx1_rst_n, eth_rst_n, core_rst_n, link_rst_n, usb_rst_n, trace_rst_n;
  logic       rx0_registers_rst_n, rx1_registers_rst_n;
  logic [6:0] in_reset, in_reset_mirror;
  logic       mac0_fifo_wr_rst_n, mac0_fifo_rd_rst_n, mac1_fifo_wr_rst_n, mac1_fifo_rd_rst_n;
  logic       bridge_usb_fifo_rst_n, bridge_core_fifo_rst_n, link_core_fifo_rst_n, link_fifo_rst_n;
  logic       trace_fifo_rst_n, trace_eth_fifo_rst_n, readback_eth_rst_n, readback_usb_rst_n, readback_trace_rst_n;
  logic       port_flush [2];

  logic        control_valid, control_write, control_done;
  logic [15:0] control_addr;
  logic [31:0] control_wdata, control_rdata;
  logic [2:0]  control_status;

  logic usb_reset_ready;

  clock_reset clocks (
    .osc_clk(clk_25m), .reset_button_n,
    .rx0_clk(rgmii0_rxc), .rx1_clk(rgmii1_rxc), .usb_clk(usb_clkout), .usb_reset_ready,
    .eth_clk, .core_clk, .link_clk, .link_eclk,
    .control_rst_n, .rx0_rst_n, .rx1_rst_n, .eth_rst_n, .core_rst_n, .link_rst_n, .usb_rst_n, .trace_rst_n,
    .rx0_registers_rst_n, .rx1_registers_rst_n,
    .in_reset, .in_reset_mirror,
    .mac0_fifo_wr_rst_n, .mac0_fifo_rd_rst_n, .mac1_fifo_wr_rst_n, .mac1_fifo_rd_rst_n,
    .bridge_usb_fifo_rst_n, .bridge_core_fifo_rst_n, .link_core_fifo_rst_n, .link_fifo_rst_n,
    .trace_fifo_rst_n, .trace_eth_fifo_rst_n, .readback_eth_rst_n, .readback_usb_rst_n, .readback_trace_rst_n,
    .port_flush,
    .reg_valid(control_valid), .reg_write(control_write), .reg_addr(control_addr[11:0]),
    .reg_wdata(control_wdata), .reg_done(control_done), .reg_rdata(control_rdata),
    .reg_status(control_status)
  );

  // MACS
  logic        port_valid [2];
  queue_word_t port_word [2];
  logic        port_ready [2];

  logic        mac0_valid, mac0_write, mac0_done, mac1_valid, mac1_write, mac1_done;
  logic        fifo_pause [2];
  logic [15:0] mac0_addr, mac1_addr;
  logic [31:0] mac0_wdata, mac0_rdata, mac1_wdata, mac1_rdata;
  logic [2:0]  mac0_status, mac1_status;

  rgmii_mac #(.PORT(0)) mac0 (
    .rx_clk(rgmii0_rxc), .rx_rst_n(rx0_rst_n), .registers_rst_n(rx0_registers_rst_n),
    .fifo_wr_rst_n(mac0_fifo_wr_rst_n),
    .rgmii_rx_ctl(rgmii0_rx_ctl), .rgmii_rxd(rgmii0_rxd),
    .core_clk, .fifo_rd_rst_n(mac0_fifo_rd_rst_n),
    .port_valid(port_valid[0]), .port_word(port_word[0]), .port_ready(port_ready[0]),
    .reg_valid(mac0_valid), .reg_write(mac0_write), .reg_addr(mac0_addr[11:0]), .reg_wdata(mac0_wdata),
    .reg_done(mac0_done), .reg_rdata(mac0_rdata), .reg_status(mac0_status),
    .pause_request(fifo_pause[0])
  );

  rgmii_mac #(.PORT(1)) mac1 (
    .rx_clk(rgmii1_rxc), .rx_rst_n(rx1_rst_n), .registers_rst_n(rx1_registers_rst_n),
    .fifo_wr_rst_n(mac1_fifo_wr_rst_n),
    .rgmii_rx_ctl(rgmii1_rx_ctl), .rgmii_rxd(rgmii1_rxd),
    .core_clk, .fifo_rd_rst_n(mac1_fifo_rd_rst_n),
    .port_valid(port_valid[1]), .port_word(port_word[1]), .port_ready(port_ready[1]),
    .reg_valid(mac1_valid), .reg_write(mac1_write), .reg_addr(mac1_addr[11:0]), .reg_wdata(mac1_wdata),
    .reg_done(mac1_done), .reg_rdata(mac1_rdata), .reg_status(mac1_status),
    .pause_request(fifo_pause[1])
  );


  // PACKER CORE
  logic        command_valid, command_ready, refusal_valid, refusal_ready;
  command_t    command;
  refusal_t    refusal;
  logic        link_valid, link_ready;
  link_word_t  link_word;
  logic        queue_pause;
  logic        trace_valid;
  trace_word_t trace_word;
  logic [47:0] core_time;

  logic        core_valid, core_write, core_done;
  logic [15:0] core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic [2:0]  core_status;

  // The core's reset reaches about 21,000 flip-flops, so it takes a global
  // network instead of the general routing.
  logic core_global_rst_n;

  reset_global core_reset (.clk(core_clk), .source_rst_n(core_rst_n), .rst_n(core_global_rst_n));

  packer_core core (
    .clk(core_clk), .rst_n(core_global_rst_n),
    .port_valid, .port_word, .port_ready, .port_flush,
    .command_valid, .command, .command_ready,
    .refusal_valid, .refusal, .refusal_ready,
    .reg_valid(core_valid), .reg_write(core_write), .reg_addr(core_addr), .reg_wdata(core_wdata),
    .reg_done(core_done), .reg_rdata(core_rdata), .reg_status(core_status),
    .link_valid, .link_word, .link_ready,
    .queue_pause,
    .trace_valid, .trace_word, .now(core_time)
  );

  // LVDS LINK
  logic        link_reg_valid, link_reg_write, link_reg_done;
  logic [15:0] link_reg_addr;
  logic [31:0] link_reg_wdata, link_reg_rdata;
  logic [2:0]  link_reg_status;

  lvds_link link (
    .core_clk, .core_fifo_rst_n(link_core_fifo_rst_n),
    .link_clk, .link_eclk, .link_rst_n, .link_fifo_rst_n,
    .link_valid, .link_word, .link_ready,
    .lvds_clk, .lvds_data,
    .reg_valid(link_reg_valid), .reg_write(link_reg_write), .reg_addr(link_reg_addr[11:0]),
    .reg_wdata(link_reg_wdata), .reg_done(link_reg_done), .reg_rdata(link_reg_rdata),
    .reg_status(link_reg_status)
  );

  // HOST BRIDGE PINS
  logic [7:0] usb_in, usb_out;
  logic       usb_drive, usb_rxf_delayed, usb_txe_delayed;

  host_bridge_pins bridge_pins (
    .usb_data, .usb_rxf_n, .usb_txe_n,
    .data_out(usb_out), .data_drive(usb_drive), .data_in(usb_in),
    .rxf_n(usb_rxf_delayed), .txe_n(usb_txe_delayed)
  );

  // HOST BRIDGE
  logic        host_valid, host_write, host_abort, host_done;
  logic [15:0] host_addr;
  logic [31:0] host_wdata, host_rdata;
  logic [2:0]  host_status;

  logic       flash_start_valid, flash_start_ready, flash_write_valid, flash_write_ready;
  logic       flash_done, flash_read_valid, flash_read_ready;
  logic [8:0] flash_write_count;
  logic [9:0] flash_read_count;
  logic [7:0] flash_write_data, flash_read_data;
  logic        readback_request_valid, readback_request_ready, readback_valid, readback_ready;
  logic [15:0] readback_request_count;
  logic [7:0]  readback_data;

  host_bridge bridge (
    .usb_clk(usb_clkout), .usb_rst_n, .usb_fifo_rst_n(bridge_usb_fifo_rst_n),
    .core_clk, .core_fifo_rst_n(bridge_core_fifo_rst_n), .core_in_reset(in_reset_mirror[3]),
    .usb_data_in(usb_in), .usb_data_out(usb_out), .usb_data_oe(usb_drive),
    .usb_rxf_n(usb_rxf_delayed), .usb_txe_n(usb_txe_delayed),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .command_valid, .command, .command_ready,
    .refusal_valid, .refusal, .refusal_ready,
    .reg_valid(host_valid), .reg_write(host_write), .reg_addr(host_addr), .reg_wdata(host_wdata),
    .reg_abort(host_abort), .reg_done(host_done), .reg_rdata(host_rdata), .reg_status(host_status),
    .flash_start_valid, .flash_write_count, .flash_read_count, .flash_start_ready,
    .flash_write_valid, .flash_write_data, .flash_write_ready,
    .flash_done, .flash_read_valid, .flash_read_data, .flash_read_ready,
    .readback_request_valid, .readback_request_count, .readback_request_ready,
    .readback_valid, .readback_data, .readback_ready
  );

  // REGISTER TARGETS
  // Bits 15:12 of the address pick the target: control, core and channels,
  // rx0, rx1, eth, link and trace, each behind its own crossing.
  localparam int TARGETS = 7;
  localparam int CONTROL = 0;
  localparam int CORE    = 1;
  localparam int RX0     = 2;
  localparam int RX1     = 3;
  localparam int ETH     = 4;
  localparam int LINK    = 5;
  localparam int TRACE   = 6;

  logic [2:0] selected;
  logic       known;

  always_comb begin
    known    = 1'b1;
    selected = 3'(CONTROL);
    case (host_addr[15:12])
      4'h0:                      selected = 3'(CONTROL);
      4'h1, 4'h2, 4'h3, 4'h4, 4'h5: selected = 3'(CORE);
      4'h6:                      selected = 3'(RX0);
      4'h7:                      selected = 3'(RX1);
      4'h8:                      selected = 3'(ETH);
      4'h9:                      selected = 3'(LINK);
      4'hB:                      selected = 3'(TRACE);
      default:                   known = 1'b0;
    endcase
  end

  logic [TARGETS-1:0] target_clk, target_rst_n, target_in_reset;
  logic [TARGETS-1:0] crossing_done;
  logic [31:0]        crossing_rdata [TARGETS];
  logic [2:0]         crossing_status [TARGETS];
  logic [TARGETS-1:0] request_valid, request_write, answer_done;
  logic [15:0]        request_addr [TARGETS];
  logic [31:0]        request_wdata [TARGETS], answer_rdata [TARGETS];
  logic [2:0]         answer_status [TARGETS];

  assign target_clk      = {core_clk, link_clk, eth_clk, rgmii1_rxc, rgmii0_rxc, core_clk, eth_clk};
  assign target_rst_n    = {trace_rst_n, link_rst_n, eth_rst_n, rx1_registers_rst_n, rx0_registers_rst_n, core_global_rst_n,
                            control_rst_n};
  assign target_in_reset = {in_reset[6], in_reset[4], in_reset[2], in_reset[1], in_reset[0], in_reset[3],
                            !control_rst_n};

  for (genvar t = 0; t < TARGETS; t++) begin : crossing
    logic picked;
    assign picked = known && selected == 3'(t);

    reg_crossing register_crossing (
      .usb_clk(usb_clkout), .usb_rst_n, .target_in_reset(target_in_reset[t]),
      .host_valid(host_valid && picked), .host_write, .host_addr, .host_wdata,
      .host_abort(host_abort && picked),
      .host_done(crossing_done[t]), .host_rdata(crossing_rdata[t]), .host_status(crossing_status[t]),
      .target_clk(target_clk[t]), .target_rst_n(target_rst_n[t]),
      .reg_valid(request_valid[t]), .reg_write(request_write[t]), .reg_addr(request_addr[t]),
      .reg_wdata(request_wdata[t]), .reg_done(answer_done[t]), .reg_rdata(answer_rdata[t]),
      .reg_status(answer_status[t])
    );
  end

  assign control_valid = request_valid[CONTROL];
  assign control_write = request_write[CONTROL];
  assign control_addr  = request_addr[CONTROL];
  assign control_wdata = request_wdata[CONTROL];
  assign answer_done[CONTROL]   = control_done;
  assign answer_rdata[CONTROL]  = control_rdata;
  assign answer_status[CONTROL] = control_status;

  assign core_valid = request_valid[CORE];
  assign core_write = request_write[CORE];
  assign core_addr  = request_addr[CORE];
  assign core_wdata = request_wdata[CORE];
  assign answer_done[CORE]   = core_done;
  assign answer_rdata[CORE]  = core_rdata;
  assign answer_status[CORE] = core_status;

  assign mac0_valid = request_valid[RX0];
  assign mac0_write = request_write[RX0];
  assign mac0_addr  = request_addr[RX0];
  assign mac0_wdata = request_wdata[RX0];
  assign answer_done[RX0]   = mac0_done;
  assign answer_rdata[RX0]  = mac0_rdata;
  assign answer_status[RX0] = mac0_status;

  assign mac1_valid = request_valid[RX1];
  assign mac1_write = request_write[RX1];
  assign mac1_addr  = request_addr[RX1];
  assign mac1_wdata = request_wdata[RX1];
  assign answer_done[RX1]   = mac1_done;
  assign answer_rdata[RX1]  = mac1_rdata;
  assign answer_status[RX1] = mac1_status;

  assign link_reg_valid = request_valid[LINK];
  assign link_reg_write = request_write[LINK];
  assign link_reg_addr  = request_addr[LINK];
  assign link_reg_wdata = request_wdata[LINK];
  assign answer_done[LINK]   = link_reg_done;
  assign answer_rdata[LINK]  = link_reg_rdata;
  assign answer_status[LINK] = link_reg_status;

  // ETH RESET STAGES
  // Each eth unit takes its reset through a stage of its own beside it, as the
  // trace and the SDRAM controller do inside. A request reaches these units
  // through a synchronizer, so the extra cycle of reset is never seen.
  logic eth_registers_rst_n, tx0_rst_n, tx1_rst_n, management_rst_n;

  reset_stage eth_registers_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(eth_registers_rst_n));
  reset_stage tx0_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(tx0_rst_n));
  reset_stage tx1_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(tx1_rst_n));
  reset_stage management_reset (.clk(eth_clk), .source_rst_n(eth_rst_n), .rst_n(management_rst_n));

  // ETH TARGET
  logic [3:0]  eth_sub_valid, eth_sub_done;
  logic        eth_sub_write;
  logic [7:0]  eth_sub_addr;
  logic [31:0] eth_sub_wdata, eth_sub_rdata [4];
  logic [2:0]  eth_sub_status [4];

  eth_target #(.PRESENT(4'b1110)) eth_registers (
    .clk(eth_clk), .rst_n(eth_registers_rst_n),
    .reg_valid(request_valid[ETH]), .reg_write(request_write[ETH]), .reg_addr(request_addr[ETH]),
    .reg_wdata(request_wdata[ETH]), .reg_done(answer_done[ETH]), .reg_rdata(answer_rdata[ETH]),
    .reg_status(answer_status[ETH]),
    .sub_valid(eth_sub_valid), .sub_write(eth_sub_write), .sub_addr(eth_sub_addr),
    .sub_wdata(eth_sub_wdata), .sub_done(eth_sub_done), .sub_rdata(eth_sub_rdata),
    .sub_status(eth_sub_status)
  );

  // Offsets 0x000-0x00F held the trace in the first release and answer at once.
  assign eth_sub_done[0]   = 1'b0;
  assign eth_sub_rdata[0]  = '0;
  assign eth_sub_status[0] = '0;

  // ETHERNET TRANSMIT
  rgmii_tx #(.RESET_ADDRESS(48'h02_00_00_00_00_01)) tx0 (
    .clk(eth_clk), .rst_n(tx0_rst_n),
    .fifo_pause(fifo_pause[0]), .queue_pause, .receive_in_reset(in_reset_mirror[0]),
    .reg_valid(eth_sub_valid[1]), .reg_write(eth_sub_write), .reg_addr(eth_sub_addr[3:0]),
    .reg_wdata(eth_sub_wdata), .reg_done(eth_sub_done[1]), .reg_rdata(eth_sub_rdata[1]),
    .reg_status(eth_sub_status[1]),
    .rgmii_txc(rgmii0_txc), .rgmii_tx_ctl(rgmii0_tx_ctl), .rgmii_txd(rgmii0_txd)
  );

  rgmii_tx #(.RESET_ADDRESS(48'h02_00_00_00_00_02)) tx1 (
    .clk(eth_clk), .rst_n(tx1_rst_n),
    .fifo_pause(fifo_pause[1]), .queue_pause, .receive_in_reset(in_reset_mirror[1]),
    .reg_valid(eth_sub_valid[2]), .reg_write(eth_sub_write), .reg_addr(eth_sub_addr[3:0]),
    .reg_wdata(eth_sub_wdata), .reg_done(eth_sub_done[2]), .reg_rdata(eth_sub_rdata[2]),
    .reg_status(eth_sub_status[2]),
    .rgmii_txc(rgmii1_txc), .rgmii_tx_ctl(rgmii1_tx_ctl), .rgmii_txd(rgmii1_txd)
  );

  // PHY MANAGEMENT
  logic mdio_out, mdio_drive, mdio_in;

  BB mdio_buffer (.I(mdio_out), .T(!mdio_drive), .O(mdio_in), .B(phy_mdio));

  mdio_master management (
    .clk(eth_clk), .rst_n(management_rst_n), .control_rst_n,
    .reg_valid(eth_sub_valid[3]), .reg_write(eth_sub_write), .reg_addr(eth_sub_addr[3:0]),
    .reg_wdata(eth_sub_wdata), .reg_done(eth_sub_done[3]), .reg_rdata(eth_sub_rdata[3]),
    .reg_status(eth_sub_status[3]),
    .mdc(phy_mdc), .mdio_out, .mdio_drive, .mdio_in,
    .phy0_reset_n, .phy1_reset_n
  );

  // Targets without registers answer at once.
  logic unknown_done;

  always_ff @(posedge usb_clkout or negedge usb_rst_n)
    if (!usb_rst_n)
      unknown_done <= 1'b0;
    else
      unknown_done <= host_valid && !known;

  // The answer is the OR of the answers qualified by their done pulses, so
  // the address does not lie on the path from a crossing's done register to
  // the decoder. Only the picked crossing gets a request, a crossing raises
  // done only for a request it holds, and the decoder has one access out at
  // a time, so at most one done is high in a cycle (asserted below). The
  // decoder reads the data and status only in that cycle.
  always_comb begin
    host_done   = unknown_done;
    host_rdata  = '0;
    host_status = unknown_done ? 3'd3 : 3'd0;
    for (int t = 0; t < TARGETS; t++) begin
      host_done   = host_done | crossing_done[t];
      host_rdata  = host_rdata | (crossing_done[t] ? crossing_rdata[t] : 32'd0);
      host_status = host_status | (crossing_done[t] ? crossing_status[t] : 3'd0);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge usb_clkout or negedge usb_rst_n)
    if (usb_rst_n)
      assert ($onehot0({unknown_done, crossing_done}))
        else $error("top: more than one register answer in one cycle: %b", {unknown_done, crossing_done});
`endif

  // USB RESET
  // A usb reset must not cut off the acknowledge of the write that asked for
  // it. The controller therefore waits until that write has been answered
  // here and the bridge has then neither read nor driven the bus for 1024
  // cycles, by which time the acknowledge has gone to the chip unless the
  // chip had no room for it throughout.
  localparam int USB_QUIET_CYCLES = 1024;

  logic        usb_reset_asked;
  logic [10:0] usb_quiet;

  always_ff @(posedge usb_clkout or negedge usb_rst_n)
    if (!usb_rst_n) begin
      usb_reset_asked <= 1'b0;
      usb_quiet       <= '0;
      usb_reset_ready <= 1'b0;
    end else begin
      if (host_done && host_write && host_addr == 16'h0001 && host_wdata[5] && host_status == 3'd0)
        usb_reset_asked <= 1'b1;

      if (host_done || usb_drive || !usb_oe_n)
        usb_quiet <= '0;
      else if (usb_quiet != 11'(USB_QUIET_CYCLES))
        usb_quiet <= usb_quiet + 1'b1;

      usb_reset_ready <= usb_reset_asked && usb_quiet == 11'(USB_QUIET_CYCLES);
    end

  // TRACE AND SDRAM
  logic        sdram_request_valid, sdram_request_ready, sdram_request_write;
  logic [23:0] sdram_request_address;
  logic [7:0]  sdram_request_length;
  logic        sdram_write_next, sdram_read_valid, sdram_ready;
  logic [31:0] sdram_write_data, sdram_read_data;

  trace_capture trace (
    .core_clk, .trace_rst_n, .trace_fifo_rst_n, .readback_trace_rst_n, .core_in_reset(in_reset_mirror[3]),
    .trace_valid, .trace_word, .core_time,
    .reg_valid(request_valid[TRACE]), .reg_write(request_write[TRACE]), .reg_addr(request_addr[TRACE][7:0]),
    .reg_wdata(request_wdata[TRACE]), .reg_done(answer_done[TRACE]), .reg_rdata(answer_rdata[TRACE]),
    .reg_status(answer_status[TRACE]),
    .eth_clk, .eth_rst_n, .eth_fifo_rst_n(trace_eth_fifo_rst_n), .eth_readback_rst_n(readback_eth_rst_n),
    .sdram_request_valid, .sdram_request_ready, .sdram_request_write, .sdram_request_address,
    .sdram_request_length, .sdram_write_next, .sdram_write_data, .sdram_read_valid, .sdram_read_data,
    .sdram_ready,
    .usb_clk(usb_clkout), .usb_rst_n, .usb_readback_rst_n(readback_usb_rst_n),
    .eth_in_reset(in_reset_mirror[2]), .trace_in_reset(in_reset_mirror[6]),
    .readback_request_valid, .readback_request_count, .readback_request_ready,
    .readback_valid, .readback_data, .readback_ready
  );

  sdram_ctrl sdram (
    .clk(eth_clk), .rst_n(eth_rst_n),
    .request_valid(sdram_request_valid), .request_ready(sdram_request_ready),
    .request_write(sdram_request_write), .request_address(sdram_request_address),
    .request_length(sdram_request_length), .write_next(sdram_write_next),
    .write_data(sdram_write_data), .read_valid(sdram_read_valid), .read_data(sdram_read_data),
    .ready(sdram_ready),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // CONFIGURATION FLASH
  config_flash flash (.clk(usb_clkout), .rst_n(usb_rst_n), .*);

  // LEDS
  assign led = {!in_reset_mirror[3], !in_reset_mirror[1], !in_reset_mirror[0], control_rst_n};

  logic unused;
  assign unused = in_reset[5] ^ (^in_reset_mirror[5:4]) ^ (^request_addr[TRACE][15:8]) ^ eth_sub_valid[0] ^
                  (^control_addr[15:12]) ^ (^mac0_addr[15:12]) ^
                  (^mac1_addr[15:12]) ^ (^link_reg_addr[15:12]) ^ (^eth_sub_addr[7:4]);

endmodule

// Board around the top level: bus resolution between the FPGA and the models.
`timescale 1ps / 1ps
module harness (
  input  logic        oscillator,
  input  logic        reset_button_n,

  // PHYS
  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  output logic        phy0_reset_n,
  output logic        phy1_reset_n,

  // MDIO
  output logic        phy_mdc,
  input  logic        mdio_phy_drive,     // a PHY drives the bus
  input  logic        mdio_phy_value,
  output logic        mdio_seen,

  // CONFIGURATION FLASH
  output logic        flash_clock,
  output logic        flash_clock_driven,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // USB FIFO CHIP
  input  logic        usb_clkout,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  input  logic [7:0]  chip_data,        // byte the chip offers while OE# is low
  output logic [7:0]  usb_data_seen,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  // LINK
  output logic        lvds_clk,
  output logic [5:0]  lvds_data,

  // SDRAM
  output logic        sdram_clock,
  output logic        sdram_clock_enable,
  output logic [3:0]  sdram_command,    // CS#, RAS#, CAS#, WE#
  output logic [1:0]  sdram_bank,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_mask,
  output logic [31:0] sdram_dq_seen,
  input  logic [31:0] sdram_dq_drive,
  input  logic        sdram_dq_enable,

  // IDLE INTERFACES
  output logic        idle_outputs_quiet, // the bridge's SIWU# at its idle level
  output logic [3:0]  led,

  // PROBES
  output logic [10:0] trace_buffer_words, // the link scheduler's trace buffer, 0 in a netlist build
  output logic        core_clock,
  output logic        trace_reset_n,
  output logic        trace_in_reset,      // the trace domain as register accesses see it
  output logic        trace_register_valid, // a register access presented to the trace target
  output logic        trace_port_valid,   // the link scheduler's trace port
  output logic [4:0]  trace_port_head,    // channel, start, last, lost
  output logic [63:0] trace_port_data,
  output logic [31:0] core_time_low
);

  wire [7:0]  usb_data;
  wire        phy_mdio;
  wire [31:0] sdram_dq;

  // The chip drives the bus whenever OE# is low, as the bridge chip does.
  assign usb_data = usb_oe_n ? 8'bz : chip_data;
  assign usb_data_seen = usb_data;

  // MDIO has a pull-up, and a PHY drives it only when it answers. Verilator
  // resolves two drivers of opposite value to 1, so the MDIO model sees
  // contention wherever it drives a 0.
  pullup (phy_mdio);
  assign phy_mdio  = mdio_phy_drive ? mdio_phy_value : 1'bz;
  assign mdio_seen = phy_mdio;

  // The flash clock leaves through USRMCLK, which has no port.
  assign flash_clock        = configuration_pin::clock;
  assign flash_clock_driven = configuration_pin::driven;

  // The SDRAM model drives the data bus only for read data.
  assign sdram_dq = sdram_dq_enable ? sdram_dq_drive : 32'bz;
  assign sdram_dq_seen = sdram_dq;

  logic        usb_siwu_n;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic [3:0]  sdram_dqm;
  logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk;

  assign idle_outputs_quiet = usb_siwu_n;

  assign sdram_clock        = sdram_clk;
  assign sdram_clock_enable = sdram_cke;
  assign sdram_command      = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  assign sdram_bank         = sdram_ba;
  assign sdram_address      = sdram_a;
  assign sdram_mask         = sdram_dqm;

  // The rate runs report the trace buffer's fill, the trace reset cases time
  // the first register access after the release, and the loss record times
  // are held to the core time at which each record left the link scheduler,
  // none of which a pin shows. A
  // netlist has no such signals, so its build ties the probes to 0.
`ifdef NETLIST
  assign trace_buffer_words   = '0;
  assign core_clock           = 1'b0;
  assign trace_reset_n        = 1'b0;
  assign trace_in_reset       = 1'b0;
  assign trace_register_valid = 1'b0;
  assign trace_port_valid     = 1'b0;
  assign trace_port_head      = '0;
  assign trace_port_data      = '0;
  assign core_time_low        = '0;
`else
  assign trace_buffer_words   = fpga.core.scheduler.buffer_count;
  assign core_clock           = fpga.core_clk;
  assign trace_reset_n        = fpga.trace_rst_n;
  assign trace_in_reset       = fpga.in_reset[6];
  assign trace_register_valid = fpga.request_valid[6];
  assign trace_port_valid     = fpga.trace_valid;
  assign trace_port_head      = fpga.trace_word[68:64];
  assign trace_port_data      = fpga.trace_word.data;
  assign core_time_low        = fpga.core_time[31:0];
`endif

  top fpga (
    .clk_25m        (oscillator),
    .reset_button_n (reset_button_n),
    .rgmii0_rxc     (rgmii0_rxc),
    .rgmii0_rx_ctl  (rgmii0_rx_ctl),
    .rgmii0_rxd     (rgmii0_rxd),
    .rgmii0_txc     (rgmii0_txc),
    .rgmii0_tx_ctl  (rgmii0_tx_ctl),
    .rgmii0_txd     (rgmii0_txd),
    .rgmii1_rxc     (rgmii1_rxc),
    .rgmii1_rx_ctl  (rgmii1_rx_ctl),
    .rgmii1_rxd     (rgmii1_rxd),
    .rgmii1_txc     (rgmii1_txc),
    .rgmii1_tx_ctl  (rgmii1_tx_ctl),
    .rgmii1_txd     (rgmii1_txd),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy0_reset_n   (phy0_reset_n),
    .phy1_reset_n   (phy1_reset_n),
    .usb_clkout     (usb_clkout),
    .usb_data       (usb_data),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_siwu_n     (usb_siwu_n),
    .lvds_clk       (lvds_clk),
    .lvds_data      (lvds_data),
    .led            (led),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

endmodule

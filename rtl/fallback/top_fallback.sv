// Fallback image: host bridge and flash access, enough to rewrite the main image.
module top_fallback
  import packer_pkg::*;
(
  // OSCILLATOR AND BUTTON
  input  logic       clk_25m,
  input  logic       reset_button_n,

  // USB FIFO BRIDGE
  input  logic       usb_clkout,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  // CONFIGURATION FLASH
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  // POWER-ON RESET
  // Counted on the oscillator, because the bridge chip starts CLKOUT only
  // once the host has put it into FIFO mode. Configuration leaves every
  // register at its reset value, so the count starts from zero and holds the
  // usb domain for 16 oscillator cycles.
  logic [4:0] power_count;
  logic       power_good;

  always_ff @(posedge clk_25m or negedge reset_button_n)
    if (!reset_button_n)
      power_count <= '0;
    else if (!power_count[4])
      power_count <= power_count + 5'd1;

  assign power_good = power_count[4];

  logic usb_rst_n, usb_fifo_rst_n;

  clock_reset_domain #(.PORTS(1)) usb_domain (
    .clk(usb_clkout), .hold(!power_good), .flush(1'b0),
    .rst_n(usb_rst_n), .port_rst_n(usb_fifo_rst_n)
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
  // There is no core. The bridge sees it in reset, so it refuses grants and
  // table writes itself, and the core side of its crossings stays in reset.
  logic        command_valid;
  command_t    command;
  logic        refusal_ready;

  logic        reg_valid, reg_write, reg_abort, reg_done;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [2:0]  reg_status;

  logic       flash_start_valid, flash_start_ready, flash_write_valid, flash_write_ready;
  logic       flash_done, flash_read_valid, flash_read_ready;
  logic [8:0] flash_write_count;
  logic [9:0] flash_read_count;
  logic [7:0] flash_write_data, flash_read_data;

  // There is no trace, so every TRACE_READ is answered with a count of 0:
  // the read-back source offers the two zero count bytes and nothing after.
  logic        readback_request_valid, readback_ready;
  logic [15:0] readback_request_count;

  host_bridge bridge (
    .usb_clk(usb_clkout), .usb_rst_n, .usb_fifo_rst_n,
    .core_clk(usb_clkout), .core_fifo_rst_n(1'b0), .core_in_reset(1'b1),
    .usb_data_in(usb_in), .usb_data_out(usb_out), .usb_data_oe(usb_drive),
    .usb_rxf_n(usb_rxf_delayed), .usb_txe_n(usb_txe_delayed),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .command_valid, .command, .command_ready(1'b0),
    .refusal_valid(1'b0), .refusal('0), .refusal_ready,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_abort,
    .reg_done, .reg_rdata, .reg_status,
    .flash_start_valid, .flash_write_count, .flash_read_count, .flash_start_ready,
    .flash_write_valid, .flash_write_data, .flash_write_ready,
    .flash_done, .flash_read_valid, .flash_read_data, .flash_read_ready,
    .readback_request_valid, .readback_request_count, .readback_request_ready(1'b1),
    .readback_valid(1'b1), .readback_data(8'd0), .readback_ready
  );

  // REGISTERS
  // Only the identity answers, so the host can tell this image from the
  // main one. Every other address, and every write, has status 3.
  localparam logic [31:0] IDENTITY = 32'h0FD3_AFB0;

  logic identity;
  assign identity = !reg_write && reg_addr == 16'h0000;

  always_ff @(posedge usb_clkout or negedge usb_rst_n)
    if (!usb_rst_n) begin
      reg_done   <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= '0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_rdata  <= identity ? IDENTITY : '0;
        reg_status <= identity ? 3'd0 : 3'd3;
      end
    end

  // CONFIGURATION FLASH
  config_flash flash (.clk(usb_clkout), .rst_n(usb_rst_n), .*);

  logic unused;
  assign unused = command_valid ^ (^command) ^ refusal_ready ^ reg_abort ^ (^reg_wdata) ^
                  readback_request_valid ^ (^readback_request_count) ^ readback_ready;

endmodule

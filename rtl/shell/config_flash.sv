// Configuration flash behind the bridge's FLASH arm, in both images.
module config_flash (
  input  logic       clk,                 // usb_clk
  input  logic       rst_n,

  // BRIDGE
  input  logic       flash_start_valid,
  input  logic [8:0] flash_write_count,
  input  logic [9:0] flash_read_count,
  output logic       flash_start_ready,
  input  logic       flash_write_valid,
  input  logic [7:0] flash_write_data,
  output logic       flash_write_ready,
  output logic       flash_done,
  output logic       flash_read_valid,
  output logic [7:0] flash_read_data,
  input  logic       flash_read_ready,

  // PINS
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  // The flash clock pin is reached only through USRMCLK, whose tristate
  // input must come from logic rather than a constant.
  logic flash_clock, flash_clock_off;

  flash_access access (
    .clk, .rst_n,
    .start_valid(flash_start_valid), .write_count(flash_write_count), .read_count(flash_read_count),
    .start_ready(flash_start_ready),
    .write_valid(flash_write_valid), .write_data(flash_write_data), .write_ready(flash_write_ready),
    .done(flash_done), .read_valid(flash_read_valid), .read_data(flash_read_data),
    .read_ready(flash_read_ready),
    .flash_clock, .flash_clock_off, .flash_cs_n, .flash_mosi, .flash_miso
  );

  USRMCLK clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(flash_clock_off));

endmodule

// RGMII receive pins to one byte per rx_clk cycle.
module rgmii_mac_capture (
  input  logic       rx_clk,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_valid,
  output logic       rx_error,
  output logic [7:0] rx_data
);

  logic [4:0] pins, delayed, rising, falling;

  assign pins = {rx_ctl, rxd};

  // The PHY centres data on RXC, and a fixed delay of 68 steps puts that
  // centre on the clock after its injection delay through the PCLK pin. The
  // SCLK_CENTERED mode is not used, because synthesis passes the library's
  // default value of 0 along with it and nextpnr takes the value.
  localparam int INPUT_DELAY = 68;

  for (genvar i = 0; i < 5; i++) begin : bit_capture
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY)) delay (
      .A (pins[i]),
      .Z (delayed[i])
    );

    IDDRX1F capture (
      .D    (delayed[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rising[i]),
      .Q1   (falling[i])
    );
  end

  // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge.
  always_ff @(posedge rx_clk) begin
    rx_valid <= rising[4];
    rx_error <= rising[4] ^ falling[4];
    rx_data  <= {falling[3:0], rising[3:0]};
  end

endmodule

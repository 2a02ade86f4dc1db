// Configuration clock access for the four-state run, as a bare cell.
`timescale 1ps / 1ps
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);
endmodule

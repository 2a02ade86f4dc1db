// Behavioural model of the ECP5 18x18 multiplier for netlist simulation only.
//
// FPGA Libraries Reference Guide (MULT18X18D): P is the product of A and B,
// each signed when its SIGNED input is high. Only the combinational use that
// synthesis of this design makes is modelled, with every register bypassed and
// A and B taken from their own pins (SOURCEA and SOURCEB low).
`timescale 1ps / 1ps

// C feeds the ALU cascade, which the model leaves out.
/* verilator lint_off UNUSEDSIGNAL */
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  wire signed [18:0] a_extended = {SIGNEDA && a[17], a};
  wire signed [18:0] b_extended = {SIGNEDB && b[17], b};
  wire signed [37:0] product = a_extended * b_extended;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];

  always_comb
    if (SOURCEA || SOURCEB)
      $fatal(1, "MULT18X18D model: shift inputs are not modelled");

endmodule
/* verilator lint_on UNUSEDSIGNAL */

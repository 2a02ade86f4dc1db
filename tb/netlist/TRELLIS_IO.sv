// Behavioural model of the ECP5 I/O buffer for netlist simulation only.
//
// Synthesis maps every BB of the design to this cell. As in the BB model, T
// high turns the driver off, and O follows the pad. The cell library's own
// model tests T against Z, which Verilator cannot take on a top-level pin.
`timescale 1ps / 1ps

// An input buffer leaves I and T unused.
/* verilator lint_off UNUSEDSIGNAL */
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : receiver
    assign O = B;
  end else begin : driver
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */

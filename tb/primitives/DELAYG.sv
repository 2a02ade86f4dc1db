// Behavioural model of the ECP5 fixed input delay for simulation only.
//
// FPGA Libraries Reference Guide (DELAYG): the named modes set the delay that
// matches data to the clock's injection delay. The simulated clock has no
// injection delay, so those modes pass A straight through. USER_DEFINED gives
// DEL_VALUE steps of an assumed 25 ps.
`timescale 1ps / 1ps
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  output Z
);

  // The mode is decoded by a case, because Icarus aborts on an == between
  // string constants of different lengths.
  function automatic integer steps();
    case (DEL_MODE)
      "USER_DEFINED": return DEL_VALUE;
      default:        return 0;
    endcase
  endfunction

  localparam integer STEPS = steps();

  if (STEPS > 0) begin : stepped
    assign #(STEPS * 25) Z = A;
  end else begin : matched
    assign Z = A;
  end

endmodule

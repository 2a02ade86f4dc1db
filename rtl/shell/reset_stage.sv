// Local copy of a reset, asserted at once and released one cycle later.
module reset_stage (
  input  logic clk,
  input  logic source_rst_n,
  output logic rst_n
);

  // Each group of logic takes its reset through a stage of its own, which
  // the placer keeps beside the group, so no reset net has to span the die.
  // The stage holds the reset high-true and is kept, so synthesis neither
  // merges the copies nor puts an inverting LUT between the flip-flop and the
  // reset pins it drives.
  (* keep *) logic reset;

  always_ff @(posedge clk or negedge source_rst_n)
    if (!source_rst_n)
      reset <= 1'b1;
    else
      reset <= 1'b0;

  assign rst_n = !reset;

endmodule

// A domain reset carried to its flip-flops on a global network.
module reset_global (
  input  logic clk,
  input  logic source_rst_n,
  output logic rst_n
);

  // The copy is held high-true and kept, so no inverting LUT comes between
  // the buffer and the reset pins: synthesis folds the inversion below into
  // the flip-flops' reset polarity. Like reset_stage, it asserts at once and
  // releases one cycle after its source.
  (* keep *) logic reset;

  always_ff @(posedge clk or negedge source_rst_n)
    if (!source_rst_n)
      reset <= 1'b1;
    else
      reset <= 1'b0;

  logic reset_on_global;

  DCCA buffer (.CLKI(reset), .CE(1'b1), .CLKO(reset_on_global));

  assign rst_n = !reset_on_global;

endmodule

// Register-file macro with one write and one asynchronous read port, a black box to synthesis.
(* blackbox *)
module regfile_async_macro #(
  parameter int WIDTH = 5,
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

`ifndef SYNTHESIS
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (we)
      memory[waddr] <= wdata;

  assign rdata = memory[raddr];
`endif

endmodule

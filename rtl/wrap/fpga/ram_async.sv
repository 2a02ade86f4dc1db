// Small RAM with an asynchronous read, inferred as distributed RAM.
module ram_async #(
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

  logic [WIDTH-1:0] memory [DEPTH];

  // A read of the word being written returns the old word until the edge.
  always_ff @(posedge clk)
    if (we)
      memory[waddr] <= wdata;

  assign rdata = memory[raddr];

endmodule

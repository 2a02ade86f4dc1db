// Small RAM with an asynchronous read on a register-file macro.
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

  regfile_async_macro #(.WIDTH(WIDTH), .DEPTH(DEPTH)) macro (
    .clk, .we, .waddr, .wdata, .raddr, .rdata
  );

endmodule

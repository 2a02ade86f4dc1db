// Simple dual-port RAM on a hard macro.
module ram_sdp #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter bit OLD_ON_COLLISION = 1'b1,
  parameter bit ZERO_UNREAD      = 1'b0
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] macro_rdata;
  logic [WIDTH-1:0] read_word;

  sram_sdp_macro #(.WIDTH(WIDTH), .DEPTH(DEPTH)) macro (
    .clk, .we, .waddr, .wdata, .re, .raddr, .rdata(macro_rdata)
  );

  // The macro holds its output without a read, so ZERO_UNREAD gates it.
  if (ZERO_UNREAD) begin : gated
    logic was_read;

    always_ff @(posedge clk)
      was_read <= re;

    assign read_word = was_read ? macro_rdata : '0;
  end else begin : held
    assign read_word = macro_rdata;
  end

`ifndef SYNTHESIS
  // The macro returns the old word, but a caller that opted out of it sees
  // X, as in the FPGA build.
  logic collided;

  always_ff @(posedge clk)
    if (re)
      collided <= !OLD_ON_COLLISION && we && waddr == raddr;
    else if (ZERO_UNREAD)
      collided <= 1'b0;

  assign rdata = collided ? 'x : read_word;
`else
  assign rdata = read_word;
`endif

endmodule

// Simple dual-port RAM inferred as block RAM.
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

  logic [WIDTH-1:0] memory [DEPTH];

  logic collision;
  assign collision = we && waddr == raddr;

  // Block RAM leaves a read of the word being written undefined, so synthesis
  // adds a delayed write and a bypass (about two registers per bit) to return
  // the old word. A caller that never reads a word in the cycle it writes it
  // clears OLD_ON_COLLISION and gets the bare block, with X in simulation if
  // it collides after all.
  //
  // With ZERO_UNREAD the read register is cleared in a cycle without a read,
  // which the block's output reset does for free, so a caller can OR the
  // outputs of several RAMs instead of selecting one.
  always_ff @(posedge clk) begin
    if (we)
      memory[waddr] <= wdata;
    if (re)
      rdata <= OLD_ON_COLLISION || !collision ? memory[raddr] : 'x;
    else if (ZERO_UNREAD)
      rdata <= '0;
  end

endmodule

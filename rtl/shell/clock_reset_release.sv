// Reset of a domain without crossing ports, asserted at once and released on its own clock.
module clock_reset_release (
  input  logic clk,
  input  logic hold,    // control domain, asserts at once
  output logic rst_n
);

  logic settle;

  always_ff @(posedge clk or posedge hold)
    if (hold) begin
      settle <= 1'b0;
      rst_n  <= 1'b0;
    end else begin
      settle <= 1'b1;
      rst_n  <= settle;
    end

endmodule

// Register bus stage placed beside the registers it reaches.
module reg_stage #(
  parameter int ADDR_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [ADDR_WIDTH-1:0] reg_addr,
  input  logic [31:0]           reg_wdata,

  output logic                  access,
  output logic                  access_write,
  output logic [ADDR_WIDTH-1:0] access_addr,
  output logic [31:0]           access_data
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      access <= 1'b0;
    else
      access <= reg_valid;

  // The fields are read only with access. They are kept, because the stages
  // of several consumers take the same bus, and synthesis would otherwise
  // merge them into one copy placed between the consumers.
  (* keep *) logic                  write_copy;
  (* keep *) logic [ADDR_WIDTH-1:0] addr_copy;
  (* keep *) logic [31:0]           data_copy;

  assign access_write = write_copy;
  assign access_addr  = addr_copy;
  assign access_data  = data_copy;

  always_ff @(posedge clk) begin
    write_copy <= reg_write;
    addr_copy  <= reg_addr;
    data_copy  <= reg_wdata;
  end

endmodule

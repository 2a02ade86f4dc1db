// Gray pointers, alive flags and registered read side of a dual-clock FIFO.
module cdc_pointers #(
  parameter int DEPTH_LOG2 = 4,
  parameter int WIDTH      = 64
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic [DEPTH_LOG2:0]   write_gray,       // words the reader may take
  output logic                  writable,         // both sides out of reset
  output logic [DEPTH_LOG2:0]   read_gray_seen,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  ram_read,
  output logic [DEPTH_LOG2-1:0] ram_address,
  input  logic [WIDTH-1:0]      ram_data,         // read register of the RAM
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready
);

  // WRITE SIDE
  logic writer_up;
  logic reader_alive;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      writer_up <= 1'b0;
    else
      writer_up <= 1'b1;

  assign writable = writer_up && reader_alive;

  // READ SIDE
  logic                reader_up;
  logic                writer_alive;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic                empty;
  logic                fetched;     // word in the RAM's read register
  logic                held;        // word in the output register
  logic                move;

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      reader_up <= 1'b0;
    else
      reader_up <= 1'b1;

  // The RAM's read register and the output register form two stages, so the
  // RAM drives only a register and the reader sees a register.
  assign empty       = read_gray == write_gray_seen;
  assign move        = fetched && (!held || rd_ready);
  assign ram_read    = reader_up && writer_alive && !empty && (!fetched || move);
  assign ram_address = read_binary[DEPTH_LOG2-1:0];

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      fetched     <= 1'b0;
      held        <= 1'b0;
    end else begin
      if (ram_read) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
      end
      if (ram_read)
        fetched <= 1'b1;
      else if (move)
        fetched <= 1'b0;
      if (move)
        held <= 1'b1;
      else if (rd_ready)
        held <= 1'b0;
    end

  always_ff @(posedge rd_clk)
    if (move)
      rd_data <= ram_data;

  // A far side in reset makes this side look empty even if a word is held,
  // because the flush that follows discards it.
  assign rd_valid = held && writer_alive;

`ifndef SYNTHESIS
  // A Gray pointer must move at most one step per edge of its own clock, or
  // a synchronizer can take some of its bits old and some new.
  logic [DEPTH_LOG2:0] write_gray_before, read_gray_before;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      write_gray_before <= '0;
    else begin
      assert ($countones(write_gray ^ write_gray_before) <= 1)
        else $error("cdc pointers: write pointer moved from %h to %h in one edge", write_gray_before, write_gray);
      write_gray_before <= write_gray;
    end

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      read_gray_before <= '0;
    else begin
      assert ($countones(read_gray ^ read_gray_before) <= 1)
        else $error("cdc pointers: read pointer moved from %h to %h in one edge", read_gray_before, read_gray);
      read_gray_before <= read_gray;
    end
`endif

  // CROSSINGS
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(read_gray), .q(read_gray_seen)
  );

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(write_gray), .q(write_gray_seen)
  );

  cdc_sync reader_alive_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(reader_up), .q(reader_alive)
  );

  cdc_sync writer_alive_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(writer_up), .q(writer_alive)
  );

endmodule

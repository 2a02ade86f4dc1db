// Store-and-forward frame FIFO from a receive clock into core_clk.
module rgmii_mac_fifo
  import packer_pkg::*;
#(
  parameter int DEPTH_LOG2 = 11
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        start_frame,    // reserves the header word
  input  logic        append,
  input  logic [63:0] append_data,
  input  logic        append_last,
  input  logic        header,         // writes the reserved word
  input  logic [63:0] header_data,
  input  logic        commit,
  input  logic        rewind,
  output logic        room,
  output logic [DEPTH_LOG2:0] fill,   // words written and not yet read

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output queue_word_t rd_word,
  input  logic        rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // WRITE SIDE
  logic                writable;
  logic [DEPTH_LOG2:0] next;             // next free word
  logic [DEPTH_LOG2-1:0] frame_start;
  logic [DEPTH_LOG2:0] committed;
  logic [DEPTH_LOG2:0] committed_late;   // matches the two write stages
  logic [DEPTH_LOG2:0] published;        // follows committed_late a word an edge
  logic [DEPTH_LOG2:0] committed_gray;
  logic [DEPTH_LOG2:0] read_gray_seen;
  logic [DEPTH_LOG2:0] read_half;        // each half decoded on its own
  logic [DEPTH_LOG2:0] read_seen;
  logic [DEPTH_LOG2:0] used;

  // The reader's pointer is decoded from Gray in two registered steps, each
  // half on its own and then the lower half corrected by the upper half's
  // parity. A running XOR over all its bits can be mapped as a long chain.
  // The pointer only bounds the room, so the extra cycle costs nothing.
  localparam int LOW = (DEPTH_LOG2 + 1) / 2;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      read_half <= '0;
      read_seen <= '0;
    end else
      for (int i = 0; i <= DEPTH_LOG2; i++) begin
        read_half[i] <= i >= LOW ? ^(read_gray_seen >> i) : ^(read_gray_seen[LOW-1:0] >> i);
        read_seen[i] <= i >= LOW ? read_half[i] : read_half[i] ^ read_half[LOW];
      end

  assign used = next - read_seen;
  assign fill = used;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      room <= 1'b0;
    else
      room <= writable && used < (DEPTH_LOG2 + 1)'(DEPTH - 2);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      next           <= '0;
      frame_start    <= '0;
      committed      <= '0;
      committed_late <= '0;
      published      <= '0;
      committed_gray <= '0;
    end else begin
      if (rewind)
        next <= committed;
      else if (start_frame) begin
        frame_start <= next[DEPTH_LOG2-1:0];
        next        <= next + 1'b1;
      end else if (append)
        next <= next + 1'b1;

      if (commit)
        committed <= next;

      // A commit moves the pointer by a whole frame, which in Gray code can
      // change several bits at once, and a synchronizer may then take some
      // of them old and some new. The published count steps one word an
      // edge instead, faster than the reader takes words, so the reader
      // is not held up after the first word.
      committed_late <= committed;
      if (published != committed_late)
        published <= published + 1'b1;
      committed_gray <= published ^ (published >> 1);
    end

  // POINTERS
  localparam int WIDTH = $bits(queue_word_t);

  logic                  ram_read;
  logic [DEPTH_LOG2-1:0] ram_read_address;
  logic [WIDTH-1:0]      ram_data;
  logic [WIDTH-1:0]      read_data;

  cdc_pointers #(.DEPTH_LOG2(DEPTH_LOG2), .WIDTH(WIDTH)) pointers (
    .wr_clk, .wr_rst_n, .write_gray(committed_gray), .writable, .read_gray_seen,
    .rd_clk, .rd_rst_n, .ram_read, .ram_address(ram_read_address), .ram_data,
    .rd_valid, .rd_data(read_data), .rd_ready
  );

  assign rd_word = queue_word_t'(read_data);

  // STORAGE
  logic                  write;
  logic [DEPTH_LOG2-1:0] write_address;
  queue_word_t           write_word;

  always_comb begin
    write            = header || append;
    write_address    = header ? frame_start : next[DEPTH_LOG2-1:0];
    write_word.data  = header ? header_data : append_data;
    write_word.start = header;
    write_word.last  = !header && append_last;
  end

  logic                  ram_write;
  logic [DEPTH_LOG2-1:0] ram_address;
  logic [WIDTH-1:0]      ram_word;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      ram_write <= 1'b0;
    else
      ram_write <= write;

  always_ff @(posedge wr_clk) begin
    ram_address <= write_address;
    ram_word    <= write_word;
  end

  // The RAM is built as lanes of nine bits, one block RAM each, and every
  // lane has its own second write stage. The eight blocks may be placed far
  // apart on a full die, and each copy can sit beside its own block. The
  // copies carry keep, or synthesis would merge them. The committed pointer
  // crosses two cycles late to match, so it never runs ahead of the data.
  localparam int LANES = (WIDTH + 8) / 9;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int FIRST = 9 * lane;
    localparam int BITS  = WIDTH - FIRST < 9 ? WIDTH - FIRST : 9;

    (* keep *) logic                  near_write;
    (* keep *) logic [DEPTH_LOG2-1:0] near_address;
    logic [BITS-1:0]                  near_word;

    (* ram_style = "block" *) logic [BITS-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk or negedge wr_rst_n)
      if (!wr_rst_n)
        near_write <= 1'b0;
      else
        near_write <= ram_write;

    always_ff @(posedge wr_clk) begin
      near_address <= ram_address;
      near_word    <= ram_word[FIRST +: BITS];
    end

    always_ff @(posedge wr_clk)
      if (near_write)
        memory[near_address] <= near_word;

    always_ff @(posedge rd_clk)
      if (ram_read)
        ram_data[FIRST +: BITS] <= memory[ram_read_address];
  end

endmodule

// Queue data memory as eight byte lanes by eight banks of 2048 words.
module flow_queue_data import packer_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_header,
  input  logic [2:0]  write_shift,
  input  logic [3:0]  write_bytes,
  input  logic [13:0] write_low,
  input  logic [13:0] write_high,

  input  logic        read_valid,
  input  logic [13:0] read_address,
  input  logic [1:0]  read_reader,
  input  logic        read_last,
  input  logic [3:0]  read_id,
  input  logic [7:0]  read_lanes,      // lanes inside the reservation

  output logic        fill_valid,
  output logic [1:0]  fill_reader,
  output read_word_t  fill_word,
  output logic        done_valid,
  output logic [3:0]  done_id
);

  localparam int LANES = 8;
  localparam int BANKS = 8;

  // WRITE LANES
  // Each lane is its own memory, so a lane enable is a byte enable and the two
  // RAM words that an unaligned input word touches are written in one cycle.
  logic [2:0]       lane_source  [LANES];
  logic [13:0]      lane_address [LANES];
  logic [10:0]      lane_row     [LANES];
  logic [8:0]       lane_data    [LANES];
  logic [BANKS-1:0] lane_enable  [LANES];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      lane_source[lane]  = 3'(lane) - write_shift;
      lane_address[lane] = 3'(lane) >= write_shift ? write_low : write_high;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int lane = 0; lane < LANES; lane++)
        lane_enable[lane] <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        lane_enable[lane] <= write_valid && {1'b0, lane_source[lane]} < write_bytes ?
                             BANKS'(1) << lane_address[lane][13:11] : '0;

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane]  <= lane_address[lane][10:0];
      lane_data[lane] <= {write_header && lane_source[lane] == 3'd0,
                          write_data[8*lane_source[lane] +: 8]};
    end

  // READ ISSUE
  logic [10:0]      read_row;
  logic [BANKS-1:0] read_enable;
  logic             issued_valid;
  logic [1:0]       issued_reader;
  logic             issued_last;
  logic [3:0]       issued_id;
  logic [7:0]       issued_lanes;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_enable  <= '0;
      issued_valid <= 1'b0;
    end else begin
      read_enable  <= read_valid ? BANKS'(1) << read_address[13:11] : '0;
      issued_valid <= read_valid;
    end

  always_ff @(posedge clk) begin
    read_row      <= read_address[10:0];
    issued_reader <= read_reader;
    issued_last   <= read_last;
    issued_id     <= read_id;
    issued_lanes  <= read_lanes;
  end

  // MEMORIES
  // A read can meet a write only in lanes past the flow's committed tail,
  // which no reservation covers, so the collision bypass is left out. A bank
  // that was not read outputs zeros.
  logic [8:0] bank_data [BANKS][LANES];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      ram_sdp #(.WIDTH(9), .DEPTH(2048), .OLD_ON_COLLISION(1'b0), .ZERO_UNREAD(1'b1)) lane_memory (
        .clk   (clk),
        .we    (lane_enable[lane][bank]),
        .waddr (lane_row[lane]),
        .wdata (lane_data[lane]),
        .re    (read_enable[bank]),
        .raddr (read_row),
        .rdata (bank_data[bank][lane])
      );
    end
  end

  // BANK SELECT
  // Only the bank that was read holds anything but zeros, so the banks are
  // ORed rather than selected.
  logic       selected_valid;
  logic [1:0] selected_reader;
  logic       selected_last;
  logic [3:0] selected_id;
  logic [7:0] selected_lanes;
  logic [63:0] selected_data;
  logic [7:0]  selected_flags;

  always_comb begin
    selected_data  = '0;
    selected_flags = '0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int lane = 0; lane < LANES; lane++) begin
        selected_data[8*lane +: 8] |= bank_data[bank][lane][7:0];
        selected_flags[lane]       |= bank_data[bank][lane][8] && selected_lanes[lane];
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      selected_valid <= 1'b0;
      fill_valid     <= 1'b0;
      done_valid     <= 1'b0;
    end else begin
      selected_valid <= issued_valid;
      fill_valid     <= selected_valid;
      done_valid     <= selected_valid && selected_last;
    end

  always_ff @(posedge clk) begin
    selected_reader <= issued_reader;
    selected_last   <= issued_last;
    selected_id     <= issued_id;
    selected_lanes  <= issued_lanes;

    fill_reader <= selected_reader;
    fill_word   <= {selected_data, selected_flags, selected_last};
    done_id     <= selected_id;
  end

endmodule

// Trace eth side: chunk writes and reads into SDRAM in the order the ring issued them.
module trace_capture_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,         // eth port of the command and return FIFOs

  // COMMAND AND RETURN FIFOS
  input  logic        command_valid,
  input  logic [77:0] command,
  output logic        command_ready,
  output logic        slot_return,
  output logic [3:0]  returned_slot,

  // CHUNK BUFFER READ PORT, BOTH BANKS AT ONE ADDRESS, THREE CYCLES TO DATA
  output logic [8:0]  buffer_address,
  input  logic [63:0] buffer_data [2],

  // READ-BACK
  input  logic        read_rst_n,         // eth port of the read-back path
  output logic        out_valid,
  output logic [32:0] out_data,           // 32 count, else ring bytes 0 to 3 in 7:0 to 31:24

  // SDRAM PORT
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [23:0] request_address,
  output logic [7:0]  request_length,
  input  logic        write_next,
  output logic [31:0] write_data,
  input  logic        read_valid,
  input  logic [31:0] read_word
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_REQUEST,
    WRITE_DATA,
    READ_COUNT,
    READ_REQUEST,
    READ_DATA
  } state_e;

  state_e      state;
  logic [76:0] taken;                 // the command being served
  logic [3:0]  slot;
  logic [5:0]  used;
  logic        odd;                   // chunk count is odd, so stream word 0 is in bank 1
  logic [63:0] header;
  logic [23:0] read_address;
  logic [9:0]  read_bytes;
  logic        read_epoch;

  assign slot         = taken[59:56];
  assign used         = taken[5:0];
  assign odd          = taken[6];
  assign read_address = taken[33:10];
  assign read_bytes   = taken[9:0];

  // Chunk header bytes 0x7C, channel, first record offset, chunk count
  always_comb begin
    logic [63:0] fields;
    fields = {8'h7C, 6'd0, taken[55:54], taken[53:38], taken[37:6]};
    for (int i = 0; i < 8; i++)
      header[8*i +: 8] = fields[56-8*i +: 8];
  end

  assign command_ready = state == IDLE;

  logic read_up, fifo_up;

  trace_capture_epoch read_epoch_count (.clk, .fifo_rst_n, .read_rst_n, .fifo_up, .read_up, .epoch (read_epoch));

  // A flush of the FIFO ports during a chunk write lets the write finish
  // into SDRAM but returns no slot, because the trace side has given up every
  // slot. A flush of the read-back path during a read drops the rest of it.
  logic write_cut, read_cut;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_cut <= 1'b0;
      read_cut  <= 1'b0;
    end else if (state == IDLE) begin
      write_cut <= 1'b0;
      read_cut  <= 1'b0;
    end else begin
      if (!fifo_up)
        write_cut <= 1'b1;
      if (!read_up)
        read_cut <= 1'b1;
    end

  // WRITER
  // write_next announces that write_data is taken in the next cycle, so the
  // word moves on one cycle after write_next. Each read of the buffer gives
  // two stream words, which go out as four SDRAM words after the header.
  // fetch moves on the move that takes a pair, so it holds for at least
  // four cycles before the next pair is taken, and the first pair is taken
  // no sooner than four cycles after the command. The buffer's three-cycle
  // read and the registered compare below both fit in that lead.
  logic [6:0]   index;               // 32-bit word on write_data
  logic [7:0]   left;                // read words still to come
  logic         moved;
  logic [127:0] pair;                // words of the last buffer read, low half first
  logic [4:0]   fetch;               // buffer address of the next pair
  logic [1:0]   fetch_used;          // the pair's words are below used

  // The word registers take their load from three registered decisions
  // made a cycle ahead from the state, write_next and index. The pair and
  // word registers sit by the chunk buffer's 128 data outputs, and the
  // state and write_next by the SDRAM sequencer, so the distance between
  // them is crossed by a register of its own rather than by the decision
  // logic and the word selection in one cycle.
  logic         load_header;         // state is WRITE_REQUEST
  logic         take;                // a move that takes the next pair
  logic         shift;               // any other move
  logic [1:0]   index_after;         // index[1:0] after this cycle's move

  assign index_after = index[1:0] + 2'(moved);

  assign buffer_address = {slot, fetch};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      index       <= '0;
      moved       <= 1'b0;
      load_header <= 1'b0;
      take        <= 1'b0;
      shift       <= 1'b0;
      fetch       <= '0;
      left        <= '0;
      slot_return <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      moved       <= write_next && state == WRITE_DATA;
      load_header <= state == IDLE ? command_valid && !command[77] : state == WRITE_REQUEST && !request_ready;
      take        <= write_next && state == WRITE_DATA && index_after == 2'd1;
      shift       <= write_next && state == WRITE_DATA && index_after != 2'd1;
      slot_return <= 1'b0;
      out_valid   <= 1'b0;

      case (state)
        IDLE:
          if (command_valid) begin
            index <= '0;
            fetch <= '0;
            if (!command[77])
              state <= WRITE_REQUEST;
            else if (command[34] == read_epoch)
              state <= READ_COUNT;
          end

        WRITE_REQUEST:
          if (request_ready)
            state <= WRITE_DATA;

        WRITE_DATA:
          if (moved) begin
            index <= index + 7'd1;
            if (index[1:0] == 2'd1)
              fetch <= fetch + 5'd1;
            if (index == 7'd127) begin
              state       <= IDLE;
              slot_return <= !write_cut && fifo_up;
            end
          end

        READ_COUNT: begin
          out_valid <= !read_cut && read_up;
          state     <= read_bytes == '0 ? IDLE : READ_REQUEST;
          left      <= 8'(read_bytes >> 2);
        end

        READ_REQUEST:
          if (request_ready)
            state <= READ_DATA;

        default:
          if (read_valid) begin
            out_valid <= !read_cut && read_up;
            left      <= left - 8'd1;
            if (left == 8'd1)
              state <= IDLE;
          end
      endcase
    end

  // Command fields, words and pairs are read only in the states that load them.
  always_ff @(posedge clk) begin
    if (state == IDLE && command_valid)
      taken <= command[76:0];
    if (load_header) begin
      write_data <= header[31:0];
      pair       <= {64'd0, header[63:32], 32'd0};
    end else if (take || shift) begin
      if (take) begin
        // Stream words 2k and 2k+1 of the pair just read
        logic [63:0] even, next;
        even = odd ? buffer_data[1] : buffer_data[0];
        next = odd ? buffer_data[0] : buffer_data[1];
        even = fetch_used[0] ? even : '0;
        next = fetch_used[1] ? next : '0;
        write_data <= even[31:0];
        pair       <= {next, even[63:32], 32'd0};
      end else begin
        write_data <= pair[63:32];
        pair       <= pair >> 32;
      end
    end
    if (state == WRITE_DATA && index == 7'd127 && moved)
      returned_slot <= slot;
    out_data <= state == READ_COUNT ? {1'b1, 22'd0, read_bytes} : {1'b0, read_word};
  end

  // Used-word compare a cycle early
  always_ff @(posedge clk) begin
    fetch_used[0] <= {fetch, 1'b0} < used;
    fetch_used[1] <= {fetch, 1'b1} < used;
  end

`ifndef SYNTHESIS
  // The registered decisions must match the state, move and index they
  // stand for, in reset too, where all of them are low.
  always_ff @(posedge clk)
    assert (load_header == (state == WRITE_REQUEST)
            && take == (state == WRITE_DATA && moved && index[1:0] == 2'd1)
            && shift == (state == WRITE_DATA && moved && index[1:0] != 2'd1))
      else $error("trace writer: word load %b%b%b in state %0d, moved %b, index %0d",
                  load_header, take, shift, state, moved, index);

  // The pair taken must come from the current fetch address, through the
  // buffer's three read registers, and the compare must be of that address.
  logic [8:0] address_read [3];
  logic [4:0] fetch_compared;

  always_ff @(posedge clk) begin
    address_read[0] <= buffer_address;
    address_read[1] <= address_read[0];
    address_read[2] <= address_read[1];
    fetch_compared  <= fetch;
    if (state == WRITE_DATA && moved && index[1:0] == 2'd1)
      assert (address_read[2] == buffer_address && fetch_compared == fetch)
        else $error("trace writer: pair taken at %h from a read of %h", buffer_address, address_read[2]);
  end
`endif

  // SDRAM REQUESTS
  always_comb begin
    request_valid   = state == WRITE_REQUEST || state == READ_REQUEST;
    request_write   = state == WRITE_REQUEST;
    request_address = state == WRITE_REQUEST ? {taken[76:60], 7'd0} : read_address;
    request_length  = state == WRITE_REQUEST ? 8'd128 : 8'(read_bytes >> 2);
  end

endmodule

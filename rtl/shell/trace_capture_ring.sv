// Trace ring in SDRAM: chunk writer, host read-back, pointers and registers 0x8000-0x8007.
module trace_capture_ring (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTERS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  // CHUNK BUILDER
  output logic        capture,
  output logic        clear,
  output logic        flush,
  input  logic        flush_pending,
  input  logic        busy,
  input  logic        part_captured,
  input  logic [2:0]  parts_lost,
  input  logic        chunk_valid,
  input  logic [3:0]  chunk_slot,
  input  logic [63:0] chunk_header,
  input  logic [6:0]  chunk_used,
  output logic        chunk_taken,
  output logic [4:0]  ring_space,         // free ring chunks, 31 meaning 31 or more
  output logic [9:0]  read_address,
  input  logic [63:0] read_data,
  output logic        slot_return,
  output logic [3:0]  returned_slot,

  // READ-BACK
  input  logic        readback_rst_n,     // eth port of the read-back crossing
  input  logic        read_request,       // pulse
  input  logic [15:3] read_count,     // bytes asked, whole words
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
  input  logic [31:0] read_word,
  input  logic        sdram_ready
);

  localparam logic [17:0] RING_MAX = 18'd131072;
  localparam logic [17:0] RING_MIN = 18'd4;

  // REGISTER STATE
  logic        enable;
  logic        overwrite;
  logic [17:0] ring_size;
  logic [31:0] captured;
  logic [31:0] lost;
  logic [31:0] laps;

  // RING POINTERS
  // filled counts the written chunks that still hold unread bytes, the one
  // under the read pointer included, so a full ring and an empty one differ
  // although both have the read pointer in the write pointer's chunk.
  logic [16:0] write_chunk;
  logic [16:0] read_chunk;
  logic [8:0]  read_offset;
  logic [17:0] filled;
  logic        halted;
  logic        full;
  logic [16:0] write_after;
  logic [16:0] read_after;
  logic [17:0] filled_more;
  logic [17:0] filled_less;

  assign halted = !overwrite && full;

  // Room for admission. Overwrite mode never runs out. A chunk counts as
  // filled from its request on, before its slot comes back, so the room is
  // low by one while a chunk is written.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_space <= '1;
    else if (overwrite)
      ring_space <= '1;
    else
      ring_space <= ring_size - filled > 18'd31 ? 5'd31 : 5'(ring_size - filled);

  // The chunks after the pointers, the fill count's neighbours and the full
  // ring are worked out a cycle ahead. The pointers and the fill count never
  // change in two cycles running: a chunk write or a read takes many cycles,
  // one starts only after the other ends, and the writer starts no chunk in
  // the cycle after a read pointer write.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full        <= 1'b0;
      write_after <= '0;
      read_after  <= '0;
      filled_more <= '0;
      filled_less <= '0;
    end else begin
      full        <= filled == ring_size;
      filled_more <= filled + 18'd1;
      filled_less <= filled - 18'd1;
      write_after <= 18'(write_chunk) + 18'd1 == ring_size ? '0 : write_chunk + 17'd1;
      read_after  <= 18'(read_chunk) + 18'd1 == ring_size ? '0 : read_chunk + 17'd1;
    end

  // CAPTURE STATE
  typedef enum logic [1:0] {
    STOPPED,
    RUNNING,
    DRAINING
  } capture_e;

  capture_e state;

  assign capture = state == RUNNING;

  // WRITER AND READER STATES
  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_REQUEST,
    WRITER_DATA
  } writer_e;

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_WAIT,
    READER_COUNT,
    READER_REQUEST,
    READER_DATA
  } reader_e;

  writer_e     writer;
  reader_e     reader;
  logic        pointer_write;       // a host read pointer write applies this cycle
  logic        pointer_written;
  logic        writer_start;
  logic        chunk_requested;     // the SDRAM takes the chunk's write
  logic        writer_wants;
  logic        writer_was_idle;
  logic        reader_was_idle;

  assign writer_wants = chunk_valid && sdram_ready && !halted;
  assign writer_start = writer == WRITER_IDLE && writer_wants && !pointer_write && !pointer_written &&
                        (reader == READER_IDLE || reader == READER_WAIT);

  // WRITER
  // write_next announces that write_data is taken in the next cycle, so the
  // word moves on one cycle after write_next.
  logic [3:0]  write_slot;
  logic [6:0]  write_used;
  logic [6:0]  write_index;          // 32-bit word on write_data
  logic        taken;
  logic [31:0] pair_high;            // upper half of the 64-bit word on write_data
  logic [5:0]  fetch;                // slot word after it
  logic        fetch_used;           // fetch is below write_used

  assign read_address = {write_slot, fetch};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      writer      <= WRITER_IDLE;
      write_index <= '0;
      taken       <= 1'b0;
      fetch       <= '0;
      fetch_used  <= 1'b0;
      slot_return <= 1'b0;
      chunk_taken <= 1'b0;
    end else begin
      taken       <= write_next && writer == WRITER_DATA;
      slot_return <= 1'b0;
      chunk_taken <= writer_start;

      case (writer)
        WRITER_IDLE:
          if (writer_start) begin
            writer      <= WRITER_REQUEST;
            write_index <= '0;
            fetch       <= 6'd1;
            fetch_used  <= 1'b1;
          end

        WRITER_REQUEST:
          if (request_ready)
            writer <= WRITER_DATA;

        default:
          if (taken) begin
            write_index <= write_index + 7'd1;
            if (write_index[0]) begin
              fetch      <= fetch + 6'd1;
              fetch_used <= 7'(fetch) + 7'd1 < write_used;
            end
            if (write_index == 7'd127) begin
              writer      <= WRITER_IDLE;
              slot_return <= 1'b1;
            end
          end
      endcase
    end

  // The chunk's fields and words are read only while the writer has it. They
  // load on the registered take, a cycle after the start and still before
  // the SDRAM asks for the first word, so their enables come from registers
  // and not from the start decision, because the placer puts these registers
  // by the chunk buffer's block RAM, away from the writer's control.
  always_ff @(posedge clk)
    if (chunk_taken) begin
      write_slot <= chunk_slot;
      write_used <= chunk_used;
      write_data <= chunk_header[31:0];
      pair_high  <= chunk_header[63:32];
    end else if (writer == WRITER_DATA && taken) begin
      if (!write_index[0])
        write_data <= pair_high;
      else begin
        pair_high  <= fetch_used ? read_data[63:32] : '0;
        write_data <= fetch_used ? read_data[31:0] : '0;
      end
      if (write_index == 7'd127)
        returned_slot <= write_slot;
    end

  assign chunk_requested = writer == WRITER_REQUEST && request_ready;

  // READER
  // A count is sent whatever the FIFO's state. If the bridge side is being
  // flushed the whole crossing is, this reader with it, and the bridge
  // answers the read itself.
  logic        reader_rst_n;
  logic [15:3] reader_count;        // bytes asked, whole words
  logic [9:0]  reader_bytes;
  logic [7:0]  reader_left;
  logic [9:0]  readable;
  logic        reader_ends_chunk;

  assign reader_rst_n = rst_n && readback_rst_n;

  // The readable bytes are a cycle old, and a read waits out the cycle after
  // a read pointer write.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      readable <= '0;
    else
      readable <= filled == '0 ? 10'd0 : 10'd512 - 10'(read_offset);

  always_ff @(posedge clk or negedge reader_rst_n)
    if (!reader_rst_n) begin
      reader       <= READER_IDLE;
      reader_count <= '0;
      reader_bytes <= '0;
      reader_left  <= '0;
      reader_ends_chunk <= 1'b0;
    end else
      case (reader)
        READER_IDLE:
          if (read_request) begin
            reader       <= READER_WAIT;
            reader_count <= read_count;
          end

        // Capture goes first on the SDRAM.
        READER_WAIT:
          if (writer == WRITER_IDLE && !writer_wants && !pointer_written) begin
            logic [15:0] asked;
            asked        = {reader_count, 3'd0};
            reader_bytes <= asked > 16'(readable) ? readable : 10'(asked);
            reader       <= READER_COUNT;
          end

        READER_COUNT: begin
          reader_left       <= 8'(reader_bytes >> 2);
          reader_ends_chunk <= 10'(read_offset) + reader_bytes == 10'd512;
          reader      <= reader_bytes == '0 ? READER_IDLE : READER_REQUEST;
        end

        READER_REQUEST:
          if (request_ready && !request_write)
            reader <= READER_DATA;

        default:
          if (read_valid) begin
            reader_left <= reader_left - 8'd1;
            if (reader_left == 8'd1)
              reader <= READER_IDLE;
          end
      endcase

  assign out_valid = reader == READER_COUNT || (reader == READER_DATA && read_valid);
  assign out_data  = reader == READER_COUNT ? {1'b1, 22'd0, reader_bytes} : {1'b0, read_word};

  // SDRAM REQUESTS
  always_comb begin
    request_valid   = 1'b0;
    request_write   = 1'b0;
    request_address = '0;
    request_length  = '0;
    if (writer == WRITER_REQUEST) begin
      request_valid   = 1'b1;
      request_write   = 1'b1;
      request_address = {write_chunk, 7'd0};
      request_length  = 8'd128;
    end else if (reader == READER_REQUEST) begin
      request_valid   = 1'b1;
      request_address = {read_chunk, read_offset[8:2]};
      request_length  = reader_left;
    end
  end

  // REGISTER ACCESS
  // An access is decoded in the cycle after it arrives and answered in the
  // next. A read pointer write waits until no read-back is in progress, so it
  // applies after the pending TRACE_DATA.
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        decoded;
  logic [31:0] decoded_value;
  logic [2:0]  decoded_status;
  logic        decoded_pointer;     // an accepted read pointer write
  logic [31:0] value;
  logic [2:0]  status;
  logic        writable;
  logic        refused;
  logic        answer;
  logic [16:0] pointer_chunk;
  logic [17:0] distance;            // from the write pointer a cycle ago
  logic        wrapped;             // the writer has passed the ring's end since enable

  always_comb begin
    value    = '0;
    status   = 3'd0;
    writable = 1'b0;
    refused  = 1'b0;
    case (access_addr)
      8'h00: begin
        value    = {29'd0, flush_pending, overwrite, enable};
        writable = 1'b1;
      end
      8'h01: begin
        value    = {14'd0, ring_size};
        writable = 1'b1;
        refused  = enable || state != STOPPED || access_data > 32'(RING_MAX) || access_data < 32'(RING_MIN);
      end
      8'h02: value = {15'd0, write_chunk};
      8'h03: begin
        value    = {6'd0, read_chunk, read_offset};
        writable = 1'b1;
        refused  = access_data[2:0] != '0 || access_data[31:9] >= 23'(ring_size) ||
                   !wrapped && access_data[25:9] > write_chunk;
      end
      8'h04: value = captured;
      8'h05: value = lost;
      8'h06: value = laps;
      8'h07: value = {28'd0, flush_pending, state != STOPPED, halted, sdram_ready};
      default: status = 3'd3;
    endcase
    if (access_write && status == 3'd0 && (!writable || refused))
      status = 3'd4;

    pointer_write = decoded_pointer && reader == READER_IDLE && reader_was_idle &&
                    writer == WRITER_IDLE && writer_was_idle;
    answer        = decoded && (!decoded_pointer || pointer_write);

    pointer_chunk = access_data[25:9];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      distance        <= '0;
      writer_was_idle <= 1'b0;
      reader_was_idle <= 1'b0;
      pointer_written <= 1'b0;
    end else begin
      distance        <= write_chunk >= pointer_chunk ? 18'(write_chunk - pointer_chunk)
                                                      : 18'(write_chunk) + ring_size - 18'(pointer_chunk);
      writer_was_idle <= writer == WRITER_IDLE;
      reader_was_idle <= reader == READER_IDLE;
      pointer_written <= pointer_write;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      access          <= 1'b0;
      decoded         <= 1'b0;
      decoded_pointer <= 1'b0;
      reg_done        <= 1'b0;
    end else begin
      reg_done <= answer;
      if (access && !decoded) begin
        decoded         <= 1'b1;
        decoded_pointer <= access_write && access_addr == 8'h03 && status == 3'd0;
      end
      if (answer) begin
        access          <= 1'b0;
        decoded         <= 1'b0;
        decoded_pointer <= 1'b0;
      end
      if (reg_valid)
        access <= 1'b1;
    end

  // Fields and answers are read only behind the flags above.
  always_ff @(posedge clk) begin
    if (access && !decoded) begin
      decoded_value  <= value;
      decoded_status <= status;
    end
    if (answer) begin
      reg_rdata  <= access_write ? '0 : decoded_value;
      reg_status <= decoded_status;
    end
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_data  <= reg_wdata;
    end
  end

  // CONTROL, POINTERS AND COUNTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable      <= 1'b0;
      overwrite   <= 1'b0;
      ring_size   <= RING_MAX;
      captured    <= '0;
      lost        <= '0;
      laps        <= '0;
      state       <= STOPPED;
      clear       <= 1'b0;
      flush       <= 1'b0;
      write_chunk <= '0;
      read_chunk  <= '0;
      read_offset <= '0;
      filled      <= '0;
      wrapped     <= 1'b0;
    end else begin
      clear    <= 1'b0;
      flush    <= 1'b0;
      captured <= captured + 32'(part_captured);
      lost     <= lost + 32'(parts_lost);

      if (answer && access_write && decoded_status == 3'd0)
        case (access_addr)
          8'h00: begin
            enable    <= access_data[0];
            overwrite <= access_data[1];
            flush     <= access_data[2];
          end
          8'h01: ring_size <= access_data[17:0];
          default: ;
        endcase

      case (state)
        STOPPED:
          if (enable) begin
            state       <= RUNNING;
            clear       <= 1'b1;
            write_chunk <= '0;
            read_chunk  <= '0;
            read_offset <= '0;
            filled      <= '0;
            wrapped     <= 1'b0;
          end
        RUNNING:
          if (!enable)
            state <= DRAINING;
        default:
          if (!busy && writer == WRITER_IDLE && !chunk_valid)
            state <= STOPPED;
      endcase

      // A chunk counts as written from its request on, because a read
      // request can only follow it.
      if (chunk_requested) begin
        write_chunk <= write_after;
        if (write_after == '0)
          wrapped <= 1'b1;
        if (full) begin
          read_chunk  <= write_after;
          read_offset <= '0;
          laps        <= laps + 32'd1;
        end else
          filled <= filled_more;
      end

      if (reader == READER_DATA && read_valid && reader_left == 8'd1) begin
        if (reader_ends_chunk) begin
          read_chunk  <= read_after;
          read_offset <= '0;
          filled      <= filled_less;
        end else
          read_offset <= read_offset + 9'(reader_bytes);
      end

      if (pointer_write) begin
        read_chunk  <= pointer_chunk;
        read_offset <= access_data[8:0];
        filled      <= distance == '0 ? (full ? ring_size : '0) : distance;
      end
    end

endmodule

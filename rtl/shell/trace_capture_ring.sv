// Trace ring on core_clk: pointers, hand-overs, read commands and registers 0xB000-0xB008.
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
  output logic        overwrite,
  output logic        flush,
  output logic [4:0]  ring_room,          // ring less chunks written and unread, 31 meaning 31 or more
  input  logic        flush_pending,
  input  logic        busy,
  input  logic [1:0]  parts_captured,
  input  logic [3:0]  parts_lost,
  input  logic        ring_short,
  input  logic        chunk_valid,
  input  logic [3:0]  chunk_slot,
  input  logic [1:0]  chunk_channel,
  input  logic [15:0] chunk_offset,
  input  logic [31:0] chunk_number,
  input  logic [5:0]  chunk_used,

  // CROSSINGS
  input  logic        fifo_rst_n,         // trace port of the command and return FIFOs
  input  logic        sdram_ready,        // synchronized
  output logic        command_valid,
  output logic [77:0] command,
  input  logic        command_ready,
  input  logic        slot_return,
  input  logic        read_rst_n,         // trace port of the read-back path
  input  logic        read_toggle,        // synchronized
  input  logic [15:3] read_count          // held by the bridge side
);

  localparam logic [17:0] RING_MAX = 18'd131072;
  localparam logic [17:0] RING_MIN = 18'd4;
  localparam int          SLOTS    = 16;

  // REGISTER STATE
  logic        enable;
  logic [17:0] ring_size;
  logic [31:0] captured;
  logic [31:0] lost;
  logic [31:0] laps;
  logic [31:0] restarts;

  // RING POINTERS
  // handed counts the chunks from the read pointer's to the next one to be
  // handed over, the one under the read pointer included, so a full ring
  // and an empty one differ. Chunks handed over and not yet back from the
  // eth side are in flight, and only the chunks before them can be read.
  logic [16:0] hand_chunk;            // next chunk to be handed over
  logic [16:0] write_chunk;           // next chunk to be written
  logic [16:0] read_chunk;
  logic [8:0]  read_offset;
  logic [17:0] handed;
  logic [4:0]  in_flight;
  logic        full;
  logic        halted;
  logic        wrapped;               // the write pointer has passed the ring's end since enable

  assign full   = handed == ring_size;
  assign halted = !overwrite && full;

  function automatic logic [16:0] after(input logic [16:0] chunk, input logic [17:0] size);
    return 18'(chunk) + 18'd1 == size ? '0 : chunk + 17'd1;
  endfunction

  logic restart;

  assign restart = !fifo_rst_n;

  // CAPTURE STATE
  typedef enum logic [1:0] {
    STOPPED,
    RUNNING,
    DRAINING
  } capture_e;

  capture_e state;

  assign capture = state == RUNNING;

  // CLOSED CHUNKS
  // Every slot is open, queued, in flight or free once, so the queue of
  // closed chunks cannot overflow.
  logic [59:0] queue [SLOTS];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [59:0] head;

  always_ff @(posedge clk)
    if (chunk_valid)
      queue[queue_write] <= {chunk_slot, chunk_channel, chunk_offset, chunk_number, chunk_used};

  assign head = queue[queue_read];

  // COMMANDS
  // A chunk write carries the slot, the header's fields and the chunk's
  // address. A read carries its word address, its byte count and the
  // read-back path's epoch, so that the eth side drops a read that a flush
  // of that path has cut.
  logic        pointer_write;         // a host read pointer write applies this cycle
  logic        hand_over;
  logic        read_issue;
  logic        read_wanted;
  logic        toggle_seen;
  logic [15:3] read_asked;            // taken from the bridge side's held count
  logic [9:0]  readable;
  logic [9:0]  read_bytes;
  logic        read_ends_chunk;
  logic        read_epoch;

  assign hand_over  = queue_count != '0 && sdram_ready && !halted && command_ready && !pointer_write &&
                      !restart && !read_wanted;
  assign read_issue = read_wanted && command_ready && !pointer_write && !restart;

  always_comb begin
    logic [15:0] asked;
    asked           = {read_asked, 3'd0};
    readable        = 18'(in_flight) < handed ? 10'd512 - 10'(read_offset) : 10'd0;
    read_bytes      = asked > 16'(readable) ? readable : 10'(asked);
    read_ends_chunk = 10'(read_offset) + read_bytes == 10'd512;
  end

  always_comb begin
    command_valid = hand_over || read_issue;
    if (read_issue)
      command = {1'b1, 42'd0, read_epoch, {read_chunk, read_offset[8:2]}, read_bytes};
    else
      command = {1'b0, hand_chunk, head};
  end

  // READ REQUESTS
  // The bridge side holds the count from its toggle until the answer, so it
  // has settled for two cycles when the synchronized toggle is seen.
  always_ff @(posedge clk)
    if (read_toggle != toggle_seen)
      read_asked <= read_count;

  always_ff @(posedge clk or negedge read_rst_n)
    if (!read_rst_n) begin
      toggle_seen <= 1'b0;
      read_wanted <= 1'b0;
    end else begin
      if (read_toggle != toggle_seen) begin
        toggle_seen <= read_toggle;
        read_wanted <= 1'b1;
      end
      if (read_issue)
        read_wanted <= 1'b0;
    end

  trace_capture_epoch read_epoch_count (
    .clk, .fifo_rst_n, .read_rst_n, .fifo_up (), .read_up (), .epoch (read_epoch)
  );

  // REGISTER ACCESS
  // Decoded in the cycle after the access arrives and answered in the next.
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic [31:0] value;
  logic [2:0]  status;
  logic        writable;
  logic        refused;
  logic [16:0] pointer_chunk;
  logic [17:0] distance;              // from the new read pointer to the write pointer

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
      8'h07: value = {28'd0, flush_pending, state != STOPPED, halted || ring_short, sdram_ready};
      8'h08: value = restarts;
      default: status = 3'd3;
    endcase
    if (access_write && status == 3'd0 && (!writable || refused))
      status = 3'd4;

    pointer_chunk = access_data[25:9];
    distance      = write_chunk >= pointer_chunk ? 18'(write_chunk - pointer_chunk)
                                                 : 18'(write_chunk) + ring_size - 18'(pointer_chunk);
    pointer_write = access && access_write && access_addr == 8'h03 && status == 3'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      access   <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      reg_done <= access;
      access   <= reg_valid;
    end

  // Fields and answers are read only behind the flags above.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata  <= access_write ? '0 : value;
      reg_status <= status;
    end
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_data  <= reg_wdata;
    end
  end

  // RING ROOM
  // A chunk in flight keeps its capture buffer slot until its write returns,
  // and the chunk builder counts it there, so the room leaves out only the
  // chunks written and not read. A returned slot reaches the builder's count
  // at the same edge, so the room takes the return a cycle early. A read
  // pointer write reaches the room at the same edge as the pointer, and a
  // read or a restart a cycle late, which only leaves the room low for that
  // cycle.
  logic [17:0] pointer_wrapped;       // the new read pointer's chunk plus the ring size
  logic [17:0] pointer_room;          // ring less the unread chunks after a pointer write

  always_ff @(posedge clk)
    if (reg_valid)
      pointer_wrapped <= ring_size + 18'(reg_wdata[25:9]);

  always_comb begin
    logic [18:0] ahead;
    ahead = 19'(pointer_chunk) - 19'(write_chunk);
    if (ahead[18])
      pointer_room = pointer_wrapped - 18'(write_chunk);
    else if (ahead != '0)
      pointer_room = 18'(ahead);
    else
      pointer_room = 18'(in_flight) < handed && full ? '0 : ring_size;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ring_room <= '1;
    else begin
      logic [5:0]  near;
      logic [5:0]  most;
      logic [19:0] room;
      near = |pointer_room[17:6] ? 6'd63 : pointer_room[5:0];
      most = near > 6'(in_flight) ? near : 6'(in_flight);
      room = pointer_write ? 20'(most - 6'(slot_return))
                           : 20'(ring_size) - 20'(handed) + 20'(6'(in_flight) - 6'(slot_return));
      ring_room <= room[19] ? '0 : |room[18:5] ? 5'd31 : room[4:0];
    end

  // CONTROL, POINTERS AND COUNTERS
  logic restart_before;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enable         <= 1'b0;
      overwrite      <= 1'b0;
      ring_size      <= RING_MAX;
      captured       <= '0;
      lost           <= '0;
      laps           <= '0;
      restarts       <= '0;
      state          <= STOPPED;
      clear          <= 1'b0;
      flush          <= 1'b0;
      hand_chunk     <= '0;
      write_chunk    <= '0;
      read_chunk     <= '0;
      read_offset    <= '0;
      handed         <= '0;
      in_flight      <= '0;
      wrapped        <= 1'b0;
      queue_write    <= '0;
      queue_read     <= '0;
      queue_count    <= '0;
      restart_before <= 1'b1;
    end else begin
      clear          <= 1'b0;
      flush          <= 1'b0;
      captured       <= captured + 32'(parts_captured);
      lost           <= lost + 32'(parts_lost);
      restart_before <= restart;

      if (access && access_write && status == 3'd0)
        case (access_addr)
          8'h00: begin
            enable    <= access_data[0];
            overwrite <= access_data[1];
            flush     <= access_data[2];
          end
          8'h01: ring_size <= access_data[17:0];
          default: ;
        endcase

      // Closed chunks
      if (chunk_valid)
        queue_write <= queue_write + 4'd1;
      if (hand_over)
        queue_read <= queue_read + 4'd1;
      queue_count <= queue_count + 5'(chunk_valid) - 5'(hand_over);

      case (state)
        STOPPED:
          if (enable) begin
            state       <= RUNNING;
            clear       <= 1'b1;
            hand_chunk  <= '0;
            write_chunk <= '0;
            read_chunk  <= '0;
            read_offset <= '0;
            handed      <= '0;
            wrapped     <= 1'b0;
          end
        RUNNING:
          if (!enable)
            state <= DRAINING;
        default:
          if (!busy && queue_count == '0 && !chunk_valid && in_flight == '0)
            state <= STOPPED;
      endcase

      // Hand-over. In overwrite mode a full ring moves the read pointer on.
      if (hand_over) begin
        hand_chunk <= after(hand_chunk, ring_size);
        if (full) begin
          read_chunk  <= after(read_chunk, ring_size);
          read_offset <= '0;
          laps        <= laps + 32'd1;
        end else
          handed <= handed + 18'd1;
      end

      // Written chunks come back in the order they were handed over.
      in_flight <= in_flight + 5'(hand_over) - 5'(slot_return);
      if (slot_return) begin
        write_chunk <= after(write_chunk, ring_size);
        if (after(write_chunk, ring_size) == '0)
          wrapped <= 1'b1;
      end

      if (read_issue) begin
        if (read_ends_chunk) begin
          read_chunk  <= after(read_chunk, ring_size);
          read_offset <= '0;
          handed      <= handed - 18'd1;
        end else
          read_offset <= read_offset + 9'(read_bytes);
      end

      // A taken read pointer counts the chunks from it to the write pointer
      // as unread, and those in flight after them.
      if (pointer_write) begin
        logic [17:0] unread;
        unread      = distance == '0 ? (18'(in_flight) < handed && full ? ring_size : '0) : distance;
        read_chunk  <= pointer_chunk;
        read_offset <= access_data[8:0];
        handed      <= unread + 18'(in_flight) > ring_size ? ring_size : unread + 18'(in_flight);
      end

      // The eth side was reset: the ring and every stream start again.
      if (restart) begin
        hand_chunk  <= '0;
        write_chunk <= '0;
        read_chunk  <= '0;
        read_offset <= '0;
        handed      <= '0;
        in_flight   <= '0;
        wrapped     <= 1'b0;
        queue_write <= '0;
        queue_read  <= '0;
        queue_count <= '0;
        if (state == DRAINING)
          state <= STOPPED;
      end
      // The command FIFO's trace port also waits for the eth side after a
      // trace reset, so only a flush that starts after it counts.
      if (restart && !restart_before)
        restarts <= restarts + 32'd1;
    end

endmodule

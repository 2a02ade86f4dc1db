// Trace eth side: per-part admission, loss records and 512-byte chunk assembly.
module trace_capture_chunks
  import packer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING FIFO
  input  logic        word_valid,
  input  trace_word_t word,
  output logic        word_ready,
  input  logic        word_flush,         // the FIFO's eth port is in reset

  // CONTROL
  input  logic [31:0] core_time,
  input  logic        capture,            // admit new parts
  input  logic        clear,              // restart every stream
  input  logic        flush,              // close open chunks at part boundaries
  output logic        flush_pending,
  output logic        busy,
  output logic        part_captured,
  output logic [2:0]  parts_lost,

  // CHUNKS FOR THE WRITER
  output logic        chunk_valid,
  output logic [3:0]  chunk_slot,
  output logic [63:0] chunk_header,
  output logic [6:0]  chunk_used,         // words with the header, 2 to 64
  input  logic        chunk_taken,
  input  logic [4:0]  ring_space,         // free ring chunks, 31 meaning 31 or more
  input  logic [9:0]  read_address,       // slot, word
  output logic [63:0] read_data,
  input  logic        slot_return,
  input  logic [3:0]  returned_slot
);

  localparam int SLOTS       = 16;
  localparam int ADMIT_FREE  = 4;          // unreserved slots that admission asks for
  localparam int IDLE_CYCLES = 65536;

  // One-hot, so that a mode is tested on one bit
  typedef enum logic [5:0] {
    IDLE  = 6'b000001,    // between parts
    HELD  = 6'b000010,    // record word 0 held until word 1 gives the part's length
    PASS  = 6'b000100,    // admitted, words written
    DROP  = 6'b001000,    // no room at admission, words counted
    ABORT = 6'b010000,    // buffer ran out mid-part, the rest follows as zero words
    SKIP  = 6'b100000     // started while capture was off
  } mode_e;

  function automatic logic [63:0] swap_bytes(input logic [63:0] value);
    for (int i = 0; i < 8; i++)
      swap_bytes[8*i +: 8] = value[56-8*i +: 8];
  endfunction

  // Tag and frame of a part, record bits 108:77, from its record word 0
  function automatic logic [31:0] part_name(input logic [63:0] word0);
    return 32'(swap_bytes(word0) >> 13);
  endfunction

  typedef struct packed {
    trace_word_t word;
    logic [3:0]  channel;      // one-hot
    logic        payload;      // neither a start nor a lost word
    logic        second;       // record word 1, the word after a start
    logic [14:0] words;        // payload words of the part, on record word 1
  } entry_t;

  // CHANNEL STATE
  mode_e       mode [4];
  logic [3:0]  pass;               // mode is PASS
  logic [3:0]  dropping;           // mode is DROP
  logic [3:0]  held_mode;          // mode is HELD
  logic [3:0]  waiting;            // mode is IDLE or SKIP, between parts
  logic [63:0] held [4];
  logic [14:0] left [4];           // payload words still to write
  logic [15:0] whole [4];          // words of the admitted part with its record
  logic [14:0] owed [4];           // zero words owed after an abort
  logic [3:0]  owing;              // owed is not zero
  logic [14:0] dropped [4];        // words of a dropped part so far
  logic [3:0]  reserve [4];
  logic [3:0]  reserved;           // reserve is not zero
  logic [3:0]  open;
  logic [3:0]  slot [4];
  logic [5:0]  position [4];       // next word of the open chunk, 1 to 63
  logic [6:0]  room_words [4];     // words left in the open chunk, 0 if none
  logic [3:0]  at_end;             // position is 63
  logic [5:0]  first [4];          // word of the first record start, 0 if none
  logic [3:0]  started;            // first is not zero
  logic [31:0] chunk_count [4];
  logic [15:0] quiet [4];          // cycles since the channel's last write
  logic [3:0]  stale;              // quiet for IDLE_CYCLES
  logic [3:0]  flushing;

  always_comb
    for (int c = 0; c < 4; c++)
    begin
      pass[c]      = mode[c][2];
      dropping[c]  = mode[c][3];
      held_mode[c] = mode[c][1];
      waiting[c]   = mode[c][0] || mode[c][5];
    end

  // LOSS ACCUMULATORS
  logic        loss_pending [4];
  logic [23:0] loss_parts [4];
  logic [31:0] loss_bytes [4];
  logic [15:0] loss_tag [4];
  logic [15:0] loss_frame [4];
  logic [31:0] loss_time;

  // INPUT STAGE
  // Two words wait in front of the operation: the one being worked on and the
  // next. The part's payload length and whether a word is record word 1 are
  // worked out as a word enters, from a copy of each channel's last record
  // word 0 (R is record bits 76:60, in bytes 6 to 8, the segment flag bit 121).
  entry_t      current, next;
  logic        current_valid, next_valid;
  entry_t      incoming;
  logic [3:0]  after_start;        // the channel's last word in was a start
  logic [3:0]  record_segment;
  logic [12:0] record_length [4];  // R bits 16:4
  logic [15:0] record_words [4];   // words of the part with its record
  logic [15:0] loss_words [4];     // and with a loss record
  logic [15:0] incoming_record_words;
  logic [15:0] incoming_loss_words;
  logic        consume;
  logic        advance;
  logic        take;

  always_comb begin
    logic [16:0] reserved_bytes;

    incoming.word    = word;
    incoming.channel = 4'b0001 << word.channel;
    incoming.payload = !word.lost && !word.start;
    incoming.second  = incoming.payload && after_start[word.channel];
    reserved_bytes   = {record_length[word.channel], word.data[7:4]};
    incoming.words        = '0;
    incoming_record_words = 16'd2;
    incoming_loss_words   = 16'd4;
    if (record_segment[word.channel]) begin
      incoming.words        = 15'((18'(reserved_bytes) + 18'd11) >> 3);
      incoming_record_words = 16'((18'(reserved_bytes) + 18'd27) >> 3);
      incoming_loss_words   = 16'((18'(reserved_bytes) + 18'd43) >> 3);
    end
  end

  assign word_ready = !next_valid;
  assign take       = word_valid && word_ready;
  assign advance    = consume || !current_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current_valid  <= 1'b0;
      next_valid     <= 1'b0;
      after_start    <= '0;
      record_segment <= '0;
    end else begin
      if (advance) begin
        current_valid <= next_valid || take;
        next_valid    <= 1'b0;
      end else if (take)
        next_valid <= 1'b1;

      if (take && !word.lost) begin
        after_start[word.channel] <= word.start;
        if (word.start)
          record_segment[word.channel] <= word.data[1];
      end
      if (word_flush)
        after_start <= '0;
    end

  // Words and lengths are read only behind their valid flags and modes, so
  // they take no reset.
  always_ff @(posedge clk) begin
    if (advance)
      current <= next_valid ? next : incoming;
    else if (take)
      next <= incoming;

    if (take && incoming.second) begin
      record_words[word.channel] <= incoming_record_words;
      loss_words[word.channel]   <= incoming_loss_words;
    end
    if (take && !word.lost && word.start)
      record_length[word.channel] <= {word.data[52:48], word.data[63:56]};
  end

  // SLOTS
  // Unreserved slots are counted exactly, but a slot taken without a
  // reservation leaves the count a cycle later, so spare compares the count
  // with what leaves it in this cycle and in the next.
  // The slot to open next is the lowest or second lowest free one of a cycle
  // ago, the second if the lowest was opened in the cycle between. A slot
  // returned in that cycle is missed, which the counts allow for.
  logic [SLOTS-1:0] free;
  logic [3:0]       free_slot;
  logic [3:0]       lowest, second;
  logic [3:0]       lowest_free, second_free;
  logic             lowest_taken;
  logic [4:0]       unreserved;
  logic             taken;          // a slot taken without a reservation last cycle
  logic             spare;          // a free slot that no part has reserved

  always_comb begin
    lowest = '0;
    second = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free[s]) begin
        second = lowest;
        lowest = 4'(s);
      end
  end

  assign free_slot = lowest_taken ? second_free : lowest_free;

  // OPERATION
  typedef enum logic [2:0] {
    OP_NONE,
    OP_SEQUENCE,
    OP_INPUT,
    OP_FLUSH,
    OP_FILL,
    OP_CLOSE
  } op_e;

  op_e        op;
  op_e        op_before;           // a cycle earlier
  logic       doing_sequence, doing_input, doing_fill, doing_close, doing_flush;
  logic [3:0] sequence_channel;     // one-hot by operation, the channel worked on
  logic [3:0] input_channel;
  logic [3:0] input_payload;        // and the word is a payload word
  logic [3:0] fill_channel;
  logic [3:0] close_channel;
  logic [3:0] flush_channel;
  logic [2:0] step;                // of a part's sequence
  logic [2:0] step_next;
  logic       sequence_loss;       // the sequence writes a loss record
  logic       sequence_end;        // registered, from the step and loss it follows
  logic       sequence_consume;
  logic       sequence_write;      // the step writes a record word
  logic       write_start;         // a record begins with this word

  // ADMISSION
  // A part is decided when its record's second word is being worked on and
  // its length is known. It is admitted while at least ADMIT_FREE slots are
  // free and unreserved and the ring has room beyond the buffered chunks for
  // the slot it reserves and one more. It reserves one slot if its record
  // words, and a loss record if one is due, do not fit in its channel's open
  // chunk, and takes the rest as it goes, since the SDRAM drains the buffer
  // faster than the trace fills it. The three steps of the decision write
  // nothing, so the counts they read stay still.
  logic [1:0]  channel;
  logic        current_loss;
  logic [15:0] channel_beyond [4];  // words that need new slots, signed
  logic [4:0]  channel_need [4];
  logic [3:0]  channel_fits;        // the part may be admitted
  logic signed [6:0] ring_left;     // ring room less the buffered and reserved slots
  logic [4:0]  need;
  logic        fits;
  logic [4:0]  need_slots;
  logic        admitted;
  logic        admitting;          // step 3 of an admitted part

  assign channel = current.word.channel;

  always_comb begin
    current_loss = 1'b0;
    need         = '0;
    fits         = 1'b0;
    for (int c = 0; c < 4; c++)
      if (current.channel[c]) begin
        current_loss = loss_pending[c];
        need         = channel_need[c];
        fits         = channel_fits[c];
      end
  end

  // The ring's room with and without a reservation, so the fit is a choice
  // rather than a comparison
  logic [1:0] ring_at_least;

  always_comb
    for (int k = 0; k < 2; k++)
      ring_at_least[k] = ring_left > $signed(7'(k));

  function automatic logic [4:0] slots_for(input logic [15:0] words);
    return (words[15] || words == '0) ? 5'd0 : 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++)
      channel_beyond[c] <= (loss_pending[c] ? loss_words[c] : record_words[c]) - 16'(room_words[c]);
    ring_left <= 7'(ring_space) + 7'(unreserved) - 7'(SLOTS);
    for (int c = 0; c < 4; c++)
      channel_need[c] <= slots_for(channel_beyond[c]);
    need_slots <= need;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      channel_fits   <= '0;
      admitted       <= 1'b0;
      sequence_write <= 1'b0;
      write_start    <= 1'b0;
      admitting      <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++)
        channel_fits[c] <= unreserved >= 5'(ADMIT_FREE) && ring_at_least[1'(slots_for(channel_beyond[c]))];
      if (doing_sequence && step == 3'd2)
        admitted <= fits;
      sequence_write <= (doing_sequence ? !sequence_consume && step >= 3'd2 : step >= 3'd3) &&
                        (doing_sequence && step == 3'd2 ? fits : admitted);
      admitting <= doing_sequence && step == 3'd2 && fits;
      write_start <= doing_sequence && !sequence_consume && (step == 3'd2 || step == 3'd4 && sequence_loss);
    end

  // OPERATION CHOICE
  // The operation of each cycle is chosen in the cycle before, from registers
  // only. A part runs as a sequence on its record word 1: three steps to
  // decide, then its loss record if one is due and record words 0 and 1, one
  // a cycle. Every other word takes one input operation. The next word's
  // choice is made both ways and picked by whether this cycle consumes the
  // current word. Two hazards cost a cycle without an operation instead: a
  // record word 1 right behind its start word waits for the channel's mode,
  // and any word waits a cycle after a flush, fill or close.
  logic [3:0] idle_channel;         // one-hot
  logic [1:0] idle_index;
  op_e        idle_choice;
  logic [1:0] idle_pick;
  logic [3:0] boundary;

  always_comb begin
    sequence_consume = step == 3'd3 && !admitted || sequence_end && admitted;
    consume          = doing_input || doing_sequence && sequence_consume;
    step_next        = sequence_consume ? 3'd0 : step + 3'd1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (sequence_end == (step == (sequence_loss ? 3'd6 : 3'd4)))
        else $error("trace chunks: sequence end %b at step %0d, loss %b", sequence_end, step, sequence_loss);
      for (int c = 0; c < 4; c++)
        assert (started[c] == (first[c] != '0))
          else $error("trace chunks: channel %0d started %b with first record at %0d", c, started[c], first[c]);
    end
`endif

  // Flush, fill and close, worked out every cycle and used only after two
  // cycles without an operation, so nothing they depend on has changed.
  always_comb begin
    logic       fill_found, close_found, flush_found;
    logic [1:0] fill_pick, close_pick, flush_pick;

    for (int c = 0; c < 4; c++)
      boundary[c] = waiting[c] && !owing[c];

    fill_found  = 1'b0;
    fill_pick   = '0;
    close_found = 1'b0;
    close_pick  = '0;
    flush_found = 1'b0;
    flush_pick  = '0;
    for (int c = 3; c >= 0; c--) begin
      if (owing[c] && (open[c] || spare)) begin
        fill_found = 1'b1;
        fill_pick  = 2'(c);
      end
      if (open[c] && boundary[c] && (flushing[c] || !capture || stale[c])) begin
        close_found = 1'b1;
        close_pick  = 2'(c);
      end
      if (!waiting[c]) begin
        flush_found = 1'b1;
        flush_pick  = 2'(c);
      end
    end

    idle_choice = OP_NONE;
    idle_pick   = '0;
    if (word_flush) begin
      if (flush_found) begin
        idle_choice = OP_FLUSH;
        idle_pick   = flush_pick;
      end
    end else if (fill_found) begin
      idle_choice = OP_FILL;
      idle_pick   = fill_pick;
    end else if (close_found) begin
      idle_choice = OP_CLOSE;
      idle_pick   = close_pick;
    end
  end

  op_e        idle_waiting;
  logic [1:0] idle_waiting_pick;
  op_e        stay_choice, move_choice, op_next;
  logic [3:0] next_channel;         // of the word worked on next
  logic       next_payload;
  logic       stay_second, move_second;

  always_comb begin
    stay_second = 1'b0;
    move_second = 1'b0;
    for (int c = 0; c < 4; c++) begin
      stay_second |= current.channel[c] && held_mode[c];
      move_second |= next.channel[c] && held_mode[c];
    end

    stay_choice = !current_valid ? OP_NONE :
                  current.second && stay_second ? OP_SEQUENCE : OP_INPUT;
    move_choice = !next_valid || next.second && current.word.start ? OP_NONE :
                  next.second && move_second ? OP_SEQUENCE : OP_INPUT;

    if (doing_flush || doing_fill || doing_close)
      op_next = OP_NONE;
    else if (doing_sequence && !sequence_consume)
      op_next = OP_SEQUENCE;
    else if (op == OP_NONE && op_before == OP_NONE && idle_waiting != OP_NONE)
      op_next = idle_waiting;
    else if (consume)
      op_next = move_choice;
    else
      op_next = stay_choice;
    next_channel = consume ? next.channel : current.channel;
    next_payload = consume ? next.payload : current.payload;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op                <= OP_NONE;
      op_before         <= OP_NONE;
      doing_sequence    <= 1'b0;
      doing_input       <= 1'b0;
      doing_fill        <= 1'b0;
      doing_close       <= 1'b0;
      doing_flush       <= 1'b0;
      sequence_channel  <= '0;
      input_channel     <= '0;
      input_payload     <= '0;
      fill_channel      <= '0;
      close_channel     <= '0;
      flush_channel     <= '0;
      idle_waiting      <= OP_NONE;
      idle_waiting_pick <= '0;
      idle_channel      <= '0;
      idle_index        <= '0;
    end else begin
      op                <= op_next;
      op_before         <= op;
      doing_sequence    <= op_next == OP_SEQUENCE;
      doing_input       <= op_next == OP_INPUT;
      doing_fill        <= op_next == OP_FILL;
      doing_close       <= op_next == OP_CLOSE;
      doing_flush       <= op_next == OP_FLUSH;
      sequence_channel  <= op_next == OP_SEQUENCE ? next_channel : 4'd0;
      input_channel     <= op_next == OP_INPUT ? next_channel : 4'd0;
      input_payload     <= op_next == OP_INPUT && next_payload ? next_channel : 4'd0;
      fill_channel      <= op_next == OP_FILL ? 4'b0001 << idle_waiting_pick : 4'd0;
      close_channel     <= op_next == OP_CLOSE ? 4'b0001 << idle_waiting_pick : 4'd0;
      flush_channel     <= op_next == OP_FLUSH ? 4'b0001 << idle_waiting_pick : 4'd0;
      idle_waiting      <= idle_choice;
      idle_waiting_pick <= idle_pick;
      idle_channel      <= 4'b0001 << idle_waiting_pick;
      idle_index        <= idle_waiting_pick;
    end

  // WRITES
  // Each channel's write is worked out from its own registers, so no choice of
  // channel stands in front of the state it updates.
  logic [3:0] sequencing;           // the channel's part sequence runs
  logic [3:0] starting;            // the channel's record word 0 is worked on
  logic [3:0] input_word;          // a payload word of the channel is worked on
  logic [3:0] finished;            // the channel's part is captured whole
  logic [3:0] room;                // the channel may write a word
  logic [3:0] write;
  logic [3:0] stopped;             // an admitted part finds no room
  logic [3:0] allocate;
  logic [3:0] chunk_full;
  logic [63:0] write_data;

  always_comb
    for (int c = 0; c < 4; c++) begin
      sequencing[c]   = sequence_channel[c];
      starting[c]   = input_channel[c] && current.word.start && !current.word.lost;
      input_word[c] = input_payload[c];
      room[c]       = open[c] || reserved[c] || spare;
      write[c]      = input_word[c] && pass[c] && room[c] ||
                      sequence_channel[c] && sequence_write ||
                      fill_channel[c];
      stopped[c]    = input_word[c] && pass[c] && !room[c];
      allocate[c]   = write[c] && !open[c];
      chunk_full[c] = write[c] && open[c] && at_end[c];
      finished[c]   = input_word[c] && pass[c] && room[c] && current.word.last ||
                      sequencing[c] && sequence_end && admitted && current.word.last;
    end

  // The record words of the part in sequence are copied every cycle from its
  // channel. They stand still from step 0 on, so the copies are a cycle old
  // when written.
  logic [63:0] copy_loss_first, copy_loss_second, copy_held;
  logic        write_loss_first, write_loss_second, write_held, write_current;

  always_ff @(posedge clk) begin
    copy_loss_first  <= swap_bytes({8'h40, loss_parts[channel], loss_bytes[channel]});
    copy_loss_second <= swap_bytes({loss_tag[channel], loss_frame[channel], loss_time});
    copy_held        <= held[channel];
  end

  always_comb begin
    write_loss_first  = doing_sequence && sequence_loss && step == 3'd3;
    write_loss_second = doing_sequence && sequence_loss && step == 3'd4;
    write_held        = doing_sequence && step == (sequence_loss ? 3'd5 : 3'd3);
    write_current     = doing_input || doing_sequence && step == (sequence_loss ? 3'd6 : 3'd4);
    write_data        = copy_loss_first & {64{write_loss_first}} |
                        copy_loss_second & {64{write_loss_second}} |
                        copy_held & {64{write_held}} |
                        current.word.data & {64{write_current}};
  end

  // SLOT RAM
  // Written a cycle after the choice. A chunk reaches the writer three cycles
  // after its last word, so the write has landed by then.
  (* ram_style = "block" *) logic [63:0] memory [SLOTS * 64];
  logic        memory_write;
  logic [9:0]  memory_address;
  logic [63:0] memory_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      memory_write <= 1'b0;
    else
      memory_write <= write != '0;

  always_ff @(posedge clk) begin
    memory_data <= write_data;
    for (int c = 0; c < 4; c++)
      if (doing_fill ? idle_channel[c] : current.channel[c])
        memory_address <= open[c] ? {slot[c], position[c]} : {free_slot, 6'd1};
  end

  always_ff @(posedge clk)
    if (memory_write)
      memory[memory_address] <= memory_data;

  always_ff @(posedge clk)
    read_data <= memory[read_address];

  // CHUNK QUEUE
  // Every slot is free, open or queued once, so the queue cannot overflow. A
  // closed chunk's slot, position, first record and count are read a cycle
  // later into its entry with the header, and the count and first record
  // start again only after that. The entry enters the queue a cycle later
  // still, so the queue's write enable and data come straight from registers
  // and not through the choice of channel.
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [3:0]  closed;             // one-hot, closed a cycle ago
  logic        closed_full;
  logic        staged;             // an entry waits for the queue
  logic [74:0] staged_entry;
  logic [1:0]  queue_channel;
  logic [3:0]  queue_slot;
  logic [6:0]  queue_used;
  logic [5:0]  queue_first;
  logic        queue_started;
  logic [31:0] queue_number;
  logic [74:0] queue_entry [SLOTS];
  logic [15:0] queue_offset;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      closed      <= '0;
      closed_full <= 1'b0;
      staged      <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++)
        closed[c] <= chunk_full[c] || close_channel[c];
      closed_full <= chunk_full != '0;
      staged      <= closed != '0;
    end

  // Closed is one-hot, so the channel's fields are merged rather than chosen.
  logic [5:0] queue_position;

  always_comb begin
    queue_channel  = '0;
    queue_slot     = '0;
    queue_position = '0;
    queue_first    = '0;
    queue_started  = 1'b0;
    queue_number   = '0;
    for (int c = 0; c < 4; c++) begin
      queue_channel  |= 2'(c) & {2{closed[c]}};
      queue_slot     |= slot[c] & {4{closed[c]}};
      queue_position |= position[c] & {6{closed[c]}};
      queue_first    |= first[c] & {6{closed[c]}};
      queue_started  |= started[c] && closed[c];
      queue_number   |= chunk_count[c] & {32{closed[c]}};
    end
    queue_used   = closed_full ? 7'd64 : 7'(queue_position);
    queue_offset = queue_started ? {7'd0, queue_first, 3'd0} : 16'hFFFF;
  end

  always_ff @(posedge clk)
    staged_entry <= {queue_slot, queue_used, swap_bytes({8'h7C, 6'd0, queue_channel, queue_offset, queue_number})};

  always_ff @(posedge clk)
    if (staged)
      queue_entry[queue_write] <= staged_entry;

  // The queue's head reaches the writer from registers, because the writer
  // sits by the SDRAM sequencer, away from the buffer. The writer's take
  // arrives a cycle after its start and the head follows two cycles later,
  // while the writer is still busy with the chunk it took.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      chunk_valid <= 1'b0;
    else
      chunk_valid <= queue_count != '0;

  always_ff @(posedge clk)
    {chunk_slot, chunk_used, chunk_header} <= queue_entry[queue_read];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (staged)
        queue_write <= queue_write + 4'd1;
      if (chunk_taken)
        queue_read <= queue_read + 4'd1;
      queue_count <= queue_count + 5'(staged) - 5'(chunk_taken);
    end

  // LOSSES
  // A loss is noted in the cycle of its operation, its byte count is worked
  // out in the next from the channel's registers, which by then hold the
  // dropped word, and it reaches the accumulators in the third. That is still
  // before the channel's next part is decided.
  logic        event_valid;
  logic        event_part;           // a part lost, not only bytes
  logic [1:0]  event_channel;
  logic        event_start;          // named by the word, a record word 0
  logic        event_data;           // bytes from the lost word
  logic        event_whole;          // an admitted part's bytes
  logic        event_dropped;        // the words dropped so far
  logic        event_sixteen;        // a record alone
  logic        event_flush;
  logic        noted_valid;
  logic        noted_part;
  logic [1:0]  noted_channel;
  logic        noted_start;
  logic [31:0] noted_low;
  logic        noted_lost;
  logic [31:0] noted_bytes;
  logic        noted_whole;
  logic        noted_dropped;
  logic        noted_sixteen;
  logic        noted_flush;
  logic [31:0] flush_amount [4];     // bytes a flush would count
  logic        loss_valid;
  logic        loss_part;
  logic [1:0]  loss_channel;
  logic [31:0] loss_amount;
  logic [31:0] loss_name;

  always_comb begin
    event_valid   = 1'b0;
    event_part    = 1'b1;
    event_channel = doing_flush ? idle_index : channel;
    event_start   = 1'b0;
    event_data    = 1'b0;
    event_whole   = 1'b0;
    event_dropped = 1'b0;
    event_sixteen = 1'b0;
    event_flush   = 1'b0;
    case (op)
      OP_INPUT:
        if (current.word.lost) begin
          event_valid = capture;
          event_data  = 1'b1;
        end else if (current.word.start) begin
          event_valid = capture && (owing & current.channel) != '0;
          event_start = 1'b1;
        end else if (stopped != '0) begin
          event_valid = 1'b1;
          event_whole = 1'b1;
        end else if ((input_word & dropping) != '0 && current.word.last) begin
          event_valid   = 1'b1;
          event_part    = 1'b0;
          event_dropped = 1'b1;
        end
      OP_SEQUENCE: begin
        event_valid   = step == 3'd3 && !admitted;
        event_sixteen = current.word.last;
      end
      OP_FLUSH: begin
        event_valid = 1'b1;
        event_part  = ((held_mode | pass) & idle_channel) != '0;
        event_flush = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      noted_valid <= 1'b0;
      loss_valid  <= 1'b0;
    end else begin
      noted_valid <= event_valid;
      loss_valid  <= noted_valid;
    end

  // The event's fields are read only behind its valid flags.
  always_ff @(posedge clk) begin
    noted_part    <= event_part;
    noted_channel <= event_channel;
    noted_start   <= event_start;
    noted_low     <= current.word.data[31:0];
    noted_lost    <= event_data;
    noted_bytes   <= current.word.data[63:32];
    noted_whole   <= event_whole;
    noted_dropped <= event_dropped;
    noted_sixteen <= event_sixteen;
    noted_flush   <= event_flush;

    for (int c = 0; c < 4; c++)
      case (mode[c])
        HELD:    flush_amount[c] <= 32'd16;
        PASS:    flush_amount[c] <= {13'd0, whole[c], 3'd0};
        DROP:    flush_amount[c] <= {14'd0, dropped[c], 3'd0};
        default: flush_amount[c] <= '0;
      endcase

    loss_part    <= noted_part;
    loss_channel <= noted_channel;
    if (noted_lost)
      loss_name <= {noted_low[15:0], noted_low[31:16]};
    else if (noted_start)
      loss_name <= part_name({noted_bytes, noted_low});
    else
      loss_name <= part_name(held[noted_channel]);
    loss_amount  <= noted_bytes & {32{noted_lost}} |
                    {13'd0, whole[noted_channel], 3'd0} & {32{noted_whole}} |
                    {14'd0, dropped[noted_channel], 3'd0} & {32{noted_dropped}} |
                    32'd16 & {32{noted_sixteen}} |
                    flush_amount[noted_channel] & {32{noted_flush}};
  end

  // RESERVATIONS
  // Slots come back to the count when a part ends, is stopped or is flushed
  // with its reservation unused, a channel at a time. The reservation is
  // cleared a cycle after the part ends, when the channel cannot write, and
  // returned and released slots reach the count a cycle later still. Both
  // delays only leave the count too low.
  logic [3:0] release_channel;      // one-hot
  logic [3:0] releasing;            // one-hot, a cycle after the part ended
  logic [4:0] released;
  logic [4:0] returning;
  logic       taking;
  logic [4:0] removed;

  always_comb begin
    for (int c = 0; c < 4; c++)
      release_channel[c] = input_word[c] && pass[c] && (!room[c] || current.word.last) ||
                           sequencing[c] && sequence_end && admitted && current.word.last ||
                           flush_channel[c];
    released = '0;
    for (int c = 0; c < 4; c++)
      if (releasing[c])
        released = 5'(reserve[c]);
    taking = 1'b0;
    for (int c = 0; c < 4; c++)
      taking |= allocate[c] && !reserved[c];
    taking &= !admitting;
    removed = admitting ? need_slots : 5'(taken);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      unreserved <= 5'(SLOTS);
      releasing  <= '0;
      returning  <= '0;
      taken      <= 1'b0;
      spare      <= 1'b1;
    end else begin
      unreserved <= unreserved + returning - removed;
      releasing  <= release_channel;
      returning  <= 5'(slot_return) + released;
      taken      <= taking;
      spare      <= taking ? 6'(unreserved) > 6'(removed) + 6'd1 : unreserved > removed;
    end

  // STATE UPDATE
  logic [3:0] active;

  always_comb
    for (int c = 0; c < 4; c++)
      active[c] = !waiting[c] || owing[c];

  assign busy          = free != '1 || active != '0;
  assign flush_pending = flushing != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode          <= '{default: IDLE};
      owing         <= '0;
      at_end        <= '0;
      reserve       <= '{default: '0};
      reserved      <= '0;
      open          <= '0;
      room_words    <= '{default: '0};
      first         <= '{default: '0};
      started       <= '0;
      chunk_count   <= '{default: '0};
      quiet         <= '{default: '0};
      stale         <= '0;
      flushing      <= '0;
      loss_pending  <= '{default: 1'b0};
      loss_parts    <= '{default: '0};
      loss_bytes    <= '{default: '0};
      free          <= '1;
      lowest_free   <= '0;
      second_free   <= 4'd1;
      lowest_taken  <= 1'b0;
      step          <= '0;
      sequence_loss <= 1'b0;
      sequence_end  <= 1'b0;
      part_captured <= 1'b0;
      parts_lost    <= '0;
    end else begin
      // Slot bookkeeping
      if (allocate != '0)
        free[free_slot] <= 1'b0;
      if (slot_return)
        free[returned_slot] <= 1'b1;
      lowest_free  <= lowest;
      second_free  <= second;
      lowest_taken <= allocate != '0 && free_slot == lowest;

      for (int c = 0; c < 4; c++) begin
        if (open[c] && quiet[c] != 16'(IDLE_CYCLES - 1))
          quiet[c] <= quiet[c] + 16'd1;
        stale[c] <= quiet[c] == 16'(IDLE_CYCLES - 1) && !write[c];
      end

      for (int c = 0; c < 4; c++)
        if (releasing[c]) begin
          reserve[c]  <= '0;
          reserved[c] <= 1'b0;
        end

      // Chunk filling
      for (int c = 0; c < 4; c++)
        if (write[c]) begin
          if (allocate[c] && reserved[c]) begin
            reserve[c]  <= reserve[c] - 4'd1;
            reserved[c] <= reserve[c] != 4'd1;
          end
          open[c]       <= !chunk_full[c];
          room_words[c] <= open[c] ? room_words[c] - 7'd1 : 7'd62;
          at_end[c]     <= open[c] && position[c] == 6'd62;
          quiet[c]      <= '0;
        end

      // A closed chunk's first record is read by the queue a cycle later, so
      // it starts again then, unless the channel opens its next chunk.
      for (int c = 0; c < 4; c++) begin
        if (closed[c]) begin
          first[c]       <= '0;
          started[c]     <= 1'b0;
          chunk_count[c] <= chunk_count[c] + 32'd1;
        end
        if (allocate[c]) begin
          first[c]   <= write_start ? 6'd1 : 6'd0;
          started[c] <= write_start;
        end else if (write[c] && write_start && !started[c]) begin
          first[c]   <= position[c];
          started[c] <= 1'b1;
        end
      end

      for (int c = 0; c < 4; c++)
        if (close_channel[c]) begin
          open[c]       <= 1'b0;
          room_words[c] <= '0;
          flushing[c]   <= 1'b0;
        end

      for (int c = 0; c < 4; c++)
        if (flushing[c] && boundary[c] && !open[c])
          flushing[c] <= 1'b0;

      // Part sequence
      if (doing_sequence) begin
        step         <= step_next;
        sequence_end <= step_next == ((step == 3'd0 ? current_loss : sequence_loss) ? 3'd6 : 3'd4);
        if (step == 3'd0)
          sequence_loss <= current_loss;
      end

      // Channel modes, one-hot by the channel worked on
      for (int c = 0; c < 4; c++) begin
        if (sequencing[c] && step == 3'd3) begin
          if (admitted) begin
            mode[c]     <= PASS;
            reserve[c]  <= 4'(need_slots) - 4'(allocate[c]);
            reserved[c] <= 4'(need_slots) != 4'(allocate[c]);
          end else
            mode[c] <= current.word.last ? IDLE : DROP;
        end

        // The loss record is written, so the accumulators start again.
        if (sequencing[c] && sequence_loss && step == 3'd4) begin
          loss_pending[c] <= 1'b0;
          loss_parts[c]   <= '0;
          loss_bytes[c]   <= '0;
        end

        if (sequencing[c] && sequence_end && admitted && current.word.last)
          mode[c] <= IDLE;

        if (starting[c]) begin
          if (!capture)
            mode[c] <= SKIP;
          else if (owing[c])
            mode[c] <= DROP;
          else
            mode[c] <= HELD;
        end

        if (input_word[c] && current.word.last)
          mode[c] <= IDLE;

        // Out of slots mid-part: the rest of the part becomes zero words.
        if (stopped[c]) begin
          if (!current.word.last)
            mode[c] <= ABORT;
          owing[c] <= left[c] != '0;
        end

        // The core side was reset: parts in flight end here, a channel a cycle.
        if (flush_channel[c]) begin
          if (pass[c])
            owing[c] <= left[c] != '0;
          mode[c] <= IDLE;
        end

        if (fill_channel[c] && owed[c] == 15'd1)
          owing[c] <= 1'b0;
      end

      part_captured <= finished != '0;

      if (flush)
        flushing <= '1;

      if (clear) begin
        chunk_count  <= '{default: '0};
        loss_pending <= '{default: 1'b0};
        loss_parts   <= '{default: '0};
        loss_bytes   <= '{default: '0};
        flushing     <= '0;
      end

      // Losses reach the accumulators a cycle late, before the channel's next
      // part can be decided.
      for (int c = 0; c < 4; c++)
        if (loss_valid && loss_channel == 2'(c)) begin
          if (loss_part) begin
            loss_pending[c] <= 1'b1;
            loss_parts[c]   <= loss_parts[c] + 24'd1;
          end
          loss_bytes[c] <= loss_bytes[c] + loss_amount;
        end

      parts_lost <= 3'(loss_valid && loss_part);
    end

  // Part and chunk fields are read only in the modes and states that wrote
  // them, so they take no reset.
  always_ff @(posedge clk) begin
    if (doing_sequence && step == 3'd0)
      loss_time <= core_time;

    for (int c = 0; c < 4; c++) begin
      if (write[c]) begin
        position[c] <= open[c] ? position[c] + 6'd1 : 6'd2;
        if (allocate[c])
          slot[c] <= free_slot;
      end

      if (sequencing[c] && step == 3'd3) begin
        if (admitted) begin
          left[c]  <= current.words;
          whole[c] <= record_words[c];
        end else
          dropped[c] <= 15'd2;
      end

      if (starting[c]) begin
        held[c] <= current.word.data;
        if (capture && owing[c])
          dropped[c] <= 15'd1;
      end

      if (input_word[c] && dropping[c])
        dropped[c] <= dropped[c] + 15'd1;

      if (write[c] && input_word[c])
        left[c] <= left[c] - 15'd1;

      if (stopped[c] || flush_channel[c] && pass[c])
        owed[c] <= left[c];
      if (fill_channel[c])
        owed[c] <= owed[c] - 15'd1;

      if (loss_valid && loss_channel == 2'(c) && loss_part && !loss_pending[c])
        {loss_tag[c], loss_frame[c]} <= loss_name;
    end
  end

endmodule

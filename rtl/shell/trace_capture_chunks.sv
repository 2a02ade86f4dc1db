// Trace chunk builder on core_clk: part admission, loss records and chunk filling.
module trace_capture_chunks
  import packer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TRACE PORT
  input  logic        trace_valid,
  input  trace_word_t trace_word,
  input  logic        core_in_reset,      // control domain
  input  logic [31:0] core_time,

  // CONTROL
  input  logic        capture,            // admit new parts
  input  logic        clear,              // restart every stream
  input  logic        restart,            // the eth side was reset, level
  input  logic        overwrite,
  input  logic [4:0]  ring_room,          // chunks free in the ring, 31 meaning 31 or more
  input  logic        flush,              // close open chunks at part boundaries
  output logic        flush_pending,
  output logic        busy,
  output logic [1:0]  parts_captured,
  output logic [3:0]  parts_lost,

  // CLOSED CHUNKS
  output logic        chunk_valid,
  output logic [3:0]  chunk_slot,
  output logic [1:0]  chunk_channel,
  output logic [15:0] chunk_offset,       // byte offset of the first record, 0xFFFF if none
  output logic [31:0] chunk_number,
  output logic [5:0]  chunk_used,         // stream words, 1 to 63
  input  logic        slot_return,
  input  logic [3:0]  returned_slot,

  // CHUNK BUFFER, ONE WRITE PORT PER BANK
  output logic [1:0]  bank_write,
  output logic [8:0]  bank_address [2],
  output logic [63:0] bank_data [2]
);

  localparam int SLOTS       = 16;
  localparam int ADMIT_FREE  = 3;           // unreserved slots that admission asks for
  localparam int LAST        = 62;          // last stream word of a chunk
  localparam int QUEUE       = 4;           // port words waiting per channel

  typedef enum logic [1:0] {
    IDLE,                 // between parts
    HELD,                 // record word 0 held until word 1 gives the part's length
    PASS,                 // admitted, words queued
    IGNORE                // dropped, skipped or cut short: words ignored to the part's end
  } mode_e;

  typedef enum logic [2:0] {
    NONE,
    LOSS_FIRST,
    LOSS_SECOND,
    QUEUED_FIRST,
    QUEUED_SECOND,
    ZERO
  } item_e;

  function automatic logic [63:0] swap_bytes(input logic [63:0] value);
    for (int i = 0; i < 8; i++)
      swap_bytes[8*i +: 8] = value[56-8*i +: 8];
  endfunction

  // Tag and frame of a part, record bits 108:77, from its record word 0
  function automatic logic [31:0] part_name(input logic [63:0] word0);
    return 32'(swap_bytes(word0) >> 13);
  endfunction

  // PORT REGISTER
  // The core's reset can change the port's word in the cycle in which it is
  // taken. The reset's synchronized state ends every part that such a word
  // could reach before it is written.
  logic        port_valid;
  trace_word_t port_word;
  logic        core_reset_seen;
  logic        core_reset_before;
  logic        core_flush;            // first cycle of a core reset
  logic        restart_before;
  logic        restart_start;

  cdc_sync core_reset_sync (.clk, .rst_n, .d(core_in_reset), .q(core_reset_seen));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_valid        <= 1'b0;
      core_reset_before <= 1'b0;
      restart_before    <= 1'b0;
    end else begin
      port_valid        <= trace_valid;
      core_reset_before <= core_reset_seen;
      restart_before    <= restart;
    end

  always_ff @(posedge clk)
    port_word <= trace_word;

  assign core_flush    = core_reset_seen && !core_reset_before;
  assign restart_start = restart && !restart_before;

  // CHANNEL STATE
  mode_e       mode [4];
  logic [63:0] held [4];
  logic [3:0]  doomed;                 // started while zero words were owed
  logic [15:0] whole [4];              // words of the admitted part with its record
  logic [15:0] remain [4];             // of those, not yet in the buffer
  logic [1:0]  loss_due [4];           // loss record words still to write
  logic [2:0]  ahead [4];              // queued words of the last part before record word 0
  logic [3:0]  held_queued;            // record word 0 of an undecided part is queued
  logic [63:0] queue [4][QUEUE];
  logic [3:0]  queue_start [4];        // the queued word begins a record
  logic [1:0]  queue_head [4];
  logic [2:0]  queue_count [4];
  logic [15:0] owed [4];               // zero words owed after a cut
  logic [3:0]  open;
  logic [3:0]  slot [4];
  logic [5:0]  position [4];           // next stream word of the open chunk
  logic [3:0]  bank;                   // bank of the channel's next word
  logic [31:0] number [4];             // chunk count of the stream
  logic [3:0]  first_valid;
  logic [5:0]  first [4];              // stream word of the first record start
  logic [14:0] quiet [4];              // cycles since the channel's last write
  logic [1:0]  reserve [4];            // slots reserved by admitted parts
  logic [3:0]  flushing;

  // LOSS ACCUMULATORS
  logic [3:0]  loss_pending;
  logic [23:0] loss_parts [4];
  logic [31:0] loss_bytes [4];
  logic [31:0] loss_name [4];

  // The loss record of an admitted part, as it was when the part was admitted
  logic [23:0] record_parts [4];
  logic [31:0] record_bytes [4];
  logic [31:0] record_name [4];
  logic [31:0] record_time [4];

  // CLOSED CHUNKS WAITING FOR THE RING
  logic [3:0]  closed;
  logic [3:0]  closed_slot [4];
  logic [15:0] closed_offset [4];
  logic [31:0] closed_number [4];
  logic [5:0]  closed_used [4];

  // SLOTS
  logic [SLOTS-1:0] free;
  logic [3:0]       free_slot;
  logic [4:0]       unreserved;          // free slots that no part has reserved
  logic             spare;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free[s])
        free_slot = 4'(s);
  end

  assign spare = unreserved != '0;

  // ITEMS
  // A channel writes its queued words in order, with an admitted part's loss
  // record ahead of its record word 0 and, after a part is cut short, its
  // zero words. Record word 0 waits in the queue until the part is decided.
  // The first two words are offered each cycle.
  item_e       item [4][2];
  logic [1:0]  offered [4];
  logic [63:0] item_data [4][2];
  logic        item_start [4][2];      // a record begins with the word
  logic        item_part [4][2];       // a word of a part, not of a loss record

  always_comb
    for (int c = 0; c < 4; c++) begin
      logic [2:0] usable;              // queued words that may be written
      usable     = mode[c] == HELD ? ahead[c] : queue_count[c];
      item[c][0] = NONE;
      item[c][1] = NONE;
      if (loss_due[c] != '0 && ahead[c] == '0) begin
        item[c][0] = loss_due[c] == 2'd2 ? LOSS_FIRST : LOSS_SECOND;
        item[c][1] = loss_due[c] == 2'd2 ? LOSS_SECOND : usable != '0 ? QUEUED_FIRST : owed[c] != '0 ? ZERO : NONE;
      end else if (loss_due[c] != '0 && ahead[c] == 3'd1) begin
        item[c][0] = QUEUED_FIRST;
        item[c][1] = LOSS_FIRST;
      end else if (usable != '0) begin
        item[c][0] = QUEUED_FIRST;
        item[c][1] = usable > 3'd1 ? QUEUED_SECOND : NONE;
      end else if (owed[c] != '0) begin
        item[c][0] = ZERO;
        item[c][1] = owed[c] > 16'd1 ? ZERO : NONE;
      end
      offered[c] = item[c][1] != NONE ? 2'd2 : item[c][0] != NONE ? 2'd1 : 2'd0;

      for (int i = 0; i < 2; i++) begin
        logic [1:0] index;
        index = queue_head[c] + 2'(item[c][i] == QUEUED_SECOND);
        case (item[c][i])
          LOSS_FIRST:                  item_data[c][i] = swap_bytes({8'h40, record_parts[c], record_bytes[c]});
          LOSS_SECOND:                 item_data[c][i] = swap_bytes({record_name[c], record_time[c]});
          QUEUED_FIRST, QUEUED_SECOND: item_data[c][i] = queue[c][index];
          default:                     item_data[c][i] = '0;
        endcase
        item_start[c][i] = item[c][i] == LOSS_FIRST ||
                           (item[c][i] == QUEUED_FIRST || item[c][i] == QUEUED_SECOND) && queue_start[c][index];
        item_part[c][i]  = item[c][i] == QUEUED_FIRST || item[c][i] == QUEUED_SECOND;
      end
    end

  // WRITES
  // Each bank takes one word a cycle and one slot is opened a cycle. Channels
  // that can write two words are served first, so a loss record and a
  // record's first words never wait long behind single words.
  logic [1:0]  written [4];            // words each channel writes
  logic [3:0]  opening;                // the channel opens a slot
  logic [3:0]  cut;                    // the part runs out of slots
  logic [3:0]  alloc_first;            // the first word opens a slot
  logic [3:0]  alloc_second;           // the second word opens a slot
  logic [3:0]  stalled;                // the chunk would close while its last close waits
  logic [3:0]  single;                 // only one word may be written
  logic [3:0]  has_slot;               // a slot may be opened for the channel

  always_comb begin
    logic [1:0] bank_taken;
    logic       slot_taken;

    bank_taken = '0;
    slot_taken = 1'b0;
    opening    = '0;
    cut        = '0;
    for (int c = 0; c < 4; c++) begin
      written[c]      = '0;
      alloc_first[c]  = !open[c];
      alloc_second[c] = open[c] && position[c] == 6'(LAST);
      stalled[c]      = open[c] && position[c] == 6'(LAST) && closed[c];
      single[c]       = open[c] && position[c] == 6'(LAST - 1) && closed[c];
      has_slot[c]     = reserve[c] != '0 && item[c][0] != ZERO || spare;
    end

    for (int pass = 0; pass < 2; pass++)
      for (int c = 0; c < 4; c++)
        if ((pass == 0) == (offered[c] == 2'd2) && offered[c] != '0 && !stalled[c] && !core_flush && !restart) begin
          if (!bank_taken[bank[c]] && (!alloc_first[c] || has_slot[c] && !slot_taken)) begin
            written[c]          = 2'd1;
            bank_taken[bank[c]] = 1'b1;
            if (alloc_first[c]) begin
              slot_taken = 1'b1;
              opening[c] = 1'b1;
            end
            if (offered[c] == 2'd2 && !single[c] && !bank_taken[!bank[c]] &&
                (!alloc_second[c] || has_slot[c] && !slot_taken)) begin
              written[c]           = 2'd2;
              bank_taken[!bank[c]] = 1'b1;
              if (alloc_second[c]) begin
                slot_taken = 1'b1;
                opening[c] = 1'b1;
              end
            end
          end
        end

    // A part word that needs a slot when none is reserved or spare cuts the
    // part short. Zero words and loss records wait instead.
    for (int c = 0; c < 4; c++)
      if (reserve[c] == '0 && !spare && !core_flush && !restart) begin
        if (written[c] == '0 && item_part[c][0] && alloc_first[c])
          cut[c] = 1'b1;
        if (written[c] == 2'd1 && item_part[c][1] && alloc_second[c])
          cut[c] = 1'b1;
      end
  end

  // Bank ports, registered so that the block RAM is written from registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bank_write <= '0;
    else begin
      bank_write <= '0;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 2; i++)
          if (written[c] > 2'(i))
            bank_write[bank[c] ^ 1'(i)] <= 1'b1;
    end

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 2; i++)
        if (written[c] > 2'(i)) begin
          logic [5:0] word_position;
          logic [3:0] word_slot;
          if (i == 0) begin
            word_position = alloc_first[c] ? 6'd0 : position[c];
            word_slot     = alloc_first[c] ? free_slot : slot[c];
          end else begin
            word_position = alloc_first[c] ? 6'd1 : alloc_second[c] ? 6'd0 : position[c] + 6'd1;
            word_slot     = alloc_first[c] || alloc_second[c] ? free_slot : slot[c];
          end
          bank_address[bank[c] ^ 1'(i)] <= {word_slot, 5'(word_position >> 1)};
          bank_data[bank[c] ^ 1'(i)]    <= item_data[c][i];
        end

  // PORT WORDS
  // A part is decided in the cycle in which its record word 1 arrives. It is
  // admitted while enough slots are free and unreserved and, in stop mode,
  // the ring has room beyond the slots in use, and only once the channel's
  // last part is in the buffer. It reserves one slot when its words, with a
  // loss record if one is due, do not fit in what is left of its channel's
  // open chunk.
  logic [1:0]  channel;
  logic        deciding;
  logic [15:0] part_words;             // with the record
  logic [15:0] needed_words;           // with a loss record if due
  logic [6:0]  chunk_left;
  logic        need;
  logic        admitted;
  logic [2:0]  popped [4];             // queued words written

  assign channel  = port_word.channel;
  assign deciding = port_valid && !core_reset_seen && !port_word.lost && !port_word.start &&
                    mode[channel] == HELD;

  always_comb begin
    logic [16:0] reserved_bytes;
    reserved_bytes = {held[channel][52:48], held[channel][63:56], port_word.data[7:4]};
    part_words     = held[channel][1] ? 16'((18'(reserved_bytes) + 18'd27) >> 3) : 16'd2;
    needed_words   = part_words + (loss_pending[channel] ? 16'd2 : 16'd0);
    chunk_left     = open[channel] ? 7'(LAST + 1) - 7'(position[channel]) : 7'd0;
    need           = needed_words > 16'(chunk_left);
    admitted       = !doomed[channel] && owed[channel] == '0 && ahead[channel] == '0 && !cut[channel] &&
                     !restart && unreserved >= 5'(ADMIT_FREE) &&
                     (overwrite || 6'(ring_room) + 6'(unreserved) > 6'(SLOTS) + 6'(need));
  end

  always_comb
    for (int c = 0; c < 4; c++)
      popped[c] = 3'(written[c] >= 2'd1 && item_part[c][0]) + 3'(written[c] == 2'd2 && item_part[c][1]);

  // LOSSES OF THE CYCLE
  // A channel can lose its current part (refused, cut short or ended by a
  // reset) and take a lost word for a later part in one cycle.
  logic [3:0]  lose_current;
  logic [31:0] current_bytes [4];
  logic [3:0]  lose_word;
  logic [3:0]  restore;                // a loss record not yet written goes back

  always_comb
    for (int c = 0; c < 4; c++) begin
      lose_current[c]  = 1'b0;
      current_bytes[c] = '0;
      lose_word[c]     = port_valid && !core_reset_seen && port_word.lost && channel == 2'(c) && capture;
      restore[c]       = restart_start && loss_due[c] != '0;
      if (deciding && channel == 2'(c) && !admitted) begin
        lose_current[c]  = 1'b1;
        current_bytes[c] = {13'd0, part_words, 3'd0};
      end
      if (cut[c] || (core_flush && mode[c] == PASS) || (restart_start && remain[c] != '0)) begin
        lose_current[c]  = 1'b1;
        current_bytes[c] = {13'd0, whole[c], 3'd0};
      end
      if ((core_flush || restart_start) && mode[c] == HELD) begin
        lose_current[c]  = 1'b1;
        current_bytes[c] = 32'd16;
      end
    end

  always_comb begin
    parts_lost = '0;
    for (int c = 0; c < 4; c++)
      parts_lost = parts_lost + 4'(lose_current[c]) + 4'(lose_word[c]);
  end

  // CHUNK STATE
  always_comb begin
    busy = free != '1 || closed != '0;
    for (int c = 0; c < 4; c++)
      busy |= mode[c] != IDLE || offered[c] != '0 || queue_count[c] != '0;
  end

  assign flush_pending = flushing != '0;

  // Closed chunks go to the ring one a cycle, lowest channel first.
  logic [1:0] leaving;

  always_comb begin
    leaving = '0;
    for (int c = 3; c >= 0; c--)
      if (closed[c])
        leaving = 2'(c);
  end

  assign chunk_valid   = closed != '0;
  assign chunk_slot    = closed_slot[leaving];
  assign chunk_channel = leaving;
  assign chunk_offset  = closed_offset[leaving];
  assign chunk_number  = closed_number[leaving];
  assign chunk_used    = closed_used[leaving];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode           <= '{default: IDLE};
      doomed         <= '0;
      remain         <= '{default: '0};
      loss_due       <= '{default: '0};
      ahead          <= '{default: '0};
      held_queued    <= '0;
      queue_head     <= '{default: '0};
      queue_count    <= '{default: '0};
      owed           <= '{default: '0};
      open           <= '0;
      bank           <= '0;
      number         <= '{default: '0};
      first_valid    <= '0;
      quiet          <= '{default: '0};
      reserve        <= '{default: '0};
      flushing       <= '0;
      loss_pending   <= '0;
      loss_parts     <= '{default: '0};
      loss_bytes     <= '{default: '0};
      closed         <= '0;
      free           <= '1;
      unreserved     <= 5'(SLOTS);
      parts_captured <= '0;
    end else begin
      logic [4:0] returned;
      logic [4:0] taken;
      logic [1:0] finished;

      returned = 5'(slot_return);
      taken    = '0;
      finished = '0;

      // Slots
      if (opening != '0)
        free[free_slot] <= 1'b0;
      if (slot_return)
        free[returned_slot] <= 1'b1;

      if (chunk_valid)
        closed[leaving] <= 1'b0;

      for (int c = 0; c < 4; c++) begin
        logic [1:0] part_written;
        logic       close_full;
        logic [5:0] position_first;
        logic [5:0] start_position;
        logic       start_seen;
        logic       pushed;

        // Queue and loss record
        part_written = 2'(popped[c]);
        pushed       = port_valid && !core_reset_seen && !port_word.lost && channel == 2'(c) && !cut[c] &&
                       (port_word.start ? capture && owed[c] == '0 : mode[c] == PASS || deciding && admitted);
        loss_due[c]    <= loss_due[c] - 2'(written[c] >= 2'd1 && item[c][0] inside {LOSS_FIRST, LOSS_SECOND}) -
                          2'(written[c] == 2'd2 && item[c][1] inside {LOSS_FIRST, LOSS_SECOND});
        queue_head[c]  <= queue_head[c] + 2'(popped[c]);
        queue_count[c] <= queue_count[c] - popped[c] + 3'(pushed);
        ahead[c]       <= ahead[c] > popped[c] ? ahead[c] - popped[c] : 3'd0;
        if (item[c][0] == ZERO)
          owed[c] <= owed[c] - 16'(written[c]);

        if (remain[c] != '0 && part_written != '0) begin
          remain[c] <= remain[c] - 16'(part_written);
          if (remain[c] == 16'(part_written))
            finished += 2'd1;
        end

        // Chunk position. A word at the last position fills the chunk.
        position_first = alloc_first[c] ? 6'd0 : position[c];
        close_full     = written[c] != '0 && !alloc_first[c] &&
                         (position[c] == 6'(LAST) || written[c] == 2'd2 && position[c] == 6'(LAST - 1));
        start_position = position_first;
        start_seen     = 1'b0;
        if (written[c] != '0 && item_start[c][0])
          start_seen = 1'b1;
        else if (written[c] == 2'd2 && item_start[c][1] && !alloc_second[c]) begin
          start_position = position_first + 6'd1;
          start_seen     = 1'b1;
        end

        if (written[c] != '0) begin
          if (opening[c]) begin
            if (reserve[c] != '0 && item[c][0] != ZERO)
              reserve[c] <= reserve[c] - 2'd1;
            else
              taken += 5'd1;
          end
          quiet[c] <= '0;
          bank[c]  <= bank[c] ^ written[c][0];
        end else if (open[c] && quiet[c] != '1)
          quiet[c] <= quiet[c] + 15'd1;

        if (close_full) begin
          closed[c]        <= 1'b1;
          closed_slot[c]   <= slot[c];
          closed_number[c] <= number[c];
          closed_used[c]   <= 6'(LAST + 1);
          closed_offset[c] <= first_valid[c] ? {7'd0, first[c] + 6'd1, 3'd0} :
                              start_seen ? {7'd0, start_position + 6'd1, 3'd0} : 16'hFFFF;
          number[c]        <= number[c] + 32'd1;
          if (alloc_second[c] && written[c] == 2'd2) begin
            // The second word opens the next chunk.
            slot[c]        <= free_slot;
            position[c]    <= 6'd1;
            first_valid[c] <= item_start[c][1];
            first[c]       <= '0;
          end else begin
            open[c]        <= 1'b0;
            first_valid[c] <= 1'b0;
          end
        end else if (written[c] != '0) begin
          open[c]     <= 1'b1;
          position[c] <= position_first + 6'(written[c]);
          if (alloc_first[c]) begin
            slot[c]        <= free_slot;
            first_valid[c] <= start_seen;
            first[c]       <= start_position;
          end else if (!first_valid[c] && start_seen) begin
            first_valid[c] <= 1'b1;
            first[c]       <= start_position;
          end
        end

        // Early close at a part boundary: flush, idle channel or capture off
        if (open[c] && written[c] == '0 && !closed[c] && offered[c] == '0 && mode[c] == IDLE &&
            (flushing[c] || !capture || quiet[c] == '1)) begin
          closed[c]        <= 1'b1;
          closed_slot[c]   <= slot[c];
          closed_number[c] <= number[c];
          closed_used[c]   <= position[c];
          closed_offset[c] <= first_valid[c] ? {7'd0, first[c] + 6'd1, 3'd0} : 16'hFFFF;
          number[c]        <= number[c] + 32'd1;
          open[c]          <= 1'b0;
          first_valid[c]   <= 1'b0;
          flushing[c]      <= 1'b0;
          bank[c]          <= !number[c][0];
        end
        if (!open[c] && offered[c] == '0 && mode[c] == IDLE)
          flushing[c] <= 1'b0;

        // Cut short: the part's words still to write become zero words, and
        // an undecided part behind it is dropped.
        if (cut[c]) begin
          owed[c]        <= remain[c] - 16'(part_written);
          remain[c]      <= '0;
          queue_count[c] <= '0;
          held_queued[c] <= 1'b0;
          doomed[c]      <= 1'b1;
          if (mode[c] == PASS)
            mode[c] <= port_valid && channel == 2'(c) && port_word.last ? IDLE : IGNORE;
        end
      end

      // Port word
      if (port_valid && !core_reset_seen && !port_word.lost) begin
        if (port_word.start) begin
          mode[channel]        <= capture ? HELD : IGNORE;
          doomed[channel]      <= owed[channel] != '0 || cut[channel];
          held_queued[channel] <= capture && owed[channel] == '0 && !cut[channel];
          ahead[channel]       <= queue_count[channel] - popped[channel];
        end else
          case (mode[channel])
            HELD: begin
              held_queued[channel] <= 1'b0;
              if (admitted) begin
                mode[channel]     <= port_word.last ? IDLE : PASS;
                whole[channel]    <= part_words;
                remain[channel]   <= part_words;
                loss_due[channel] <= loss_pending[channel] ? 2'd2 : 2'd0;
                reserve[channel]  <= reserve[channel] + 2'(need);
                taken             += 5'(need);
                if (loss_pending[channel]) begin
                  record_parts[channel] <= loss_parts[channel];
                  record_bytes[channel] <= loss_bytes[channel];
                  record_name[channel]  <= loss_name[channel];
                  record_time[channel]  <= core_time;
                end
              end else begin
                mode[channel] <= port_word.last ? IDLE : IGNORE;
                if (held_queued[channel] && !cut[channel])
                  queue_count[channel] <= queue_count[channel] - popped[channel] - 3'd1;
              end
            end
            PASS, IGNORE:
              if (port_word.last && !cut[channel])
                mode[channel] <= IDLE;
            default: ;
          endcase
      end

      // Losses reach the accumulators in their cycle. An admitted part's loss
      // record takes them, and one that a restart leaves unwritten is given
      // back.
      for (int c = 0; c < 4; c++) begin
        logic [23:0] parts;
        logic [31:0] bytes;
        parts = 24'(lose_current[c]) + 24'(lose_word[c]);
        bytes = current_bytes[c] + (lose_word[c] ? port_word.data[63:32] : 32'd0);
        if (deciding && channel == 2'(c) && admitted) begin
          loss_pending[c] <= 1'b0;
          loss_parts[c]   <= '0;
          loss_bytes[c]   <= '0;
        end else if (parts != '0 || restore[c]) begin
          loss_pending[c] <= 1'b1;
          loss_parts[c]   <= loss_parts[c] + parts + (restore[c] ? record_parts[c] : 24'd0);
          loss_bytes[c]   <= loss_bytes[c] + bytes + (restore[c] ? record_bytes[c] : 32'd0);
          if (restore[c])
            loss_name[c] <= record_name[c];
          else if (!loss_pending[c])
            loss_name[c] <= lose_current[c] ? part_name(held[c]) : {port_word.data[15:0], port_word.data[31:16]};
        end
      end

      // Core reset: parts in flight end and owe their words as zeros
      if (core_flush)
        for (int c = 0; c < 4; c++) begin
          if (mode[c] == PASS) begin
            owed[c]        <= remain[c];
            remain[c]      <= '0;
            queue_count[c] <= '0;
            returned       += 5'(reserve[c]);
            reserve[c]     <= '0;
          end
          if (mode[c] == HELD && held_queued[c])
            queue_count[c] <= queue_count[c] - 3'd1;
          held_queued[c] <= 1'b0;
          mode[c]        <= IDLE;
        end

      unreserved     <= unreserved + returned - taken;
      parts_captured <= finished;

      if (flush)
        flushing <= '1;

      // New streams: on enable, and after an eth reset with every slot given
      // up, because the eth side's flush discards the chunks that it held.
      if (clear || restart) begin
        number   <= '{default: '0};
        bank     <= '0;
        flushing <= '0;
      end
      if (clear) begin
        loss_pending <= '0;
        loss_parts   <= '{default: '0};
        loss_bytes   <= '{default: '0};
      end
      if (restart) begin
        free        <= '1;
        unreserved  <= 5'(SLOTS);
        closed      <= '0;
        open        <= '0;
        first_valid <= '0;
        reserve     <= '{default: '0};
        remain      <= '{default: '0};
        loss_due    <= '{default: '0};
        ahead       <= '{default: '0};
        held_queued <= '0;
        queue_count <= '{default: '0};
        owed        <= '{default: '0};
        quiet       <= '{default: '0};
        if (restart_start)
          for (int c = 0; c < 4; c++)
            if (mode[c] == PASS || mode[c] == HELD)
              mode[c] <= IGNORE;
      end
    end

  // Words and fields are read only behind the counts and modes that cover
  // them, so they take no reset.
  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (port_valid && !port_word.lost && channel == 2'(c)) begin
        if (port_word.start)
          held[c] <= port_word.data;
        queue[c][queue_head[c] + 2'(queue_count[c])]       <= port_word.data;
        queue_start[c][queue_head[c] + 2'(queue_count[c])] <= port_word.start;
      end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n)
      for (int c = 0; c < 4; c++)
        assert (queue_count[c] <= 3'(QUEUE))
          else $error("trace chunks: channel %0d holds %0d port words", c, queue_count[c]);
`endif

endmodule

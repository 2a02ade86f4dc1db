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
  input  logic [4:0]  ring_room,          // ring less chunks written and unread, 31 meaning 31 or more
  input  logic        flush,              // close open chunks at part boundaries
  output logic        flush_pending,
  output logic        busy,
  output logic [1:0]  parts_captured,
  output logic [3:0]  parts_lost,
  output logic        ring_short,         // stop mode, no ring room for a new chunk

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
      restart_before    <= 1'b1;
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
  logic [31:0] admitted_name [4];      // its tag and frame
  logic [3:0]  active;                 // an admitted part has words to write
  logic [15:0] arriving [4];           // its words still to come from the port
  logic [1:0]  loss_due [4];           // loss record words still to write
  logic [3:0]  ahead [4];              // queued words of the last part before record word 0, thermometer
  logic [3:0]  held_queued;            // record word 0 of an undecided part is queued
  logic [63:0] queue [4][QUEUE];
  logic [3:0]  queue_start [4];        // the queued word begins a record
  logic [3:0]  queue_last [4];         // the queued word ends its part
  logic [1:0]  queue_head [4];
  logic [2:0]  queue_count [4];
  logic [3:0]  queue_fill [4];         // queue_count as a thermometer, kept beside it
  logic [15:0] owed [4];               // zero words owed after a cut
  logic [3:0]  owing;                  // owed is not zero, kept beside it
  logic [3:0]  owing_more;             // owed is more than one
  logic [3:0]  open;
  logic [3:0]  slot [4];
  logic [5:0]  position [4];           // next stream word of the open chunk
  logic [3:0]  at_last;                // position is the chunk's last word
  logic [3:0]  near_last;              // position is the word before it
  logic [3:0]  bank;                   // bank of the channel's next word
  logic [31:0] number [4];             // chunk count of the stream
  logic [3:0]  first_valid;
  logic [5:0]  first [4];              // stream word of the first record start
  logic [14:0] quiet [4];              // cycles since the channel's last write
  logic [3:0]  reserve;                // a slot reserved by the channel's part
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

  // THE LAST CYCLE'S WRITES
  logic [1:0]  recorded [4];           // words written
  logic [3:0]  recorded_alloc_first;
  logic [3:0]  recorded_alloc_second;
  logic [5:0]  recorded_position [4];  // position before the write
  logic [3:0]  recorded_slot [4];      // slot before the write
  logic [1:0]  recorded_start [4];     // the words begin records

  // CLOSED CHUNKS WAITING FOR THE RING
  logic [3:0]  closed;
  logic [3:0]  closed_slot [4];
  logic [3:0]  closed_started;         // a record begins in the chunk
  logic [5:0]  closed_first [4];       // at this stream word
  logic [31:0] closed_number [4];
  logic [5:0]  closed_used [4];

  // SLOTS
  logic [SLOTS-1:0] free;
  logic [3:0]       free_slot;
  logic [4:0]       unreserved;          // free slots that no part has reserved
  logic             spare;               // unreserved is not zero
  logic             reserving;           // a reservation made last cycle

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (free[s])
        free_slot = 4'(s);
  end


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
  logic        item_last [4][2];       // the last word of its part

  // The counts after a write are worked out beside the write choice, which
  // then only picks one of them.
  logic [15:0] owed_less [4][2];
  logic [3:0]  owed_above [4];         // owed is more than 0 to 3
  logic [5:0]  position_more [4][2];

  always_comb
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++)
        owed_above[c][k]  = owed[c] > 16'(k);
      owed_less[c][0]     = owed[c] - 16'd1;
      owed_less[c][1]     = owed[c] - 16'd2;
      position_more[c][0] = position[c] + 6'd1;
      position_more[c][1] = position[c] + 6'd2;
    end

  always_comb
    for (int c = 0; c < 4; c++) begin
      logic [1:0] usable;              // queued words that may be written, more than 0 and 1
      usable     = mode[c] == HELD ? ahead[c][1:0] : queue_fill[c][1:0];
      item[c][0] = NONE;
      item[c][1] = NONE;
      if (loss_due[c] != '0 && !ahead[c][0]) begin
        item[c][0] = loss_due[c] == 2'd2 ? LOSS_FIRST : LOSS_SECOND;
        item[c][1] = loss_due[c] == 2'd2 ? LOSS_SECOND : usable[0] ? QUEUED_FIRST : owing[c] ? ZERO : NONE;
      end else if (loss_due[c] != '0 && ahead[c][1:0] == 2'b01) begin
        item[c][0] = QUEUED_FIRST;
        item[c][1] = LOSS_FIRST;
      end else if (usable[0]) begin
        item[c][0] = QUEUED_FIRST;
        item[c][1] = usable[1] ? QUEUED_SECOND : NONE;
      end else if (owing[c]) begin
        item[c][0] = ZERO;
        item[c][1] = owing_more[c] ? ZERO : NONE;
      end
      offered[c] = item[c][1] != NONE ? 2'd2 : item[c][0] != NONE ? 2'd1 : 2'd0;

      for (int i = 0; i < 2; i++) begin
        logic [1:0] index;
        index = queue_head[c] + 2'(i);
        case (item[c][i])
          LOSS_FIRST:    item_data[c][i] = swap_bytes({8'h40, record_parts[c], record_bytes[c]});
          LOSS_SECOND:   item_data[c][i] = swap_bytes({record_name[c], record_time[c]});
          QUEUED_FIRST:  item_data[c][i] = queue[c][queue_head[c]];
          QUEUED_SECOND: item_data[c][i] = queue[c][index];
          default:       item_data[c][i] = '0;
        endcase
        item_start[c][i] = item[c][i] == LOSS_FIRST ||
                           item[c][i] == QUEUED_FIRST && queue_start[c][queue_head[c]] ||
                           item[c][i] == QUEUED_SECOND && queue_start[c][index];
        item_part[c][i]  = item[c][i] == QUEUED_FIRST || item[c][i] == QUEUED_SECOND;
        item_last[c][i]  = item[c][i] == QUEUED_FIRST && queue_last[c][queue_head[c]] ||
                           item[c][i] == QUEUED_SECOND && queue_last[c][index];
      end
    end

  // WRITES
  // Each bank takes one word a cycle and one slot is opened a cycle. The
  // lowest channel that can write two words takes both banks, because a
  // loss record and a record's first words must not wait behind single
  // words. Otherwise each bank takes the lowest channel whose next word
  // lies in it. Each choice is a priority encoder of its own, so no channel
  // waits on the choice for another.
  logic [1:0]  written [4];            // words each channel writes
  logic [3:0]  opening;                // the channel opens a slot
  logic [3:0]  cut;                    // the part runs out of slots
  logic [3:0]  alloc_first;            // the first word opens a slot
  logic [3:0]  alloc_second;           // the second word opens a slot
  logic [3:0]  stalled;                // the chunk would close while its last close waits
  logic [3:0]  single;                 // only one word may be written
  logic [3:0]  has_slot;               // a slot may be opened for the channel
  logic [3:0]  pair_ready;
  logic [3:0]  word_ready [2];         // per bank
  logic [3:0]  pair_grant;             // lowest channel ready to write two words, one-hot
  logic [3:0]  grant [2];              // lowest ready channel of each bank, one-hot
  logic [1:0]  found;
  logic        pairing;
  logic [1:0]  opens;                  // the bank's lowest ready channel opens a slot
  logic        bank_wait;              // bank 1 waits for the slot
  logic [1:0]  writing;                // per bank
  logic [3:0]  pick [2][2];            // bank, word of the channel, one-hot over channels
  logic [8:0]  word_address [4][2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic running;
      running         = !core_flush && !restart;
      alloc_first[c]  = !open[c];
      alloc_second[c] = open[c] && at_last[c];
      stalled[c]      = open[c] && at_last[c] && closed[c];
      single[c]       = open[c] && near_last[c] && closed[c];
      has_slot[c]     = reserve[c] || spare;
      pair_ready[c]   = running && offered[c] == 2'd2 && !stalled[c] && !single[c] &&
                        (!alloc_first[c] && !alloc_second[c] || has_slot[c]);
      for (int b = 0; b < 2; b++)
        word_ready[b][c] = running && offered[c] != '0 && !stalled[c] && bank[c] == 1'(b) &&
                           (!alloc_first[c] || has_slot[c]);

      // A part word that needs a slot when none is reserved or spare cuts
      // the part short. Zero words and loss records wait instead.
      cut[c] = running && !reserve[c] && !spare && item_part[c][0] && alloc_first[c];
    end

    for (int c = 0; c < 4; c++) begin
      pair_grant[c] = pair_ready[c] && (pair_ready & 4'((1 << c) - 1)) == '0;
      for (int b = 0; b < 2; b++)
        grant[b][c] = word_ready[b][c] && (word_ready[b] & 4'((1 << c) - 1)) == '0;
    end

    // Only one slot opens a cycle, so bank 1 waits when both would.
    pairing   = pair_ready != '0;
    for (int b = 0; b < 2; b++) begin
      found[b] = word_ready[b] != '0;
      opens[b] = (grant[b] & alloc_first) != '0;
    end
    bank_wait  = opens[0] && opens[1];
    writing[0] = pairing || found[0];
    writing[1] = pairing || found[1] && !bank_wait;

    for (int c = 0; c < 4; c++) begin
      written[c][1] = pair_grant[c];
      written[c][0] = !pairing && (grant[0][c] || grant[1][c] && !bank_wait);
      for (int b = 0; b < 2; b++) begin
        pick[b][0][c] = pairing ? pair_grant[c] && bank[c] == 1'(b) : grant[b][c];
        pick[b][1][c] = pairing && pair_grant[c] && bank[c] != 1'(b);
      end
    end

    for (int c = 0; c < 4; c++)
      opening[c] = written[c] != '0 && (alloc_first[c] || written[c] == 2'd2 && alloc_second[c]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      recorded <= '{default: '0};
    else
      for (int c = 0; c < 4; c++)
        recorded[c] <= restart ? 2'd0 : written[c];

  // Read only behind recorded
  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      recorded_alloc_first[c]  <= alloc_first[c];
      recorded_alloc_second[c] <= alloc_second[c];
      recorded_position[c]     <= position[c];
      recorded_slot[c]         <= slot[c];
      recorded_start[c]        <= {item_start[c][1], item_start[c][0]};
    end

  // Bank ports, registered so that the block RAM is written from registers
  always_comb
    for (int c = 0; c < 4; c++) begin
      logic [5:0] second_position;
      second_position    = alloc_first[c] ? 6'd1 : alloc_second[c] ? 6'd0 : position[c] + 6'd1;
      word_address[c][0] = alloc_first[c] ? {free_slot, 5'd0} : {slot[c], position[c][5:1]};
      word_address[c][1] = {alloc_first[c] || alloc_second[c] ? free_slot : slot[c], 5'(second_position >> 1)};
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bank_write <= '0;
    else
      bank_write <= writing;

  // Bank ports from one-hot picks, an AND-OR of the eight candidates
  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++)
      if (writing[b]) begin
        logic [8:0]  address;
        logic [63:0] data;
        address = '0;
        data    = '0;
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < 2; i++) begin
            address |= {9{pick[b][i][c]}} & word_address[c][i];
            data    |= {64{pick[b][i][c]}} & item_data[c][i];
          end
        bank_address[b] <= address;
        bank_data[b]    <= data;
      end

  // PORT WORDS
  // A part is decided in the cycle in which its record word 1 arrives. It is
  // admitted while enough slots are free and unreserved and, in stop mode,
  // the ring has room beyond the slots in use, and only once the channel's
  // last part is in the buffer. It reserves one slot when its words, with a
  // loss record if one is due, may not fit in what is left of its channel's
  // open chunk.
  logic [1:0]        channel;
  logic              deciding;
  logic [16:0]       reserved_bytes;     // R of the part
  logic [15:0]       part_words;         // with the record
  logic signed [11:0] fit_limit [4];     // largest R that fits, less one
  logic [3:0]        short_needs;        // a part without a segment needs a slot
  logic              need;
  logic              ring_fits [2];      // with no reservation and with one
  logic              admitted;
  logic [2:0]        popped [4];         // queued words written

  assign channel  = port_word.channel;
  assign deciding = port_valid && !core_reset_seen && !port_word.lost && !port_word.start &&
                    mode[channel] == HELD;

  // The open chunk's room is taken a cycle early, less the two words that
  // the cycle can write and the two of a loss record whether one is due or
  // not, so the fit is a compare of R with a register. A part with a segment
  // takes (R + 27) / 8 words with its record, and it fits in w words when
  // R + 27 < 8 (w + 1).
  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      logic signed [8:0] room;
      room           = (open[c] ? 9'(LAST + 1) - 9'(position[c]) : 9'd0) - 9'sd4;
      short_needs[c] <= room < 9'sd2;
      fit_limit[c]   <= 12'(room) * 12'sd8 - 12'sd19;
    end

  always_comb begin
    reserved_bytes = {held[channel][52:48], held[channel][63:56], port_word.data[7:4]};
    part_words     = held[channel][1] ? 16'((18'(reserved_bytes) + 18'd27) >> 3) : 16'd2;
    need           = held[channel][1] ? $signed({1'b0, reserved_bytes}) >= 18'(fit_limit[channel])
                                      : short_needs[channel];
    ring_fits[0]   = 6'(ring_room) + 6'(unreserved) > 6'(SLOTS);
    ring_fits[1]   = 6'(ring_room) + 6'(unreserved) > 6'(SLOTS + 1);
    // A channel with nothing queued ahead of the part offers no part word,
    // so it cannot be cut in this cycle.
    admitted       = !doomed[channel] && !owing[channel] && !ahead[channel][0] &&
                     !restart && unreserved >= 5'(ADMIT_FREE) && (overwrite || ring_fits[need]);
  end

  logic [1:0] zeros [4];               // zero words written

  always_comb
    for (int c = 0; c < 4; c++) begin
      popped[c] = 3'(written[c] >= 2'd1 && item_part[c][0]) + 3'(written[c] == 2'd2 && item_part[c][1]);
      zeros[c]  = 2'(written[c] >= 2'd1 && item[c][0] == ZERO) + 2'(written[c] == 2'd2 && item[c][1] == ZERO);
    end

  // SLOT COUNT
  // A slot opened without a reservation leaves the unreserved count, and a
  // reservation that its part did not use, because the part ended or a core
  // reset cut it, comes back.
  logic [3:0] opening_spare;
  logic [3:0] released;
  logic [3:0] ending;                  // the admitted part's last word is written
  logic [15:0] unwritten [4];          // words of the admitted part not in the buffer

  // The unreserved count without the slot that the write choice may take.
  // Reservations and unused reservations reach it a cycle late, which only
  // leaves it low for that cycle.
  logic [2:0] released_count;          // unused reservations of the last cycle
  logic [4:0] unreserved_kept;

  assign unreserved_kept = unreserved + 5'(slot_return) + 5'(released_count) - 5'(reserving);

  always_comb
    for (int c = 0; c < 4; c++) begin
      opening_spare[c] = opening[c] && !reserve[c];
      unwritten[c]     = 16'(queue_count[c]) - 16'(held_queued[c]) + arriving[c];
      ending[c]        = written[c] >= 2'd1 && item_last[c][0] || written[c] == 2'd2 && item_last[c][1];
      released[c]      = reserve[c] && (core_flush && active[c] || ending[c] && !opening[c]);
    end

  // LOSSES OF THE CYCLE
  // In one cycle a channel can lose its admitted part (cut short or ended by
  // a reset), the part behind it (refused, or ended by a reset after its
  // record word 0) and a later part given as a lost word.
  logic [3:0]  lose_admitted;
  logic [3:0]  lose_next;
  logic [31:0] next_bytes [4];
  logic [3:0]  lose_word;
  logic [3:0]  restore;                // a loss record not yet written goes back

  always_comb
    for (int c = 0; c < 4; c++) begin
      lose_admitted[c] = cut[c] || (core_flush || restart_start) && active[c];
      lose_next[c]     = deciding && channel == 2'(c) && !admitted ||
                         (core_flush || restart_start) && mode[c] == HELD;
      next_bytes[c]    = deciding && channel == 2'(c) ? {13'd0, part_words, 3'd0} : 32'd16;
      lose_word[c]     = port_valid && !core_reset_seen && port_word.lost && channel == 2'(c) && capture;
      restore[c]       = restart_start && loss_due[c] != '0;
    end

  // The part behind the admitted one is counted apart, because whether it
  // is lost is known only late in the cycle of its decision.
  logic [23:0] event_parts [4];        // besides the part behind
  logic [31:0] event_bytes [4];
  logic [3:0]  event_next;             // the part behind was lost
  logic [31:0] event_next_bytes [4];
  logic [31:0] event_name [4];         // first part lost among them
  logic [3:0]  event_restore;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_parts   <= '{default: '0};
      event_next    <= '0;
      event_restore <= '0;
    end else
      for (int c = 0; c < 4; c++) begin
        event_parts[c]   <= 24'(lose_admitted[c]) + 24'(lose_word[c]) + (restore[c] ? record_parts[c] : 24'd0);
        event_next[c]    <= lose_next[c];
        event_restore[c] <= restore[c];
      end

  // Read only behind the counts above
  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      event_bytes[c]      <= (lose_admitted[c] ? {13'd0, whole[c], 3'd0} : 32'd0) +
                             (lose_word[c] ? port_word.data[63:32] : 32'd0) +
                             (restore[c] ? record_bytes[c] : 32'd0);
      event_next_bytes[c] <= next_bytes[c];
      event_name[c]       <= restore[c] ? record_name[c] : lose_admitted[c] ? admitted_name[c] :
                             lose_next[c] ? part_name(held[c]) : {port_word.data[15:0], port_word.data[31:16]};
    end

  // Counted a cycle late, to keep the count out of the decision's path
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parts_lost <= '0;
      ring_short <= 1'b0;
    end else begin
      logic [3:0] count;
      count = '0;
      for (int c = 0; c < 4; c++)
        count = count + 4'(lose_admitted[c]) + 4'(lose_next[c]) + 4'(lose_word[c]);
      parts_lost <= count;
      ring_short <= !overwrite && !ring_fits[1];
    end

  // CHUNK STATE
  always_comb begin
    busy = free != '1 || closed != '0;
    for (int c = 0; c < 4; c++)
      busy |= mode[c] != IDLE || offered[c] != '0 || queue_count[c] != '0 || recorded[c] != '0;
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
  assign chunk_offset  = closed_started[leaving] ? {7'd0, closed_first[leaving] + 6'd1, 3'd0} : 16'hFFFF;
  assign chunk_number  = closed_number[leaving];
  assign chunk_used    = closed_used[leaving];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode           <= '{default: IDLE};
      doomed         <= '0;
      active         <= '0;
      arriving       <= '{default: '0};
      loss_due       <= '{default: '0};
      ahead          <= '{default: '0};
      held_queued    <= '0;
      queue_head     <= '{default: '0};
      queue_count    <= '{default: '0};
      queue_fill     <= '{default: '0};
      owed           <= '{default: '0};
      owing          <= '0;
      owing_more     <= '0;
      open           <= '0;
      at_last        <= '0;
      near_last      <= '0;
      bank           <= '0;
      number         <= '{default: '0};
      first_valid    <= '0;
      quiet          <= '{default: '0};
      reserve        <= '0;
      flushing       <= '0;
      loss_pending   <= '0;
      loss_parts     <= '{default: '0};
      loss_bytes     <= '{default: '0};
      closed         <= '0;
      free           <= '1;
      unreserved     <= 5'(SLOTS);
      spare          <= 1'b1;
      reserving      <= 1'b0;
      released_count <= '0;
      parts_captured <= '0;
    end else begin
      logic [1:0] finished;

      finished = '0;

      // Slots
      if (opening != '0)
        free[free_slot] <= 1'b0;
      if (slot_return)
        free[returned_slot] <= 1'b1;

      if (chunk_valid)
        closed[leaving] <= 1'b0;

      for (int c = 0; c < 4; c++) begin
        logic       pushed;
        logic [3:0] fill_popped;

        // Queue and loss record
        pushed       = port_valid && !core_reset_seen && !port_word.lost && channel == 2'(c) && !cut[c] &&
                       (port_word.start ? capture && !owing[c] : mode[c] == PASS || deciding && admitted);
        loss_due[c]    <= loss_due[c] - 2'(written[c] >= 2'd1 && item[c][0] inside {LOSS_FIRST, LOSS_SECOND}) -
                          2'(written[c] == 2'd2 && item[c][1] inside {LOSS_FIRST, LOSS_SECOND});
        queue_head[c]  <= queue_head[c] + 2'(popped[c]);
        fill_popped    = queue_fill[c] >> popped[c];
        queue_count[c] <= queue_count[c] - popped[c] + 3'(pushed);
        queue_fill[c]  <= pushed ? {fill_popped[2:0], 1'b1} : fill_popped;
        ahead[c]       <= ahead[c] >> popped[c];
        owed[c]       <= zeros[c] == 2'd2 ? owed_less[c][1] : zeros[c] == 2'd1 ? owed_less[c][0] : owed[c];
        owing[c]      <= owed_above[c][zeros[c]];
        owing_more[c] <= owed_above[c][2'd1 + zeros[c]];

        // A reservation that the part did not use comes back when it ends.
        if (ending[c]) begin
          active[c] <= 1'b0;
          finished  += 2'd1;
          if (!opening[c])
            reserve[c] <= 1'b0;
        end
        if (pushed && !port_word.start && mode[c] == PASS)
          arriving[c] <= arriving[c] - 16'd1;

        // Chunk position. A word at the last position fills the chunk. Its
        // record and first record start are kept a cycle later, from the
        // write's own registers, to keep them off the write choice.
        if (written[c] != '0) begin
          if (opening[c])
            reserve[c] <= 1'b0;
          quiet[c] <= '0;
          bank[c]  <= bank[c] ^ written[c][0];
          if (alloc_first[c])
            slot[c] <= free_slot;
          if (!alloc_first[c] && (at_last[c] || written[c] == 2'd2 && near_last[c])) begin
            if (alloc_second[c] && written[c] == 2'd2) begin
              // The second word opens the next chunk.
              slot[c]      <= free_slot;
              position[c]  <= 6'd1;
              at_last[c]   <= 1'b0;
              near_last[c] <= 1'b0;
            end else
              open[c] <= 1'b0;
          end else begin
            open[c]      <= 1'b1;
            position[c]  <= alloc_first[c] ? 6'(written[c]) : position_more[c][written[c] == 2'd2];
            at_last[c]   <= !alloc_first[c] && (written[c] == 2'd2 ? position[c] == 6'(LAST - 2) : near_last[c]);
            near_last[c] <= !alloc_first[c] && position[c] == (written[c] == 2'd2 ? 6'(LAST - 3) : 6'(LAST - 2));
          end
        end else if (open[c] && quiet[c] != '1)
          quiet[c] <= quiet[c] + 15'd1;

        begin
          logic       close_full;
          logic [5:0] position_first;
          logic [5:0] start_position;
          logic       start_seen;
          position_first = recorded_alloc_first[c] ? 6'd0 : recorded_position[c];
          close_full     = recorded[c] != '0 && !recorded_alloc_first[c] &&
                           (recorded_position[c] == 6'(LAST) ||
                            recorded[c] == 2'd2 && recorded_position[c] == 6'(LAST - 1));
          start_position = position_first;
          start_seen     = 1'b0;
          if (recorded[c] != '0 && recorded_start[c][0])
            start_seen = 1'b1;
          else if (recorded[c] == 2'd2 && recorded_start[c][1] && !recorded_alloc_second[c]) begin
            start_position = position_first + 6'd1;
            start_seen     = 1'b1;
          end

          if (close_full) begin
            closed[c]         <= 1'b1;
            closed_slot[c]    <= recorded_slot[c];
            closed_number[c]  <= number[c];
            closed_used[c]    <= 6'(LAST + 1);
            closed_started[c] <= first_valid[c] || start_seen;
            closed_first[c]   <= first_valid[c] ? first[c] : start_position;
            number[c]         <= number[c] + 32'd1;
            first_valid[c]    <= recorded_alloc_second[c] && recorded[c] == 2'd2 && recorded_start[c][1];
            first[c]          <= '0;
          end else if (recorded[c] != '0) begin
            if (recorded_alloc_first[c]) begin
              first_valid[c] <= start_seen;
              first[c]       <= start_position;
            end else if (!first_valid[c] && start_seen) begin
              first_valid[c] <= 1'b1;
              first[c]       <= start_position;
            end
          end
        end

        // Early close at a part boundary: flush, idle channel or capture off.
        // It waits out the cycle in which the last write is kept.
        if (open[c] && !closed[c] && recorded[c] == '0 && offered[c] == '0 && mode[c] == IDLE &&
            (flushing[c] || !capture || quiet[c] == '1)) begin
          closed[c]        <= 1'b1;
          closed_slot[c]   <= slot[c];
          closed_number[c] <= number[c];
          closed_used[c]   <= position[c];
          closed_started[c] <= first_valid[c];
          closed_first[c]   <= first[c];
          number[c]        <= number[c] + 32'd1;
          open[c]          <= 1'b0;
          first_valid[c]   <= 1'b0;
          flushing[c]      <= 1'b0;
          bank[c]          <= !number[c][0];
        end
        if (!open[c] && offered[c] == '0 && mode[c] == IDLE)
          flushing[c] <= 1'b0;

        // Cut short: the part's words still to write become zero words, and
        // an undecided part behind it is dropped. A channel that is cut
        // writes nothing in that cycle.
        if (cut[c]) begin
          owed[c]        <= unwritten[c];
          owing[c]       <= unwritten[c] != '0;
          owing_more[c]  <= unwritten[c] > 16'd1;
          active[c]      <= 1'b0;
          queue_count[c] <= '0;
          queue_fill[c]  <= '0;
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
          doomed[channel]      <= owing[channel] || cut[channel];
          held_queued[channel] <= capture && !owing[channel] && !cut[channel];
          ahead[channel]       <= queue_fill[channel] >> popped[channel];
        end else
          case (mode[channel])
            HELD: begin
              held_queued[channel] <= 1'b0;
              if (admitted) begin
                mode[channel]     <= port_word.last ? IDLE : PASS;
                whole[channel]         <= part_words;
                admitted_name[channel] <= part_name(held[channel]);
                active[channel]   <= 1'b1;
                arriving[channel] <= part_words - 16'd2;
                loss_due[channel] <= loss_pending[channel] ? 2'd2 : 2'd0;
                reserve[channel]  <= need;
                if (loss_pending[channel]) begin
                  record_parts[channel] <= loss_parts[channel];
                  record_bytes[channel] <= loss_bytes[channel];
                  record_name[channel]  <= loss_name[channel];
                  record_time[channel]  <= core_time;
                end
              end else begin
                mode[channel] <= port_word.last ? IDLE : IGNORE;
                if (held_queued[channel] && !cut[channel]) begin
                  queue_count[channel] <= queue_count[channel] - popped[channel] - 3'd1;
                  queue_fill[channel]  <= queue_fill[channel] >> (popped[channel] + 3'd1);
                end
              end
            end
            PASS, IGNORE:
              if (port_word.last && !cut[channel])
                mode[channel] <= IDLE;
            default: ;
          endcase
      end

      // Losses reach the accumulators a cycle after their event. A channel
      // decides no part in the cycle after a loss of its own, because a part
      // needs two port words and a cut or a restart refuses the next one. An
      // admitted part's loss record takes the accumulators, and one that a
      // restart leaves unwritten is given back.
      for (int c = 0; c < 4; c++) begin
        if (deciding && channel == 2'(c) && admitted) begin
          loss_pending[c] <= 1'b0;
          loss_parts[c]   <= '0;
          loss_bytes[c]   <= '0;
        end else if (event_parts[c] != '0 || event_next[c] || event_restore[c]) begin
          loss_pending[c] <= 1'b1;
          loss_parts[c]   <= loss_parts[c] + event_parts[c] + 24'(event_next[c]);
          loss_bytes[c]   <= loss_bytes[c] + event_bytes[c] + (event_next[c] ? event_next_bytes[c] : 32'd0);
          if (event_restore[c] || !loss_pending[c])
            loss_name[c] <= event_name[c];
        end
      end

      // Core reset: parts in flight end and owe their words as zeros
      if (core_flush)
        for (int c = 0; c < 4; c++) begin
          if (active[c]) begin
            owed[c]        <= unwritten[c];
            owing[c]       <= unwritten[c] != '0;
            owing_more[c]  <= unwritten[c] > 16'd1;
            active[c]      <= 1'b0;
            queue_count[c] <= '0;
            queue_fill[c]  <= '0;
            reserve[c]     <= 1'b0;
          end else if (mode[c] == HELD && held_queued[c]) begin
            queue_count[c] <= queue_count[c] - 3'd1;
            queue_fill[c]  <= queue_fill[c] >> 1;
          end
          held_queued[c] <= 1'b0;
          mode[c]        <= IDLE;
        end

      // A reservation leaves the count a cycle late. Decisions are two or
      // more cycles apart and leave at least two slots unreserved, so the
      // cycle in between can take only a slot that is really spare.
      // Unused reservations come back a cycle late too.
      reserving      <= deciding && admitted && need;
      released_count <= 3'($countones(released));
      unreserved     <= opening_spare != '0 ? unreserved_kept - 5'd1 : unreserved_kept;
      spare          <= opening_spare != '0 ? unreserved_kept > 5'd1 : unreserved_kept != '0;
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
        unreserved     <= 5'(SLOTS);
        spare          <= 1'b1;
        released_count <= '0;
        closed      <= '0;
        open        <= '0;
        first_valid <= '0;
        reserve     <= '0;
        active      <= '0;
        loss_due    <= '{default: '0};
        ahead       <= '{default: '0};
        held_queued <= '0;
        queue_count <= '{default: '0};
        queue_fill  <= '{default: '0};
        owed        <= '{default: '0};
        owing       <= '0;
        owing_more  <= '0;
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
        queue_last[c][queue_head[c] + 2'(queue_count[c])]  <= port_word.last;
      end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n)
      for (int c = 0; c < 4; c++) begin
        assert (queue_count[c] <= 3'(QUEUE))
          else $error("trace chunks: channel %0d holds %0d port words", c, queue_count[c]);
        assert (queue_fill[c] == 4'((5'd1 << queue_count[c]) - 5'd1))
          else $error("trace chunks: channel %0d fill %b against count %0d", c, queue_fill[c], queue_count[c]);
      end
`endif

endmodule

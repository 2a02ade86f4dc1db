// Picks codeword packets from the four segmenters and writes them to the link FIFO.
module link_scheduler
  import packer_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] now,

  input  logic [3:0]  desc_valid,
  input  link_desc_t  desc [4],
  output logic [3:0]  desc_ready,
  input  logic [3:0]  payload_valid,
  input  logic [63:0] payload [4],
  output logic [3:0]  payload_ready,

  output logic        link_valid,
  output link_word_t  link_word,
  input  logic        link_ready,

  output logic [3:0]  grant_done,
  output logic [3:0]  late,
  output logic [3:0]  reorder_breach,

  output logic        trace_valid,
  output trace_word_t trace_word
);

  // STATE
  logic        active;
  logic        body;        // header word sent
  logic [1:0]  channel;
  codeword_t   codeword;
  logic [31:0] deadline;
  part_plan_t  plan;
  logic [10:0] unpulled;    // payload bytes still to take from the segmenter
  logic [31:0] hold;        // bytes 4 to 7 of the last word taken
  logic [2:0]  held;
  logic [15:0] next_ticket;

  logic        out_valid;
  link_word_t  out_word;
  logic [1:0]  out_channel;
  logic [31:0] out_deadline;
  logic        out_grant_last;

  logic advance;
  assign advance = !out_valid || link_ready;

  // DESCRIPTOR SLOTS
  // Each channel's next descriptor waits in a register here, so the choice
  // and its pop stay inside the scheduler, and a segmenter sees a ready that
  // comes from a register. A slot refills the cycle after its pick, and a
  // packet lasts at least two cycles, so the next pick finds it filled.
  // The ready is a register of its own, low in reset, so nothing is taken
  // before the first cycle out of reset.
  link_desc_t slot [4];
  logic [3:0] slot_valid;
  logic [3:0] slot_next;
  logic       take;
  logic [1:0] winner;

  always_comb
    for (int c = 0; c < 4; c++)
      if (!slot_valid[c])
        slot_next[c] = desc_valid[c] && desc_ready[c];
      else
        slot_next[c] = !(take && winner == 2'(c));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid <= '0;
      desc_ready <= '0;
    end else begin
      slot_valid <= slot_next;
      desc_ready <= ~slot_next;
    end

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (desc_ready[c])
        slot[c] <= desc[c];

  // ARBITRATION
  logic [3:0]  startable;
  logic [31:0] due [4];

  for (genvar c = 0; c < 4; c++) begin : head
    link_desc_t record;
    assign record       = slot[c];
    assign due[c]       = record.deadline;
    assign startable[c] = slot_valid[c] && (!record.ticketed || record.ticket == next_ticket);

    logic unused;
    assign unused = ^{record.channel, record.codeword, record.plan};
  end

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  logic       low_pick, high_pick, any_low, any_high;
  logic       winner_valid;
  logic [31:0] low_deadline, high_deadline;

  always_comb begin
    low_pick  = startable[1] && (!startable[0] || earlier(due[1], due[0]));
    high_pick = startable[3] && (!startable[2] || earlier(due[3], due[2]));
    any_low   = startable[0] || startable[1];
    any_high  = startable[2] || startable[3];
    low_deadline  = low_pick  ? due[1] : due[0];
    high_deadline = high_pick ? due[3] : due[2];

    winner_valid = any_low || any_high;
    if (any_high && (!any_low || earlier(high_deadline, low_deadline)))
      winner = {1'b1, high_pick};
    else
      winner = {1'b0, low_pick};
  end

  link_desc_t chosen;
  assign chosen = slot[winner];

  // PAYLOAD QUEUE
  // The packet's payload words are asked for by a registered ready and land
  // in a two-word queue, so no path runs from a segmenter's FIFO through this
  // unit and back within a cycle. Asking only while the queue will hold at
  // most one word keeps a word arriving every cycle with no overflow.
  logic [3:0]  request;
  logic [8:0]  requests_left;
  logic        arrive;
  logic [63:0] queue [2];
  logic [1:0]  queued;
  logic [63:0] incoming;

  assign payload_ready = request;
  assign arrive        = |(request & payload_valid);
  assign incoming      = queue[0];

  // HEADER
  logic [7:0] header [12];
  always_comb begin
    header[0]  = START_CODE;
    header[1]  = {channel, codeword.code, codeword.first_of_part,
                  codeword.last_of_part, codeword.last_of_grant, 1'b0};
    header[2]  = codeword.tag[15:8];
    header[3]  = codeword.tag[7:0];
    header[4]  = codeword.frame[15:8];
    header[5]  = codeword.frame[7:0];
    header[6]  = codeword.index[15:8];
    header[7]  = codeword.index[7:0];
    header[8]  = {5'd0, codeword.bytes[10:8]};
    header[9]  = codeword.bytes[7:0];
    header[10] = {2'd0, codeword.flow};
    header[11] = 8'd0;
    for (int i = 0; i < 11; i++)
      header[11] = crc8_byte(header[11], header[i]);
  end

  // NEXT WORD
  // The 12-byte header puts payload byte 0 at byte 4 of a word, so each body
  // word joins the upper half of one payload word to the lower half of the
  // next.
  logic        emit;
  logic        finish;
  logic        pull;
  logic [3:0]  take_bytes;
  link_word_t  word;

  always_comb begin
    take_bytes = (unpulled > 11'd8) ? 4'd8 : unpulled[3:0];
    pull = active && body && advance && unpulled != 11'd0 && queued != 2'd0;
    emit = active && advance && (!body || unpulled == 11'd0 || queued != 2'd0);

    word = '0;
    if (!body) begin
      word.data  = {header[7], header[6], header[5], header[4],
                    header[3], header[2], header[1], header[0]};
      word.count = 4'd8;
      word.first = 1'b1;
    end else if (unpulled != 11'd0) begin
      word.data  = {incoming[31:0], hold};
      word.count = (take_bytes > 4'd4) ? 4'd8 : 4'd4 + take_bytes;
      word.last  = unpulled <= 11'd4;
    end else begin
      word.data  = {32'd0, hold};
      word.count = {1'b0, held};
      word.last  = 1'b1;
    end
    finish = emit && word.last;
  end

  assign take = winner_valid && (!active || finish);

  // A pick finds the queue empty, because every word of the packet before it
  // was asked for and pulled.
  logic [8:0] words_after;
  logic [1:0] queued_after;

  assign words_after  = requests_left - 9'(arrive);
  assign queued_after = queued + 2'(arrive) - 2'(pull);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request       <= '0;
      requests_left <= '0;
      queued        <= '0;
    end else begin
      queued <= queued_after;
      if (take) begin
        requests_left <= 9'({1'b0, chosen.codeword.bytes} + 12'd7 >> 3);
        request       <= chosen.codeword.bytes != 11'd0 ? 4'(1) << winner : 4'd0;
      end else begin
        requests_left <= words_after;
        request       <= (words_after != 9'd0 && queued_after <= 2'd1) ? 4'(1) << channel : 4'd0;
      end
    end

  always_ff @(posedge clk) begin
    if (pull)
      queue[0] <= queued == 2'd2 ? queue[1] : payload[channel];
    else if (arrive && queued == 2'd0)
      queue[0] <= payload[channel];
    if (arrive && queued_after == 2'd2)
      queue[1] <= payload[channel];
  end

  // PACKET STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active      <= 1'b0;
      body        <= 1'b0;
      channel     <= '0;
      codeword    <= '0;
      deadline    <= '0;
      plan        <= '0;
      unpulled    <= '0;
      hold        <= '0;
      held        <= '0;
      next_ticket <= '0;
    end else begin
      if (emit) begin
        body <= 1'b1;
        if (!body) begin
          hold <= {header[11], header[10], header[9], header[8]};
          held <= 3'd4;
        end else if (unpulled != 11'd0) begin
          hold     <= incoming[63:32];
          held     <= (take_bytes > 4'd4) ? 3'(take_bytes - 4'd4) : 3'd0;
          unpulled <= unpulled - 11'(take_bytes);
        end
      end

      if (finish)
        active <= 1'b0;

      if (take) begin
        active   <= 1'b1;
        body     <= 1'b0;
        channel  <= winner;
        codeword <= chosen.codeword;
        deadline <= chosen.deadline;
        plan     <= chosen.plan;
        unpulled <= chosen.codeword.bytes;
        if (chosen.ticketed)
          next_ticket <= next_ticket + 16'd1;
      end
    end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_word       <= '0;
      out_channel    <= '0;
      out_deadline   <= '0;
      out_grant_last <= 1'b0;
    end else if (advance) begin
      out_valid      <= emit;
      out_word       <= word;
      out_channel    <= channel;
      out_deadline   <= deadline;
      out_grant_last <= codeword.last_of_grant;
    end

  assign link_valid = out_valid;
  assign link_word  = out_word;

  // COMPLETION PULSES
  logic        handover;
  logic [31:0] overdue;
  assign handover = out_valid && link_ready && out_word.last;
  assign overdue  = now[31:0] - out_deadline;

  logic unused;
  assign unused = ^{now[47:32], chosen.channel, chosen.ticket};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      grant_done <= '0;
      late       <= '0;
    end else begin
      grant_done <= '0;
      late       <= '0;
      if (handover) begin
        grant_done[out_channel] <= out_grant_last;
        late[out_channel]       <= !overdue[31] && overdue != 32'd0;
      end
    end

  // REORDER CHECK
  // Each channel's unfinished segment is compared with the first codeword of
  // every segment that starts after it. The check runs from the packet
  // registers in the cycle after the pick, and the next pick comes a cycle
  // later at the earliest, so it always sees this update.
  logic        started;
  logic [3:0]  sending;
  logic [5:0]  sending_flow [4];
  logic [11:0] sending_sequence [4];
  logic [3:0]  ahead;

  always_comb
    for (int c = 0; c < 4; c++)
      ahead[c] = sending[c] && 2'(c) != channel && sending_flow[c] == codeword.flow &&
                 12'(plan.sequence_number - sending_sequence[c]) >= 12'd2048;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      started          <= 1'b0;
      sending          <= '0;
      sending_flow     <= '{default: '0};
      sending_sequence <= '{default: '0};
      reorder_breach   <= '0;
    end else begin
      started        <= take;
      reorder_breach <= '0;
      if (started && codeword.first_of_part) begin
        sending[channel]          <= plan.segment && !codeword.last_of_part;
        sending_flow[channel]     <= codeword.flow;
        sending_sequence[channel] <= plan.sequence_number;
        reorder_breach[channel]   <= plan.segment && ahead != '0;
      end else if (started && codeword.last_of_part)
        sending[channel] <= 1'b0;
    end

  // TRACE
  // Each part's record goes out with its first packet, and its 4 + R segment
  // bytes are gathered from the payload words as they are pulled. A part can
  // need one trace word more than its packets take link words, and up to two
  // trace words arrive in one cycle. While the link takes a word every cycle
  // the trace port falls behind by up to a word per part, so the words wait
  // in a buffer that covers a burst the size of the link FIFO.
  //
  // The buffer cannot overflow. In any span of cycles a part pushes at most
  // one word more than the link words it sends then, and a dropped part
  // pushes fewer. Parts are admitted only while the buffer holds fewer than
  // ADMIT words, at most four admitted parts are open at once (one per
  // channel), and the buffer pops a word every cycle that one is visible.
  // From the last cycle with fewer than ADMIT words it therefore gains at most
  // four words plus four for the two cycles in which none was visible, so it
  // holds at most ADMIT + 8 < DEPTH words. A part that finds the buffer at or
  // above ADMIT is replaced by one lost word.
  localparam int DEPTH = 1024;
  localparam int ADMIT = DEPTH - 10;
  localparam int BITS  = $clog2(DEPTH);

  function automatic logic [63:0] swap_bytes(input logic [63:0] value);
    for (int i = 0; i < 8; i++)
      swap_bytes[8*i +: 8] = value[56-8*i +: 8];
  endfunction

  logic [BITS:0]     buffer_write;
  logic [BITS:0]     buffer_visible;
  logic [BITS:0]     buffer_read;
  logic [BITS:0]     buffer_count;

  logic [3:0]        admitted;
  logic [17:0]       segment_left [4];
  logic [55:0]       carry [4];
  logic [2:0]        carried [4];
  logic              second_due;
  trace_word_t       second;

  logic [127:0]      plan_record;
  logic [17:0]       segment_bytes;
  logic [31:0]       part_bytes;
  logic              opening;
  logic              admit;
  logic              gather;
  logic [3:0]        used;
  logic [63:0]       masked;
  logic [119:0]      joined;
  logic [3:0]        total;
  logic              done;
  trace_word_t       full_word;
  trace_word_t       flush_word;
  logic              push_full;
  logic              push_flush;
  trace_word_t       pushed [2];
  logic [1:0]        pushes;

  always_comb begin
    plan_record = {4'h1, codeword.index == 16'd0, plan.last_of_grant, plan.segment, plan.sequence_number,
              codeword.tag, codeword.frame, plan.reserved_bytes, plan.full_long, plan.full_medium,
              plan.full_short, plan.shortened_code, plan.shortened_bytes, deadline[22:0]};
    segment_bytes = plan.segment ? 18'(plan.reserved_bytes) + 18'd4 : 18'd0;
    part_bytes    = 32'd16 + 32'({segment_bytes[17:3] + 15'(segment_bytes[2:0] != 3'd0), 3'd0});
    opening       = emit && !body && codeword.first_of_part;
    admit         = buffer_count < (BITS + 1)'(ADMIT);

    // Segment bytes of this pull
    gather = pull && admitted[channel] && segment_left[channel] != 18'd0;
    used   = (18'(take_bytes) < segment_left[channel]) ? take_bytes : 4'(segment_left[channel]);
    for (int lane = 0; lane < 8; lane++)
      masked[8*lane +: 8] = 4'(lane) < used ? incoming[8*lane +: 8] : 8'd0;
    joined = (120'(masked) << {carried[channel], 3'd0}) | 120'(carry[channel]);
    total  = 4'(carried[channel]) + used;
    done   = 18'(used) == segment_left[channel];

    push_full  = gather && total >= 4'd8;
    push_flush = gather && done && total != 4'd8;
    full_word  = '{channel: channel, start: 1'b0, last: done && total == 4'd8, lost: 1'b0, data: joined[63:0]};
    flush_word = '{channel: channel, start: 1'b0, last: 1'b1, lost: 1'b0,
                   data: total > 4'd8 ? 64'(joined[119:64]) : joined[63:0]};

    // Words pushed this cycle, in stream order
    pushes = '0;
    pushed = '{default: '0};
    if (opening) begin
      pushes    = 2'd1;
      pushed[0] = admit ? '{channel: channel, start: 1'b1, last: 1'b0, lost: 1'b0,
                            data: swap_bytes(plan_record[127:64])}
                        : '{channel: channel, start: 1'b1, last: 1'b1, lost: 1'b1,
                            data: {part_bytes, codeword.frame, codeword.tag}};
    end else if (emit && body) begin
      if (second_due) begin
        pushed[0] = second;
        pushes    = 2'd1;
      end
      if (push_full) begin
        pushed[pushes[0]] = full_word;
        pushes            = pushes + 2'd1;
      end
      if (push_flush) begin
        pushed[pushes[0]] = flush_word;
        pushes            = pushes + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      admitted     <= '0;
      segment_left <= '{default: '0};
      carry        <= '{default: '0};
      carried      <= '{default: '0};
      second_due   <= 1'b0;
      second       <= '0;
    end else begin
      if (opening) begin
        admitted[channel]     <= admit;
        segment_left[channel] <= segment_bytes;
        carried[channel]      <= '0;
        carry[channel]        <= '0;
        second_due            <= admit;
        second                <= '{channel: channel, start: 1'b0, last: !plan.segment, lost: 1'b0,
                                   data: swap_bytes(plan_record[63:0])};
      end else if (emit && body)
        second_due <= 1'b0;

      if (gather) begin
        segment_left[channel] <= segment_left[channel] - 18'(used);
        if (total >= 4'd8) begin
          carry[channel]   <= joined[119:64];
          carried[channel] <= 3'(total - 4'd8);
        end else begin
          carry[channel]   <= joined[55:0];
          carried[channel] <= 3'(total);
        end
        if (done) begin
          carry[channel]   <= '0;
          carried[channel] <= '0;
        end
      end
    end

  // BUFFER
  // Two RAM banks hold the even and the odd entries, so two words pushed in
  // one cycle land in different banks. A word is read a cycle after its push
  // at the earliest, never while it is written.
  localparam int WIDTH = $bits(trace_word_t);

  logic             pop;
  logic             pop_bank;
  logic [1:0]       bank_write, bank_write_stage;
  trace_word_t      bank_data [2], bank_data_stage [2];
  logic [BITS-2:0]  bank_address [2], bank_address_stage [2];
  logic [WIDTH-1:0] bank_read [2];
  logic [BITS:0]    buffer_written;

  assign buffer_count = buffer_write - buffer_read;
  assign pop          = buffer_visible != buffer_read;

  always_comb begin
    bank_write   = '0;
    bank_data    = '{default: '0};
    bank_address = '{default: '0};
    for (int k = 0; k < 2; k++) begin
      logic [BITS-1:0] entry;
      entry = buffer_write[BITS-1:0] + BITS'(k);
      if (2'(k) < pushes) begin
        bank_write[entry[0]]   = 1'b1;
        bank_data[entry[0]]    = pushed[k];
        bank_address[entry[0]] = entry[BITS-1:1];
      end
    end
  end

  // The RAMs are written from registers, because the placer can put them far
  // from the gather logic. An entry is visible to the read side only once
  // written, two cycles after its push.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_write_stage   <= '0;
      bank_data_stage    <= '{default: '0};
      bank_address_stage <= '{default: '0};
    end else begin
      bank_write_stage   <= bank_write;
      bank_data_stage    <= bank_data;
      bank_address_stage <= bank_address;
    end

  for (genvar b = 0; b < 2; b++) begin : bank
    ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH / 2), .OLD_ON_COLLISION(1'b0)) ram (
      .clk,
      .we    (bank_write_stage[b]),
      .waddr (bank_address_stage[b]),
      .wdata (bank_data_stage[b]),
      .re    (pop && buffer_read[0] == 1'(b)),
      .raddr (buffer_read[BITS-1:1]),
      .rdata (bank_read[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer_write   <= '0;
      buffer_written <= '0;
      buffer_visible <= '0;
      buffer_read    <= '0;
      trace_valid    <= 1'b0;
      pop_bank       <= 1'b0;
    end else begin
      buffer_write   <= buffer_write + (BITS + 1)'(pushes);
      buffer_written <= buffer_write;
      buffer_visible <= buffer_written;
      buffer_read    <= buffer_read + (BITS + 1)'(pop);
      trace_valid    <= pop;
      pop_bank       <= buffer_read[0];
    end

  assign trace_word = pop_bank ? bank_read[1] : bank_read[0];

`ifndef SYNTHESIS
  // ORDER CHECK
  // Simulation only, from the slots alone. A slot that empties was picked in
  // the cycle before. Its codeword must have been allowed to start, and no
  // other held codeword that could start may have had an earlier deadline,
  // or the same deadline on a lower channel.
  link_desc_t  check_slot [4];
  logic [3:0]  check_valid;
  logic [3:0]  picked;
  logic [1:0]  check_channel;
  logic [15:0] check_ticket;

  function automatic logic may_start(input logic [1:0] c, input logic [15:0] ticket);
    return check_valid[c] && (!check_slot[c].ticketed || check_slot[c].ticket == ticket);
  endfunction

  assign picked = check_valid & ~slot_valid;

  always_comb begin
    check_channel = '0;
    for (int c = 3; c >= 0; c--)
      if (picked[c])
        check_channel = 2'(c);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_valid  <= '0;
      check_ticket <= '0;
    end else begin
      check_valid <= slot_valid;
      check_slot  <= slot;
      if (picked != '0) begin
        assert ($onehot(picked))
          else $error("link order: channels %b taken at once", picked);
        assert (may_start(check_channel, check_ticket))
          else $error("link order: channel %0d taken out of ticket order, ticket %0d due",
                      check_channel, check_ticket);
        for (int c = 0; c < 4; c++)
          if (c != int'(check_channel) && may_start(2'(c), check_ticket))
            assert ($signed(check_slot[c].deadline - check_slot[check_channel].deadline) > 0 ||
                    (check_slot[c].deadline == check_slot[check_channel].deadline && c > int'(check_channel)))
              else $error("link order: channel %0d taken while channel %0d may start with an earlier deadline",
                          check_channel, c);
        if (check_slot[check_channel].ticketed)
          check_ticket <= check_ticket + 16'd1;
      end
    end
`endif

endmodule

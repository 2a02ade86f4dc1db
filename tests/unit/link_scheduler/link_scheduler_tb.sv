// Four segmenter models feed link_scheduler; every pick, payload request and packet is checked.
`timescale 1ns/1ps
module link_scheduler_tb;
  import packer_pkg::*;
  import link_pkg::*;

  parameter int PACKETS = 6000;

  logic clk = 0, rst_n = 0;
  always #10 clk = !clk;

  // Core time starts just below a wrap of its low 32 bits, where deadlines
  // are compared.
  localparam logic [47:0] TIME_START = 48'h0000_FFFF_0000;
  logic [47:0] now = TIME_START;
  always @(posedge clk) now <= now + 48'd1;

  logic [3:0]  desc_valid = 0, desc_ready, payload_valid = 0, payload_ready;
  link_desc_t  desc [4];
  logic [63:0] payload [4];
  logic        link_valid, link_ready = 1;
  link_word_t  link_word;
  logic [3:0]  grant_done, late, reorder_breach;
  logic        trace_valid;
  trace_word_t trace_word;

  link_scheduler dut (.*);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 10) $finish;
  endtask

  // STIMULUS
  // Parts are made in release order, so tickets rise within every channel.
  typedef byte unsigned bytes_t[$];
  typedef struct {
    link_desc_t desc;
    bytes_t     payload;
  } packet_t;

  packet_t queue [4][$];

  // Trace words each part must produce, by channel in part order: the plan
  // record as two words, then its 4 + R segment bytes zero-filled to a word.
  typedef struct {
    logic [63:0] words [$];
    logic [15:0] tag;
    logic [15:0] frame;
    logic [31:0] stream_bytes;
  } trace_part_t;

  trace_part_t trace_expected [4][$];
  logic [63:0] words_due [4][$];   // payload words not yet taken, by channel
  int      stall_percent = 0;
  int      slow_percent = 0;
  int      slow_words = 0;
  int      link_stall_percent = 0;
  int      made = 0;

  int          ticket = 0;
  logic [31:0] base [4];
  logic [11:0] flow_sequence [64];
  initial foreach (flow_sequence[f]) flow_sequence[f] = 12'($urandom);
  initial for (int c = 0; c < 4; c++) base[c] = TIME_START[31:0] + 32'($urandom_range(0, 2000));

  // Small parts are one codeword of 9 to 12 bytes with every byte reserved,
  // so each takes one trace word more than link words.
  function automatic void make_parts(input int count, input bit small_parts = 0);
    for (int p = 0; p < count; p++) begin
      int  channel = $urandom_range(0, 3);
      int  codewords = small_parts ? 1 : $urandom_range(1, 4);
      bit  ticketed = $urandom_range(0, 9) < 8;
      logic [15:0] tag = 16'($urandom);
      // Most parts use four flows, so segments of one flow are often sent on
      // two channels at once, at distances around the reorder limit.
      logic [5:0]  flow = $urandom_range(0, 3) == 0 ? 6'($urandom) : 6'($urandom_range(0, 3));
      int  first_index = $urandom_range(1) ? 0 : $urandom_range(1, 300);
      logic [15:0] frame = 16'($urandom);
      part_plan_t  plan = '0;
      bytes_t      part_payload = {};
      int          first_packet = queue[channel].size();
      base[channel] += 32'($urandom_range(0, 1600));

      // Channels of one numerology share frame starts, so deadlines can tie.
      if ($urandom_range(0, 3) == 0) base[channel] = base[$urandom_range(0, 3)];

      for (int i = 0; i < codewords; i++) begin
        packet_t packet;
        int      bytes;
        case (small_parts ? 6 : $urandom_range(0, 5))
          6:       bytes = $urandom_range(9, 12);
          0:       bytes = 0;
          1:       bytes = $urandom_range(1, 12);
          2:       bytes = 1800;
          default: bytes = $urandom_range(13, 700);
        endcase
        packet.desc = '0;
        packet.payload = {};
        packet.desc.channel = 2'(channel);
        packet.desc.codeword.tag = tag;
        packet.desc.codeword.flow = flow;
        packet.desc.codeword.frame = frame;
        packet.desc.codeword.index = 16'(first_index + i);
        packet.desc.codeword.code = bytes == 0 ? CODE_NONE : 2'($urandom_range(1, 3));
        packet.desc.codeword.bytes = 11'(bytes);
        packet.desc.codeword.first_of_part = i == 0;
        packet.desc.codeword.last_of_part = i == codewords - 1;
        packet.desc.codeword.last_of_grant = i == codewords - 1 && $urandom_range(1);
        packet.desc.deadline = base[channel] + 32'(i * 50);
        packet.desc.ticketed = ticketed && i == 0;
        packet.desc.ticket = ticketed ? 16'(ticket) : 16'($urandom);
        for (int b = 0; b < bytes; b++) packet.payload.push_back(8'($urandom));
        for (int w = 0; w < (bytes + 7) / 8; w++) begin
          logic [63:0] data = '0;
          for (int b = 0; b < 8 && 8 * w + b < bytes; b++)
            data[8*b +: 8] = packet.payload[8*w+b];
          words_due[channel].push_back(data);
        end
        part_payload = {part_payload, packet.payload};
        queue[channel].push_back(packet);
        made++;
      end
      if (ticketed) ticket++;

      // The plan rides on the part's first codeword only.
      plan.last_of_grant   = queue[channel][$].desc.codeword.last_of_grant;
      plan.segment         = part_payload.size() >= 4 && (small_parts || $urandom_range(0, 9) < 8);
      case ($urandom_range(0, 5))
        0:       flow_sequence[flow] += 12'd2047;
        1:       flow_sequence[flow] += 12'd2048;
        2:       flow_sequence[flow] += 12'($urandom);
        default: flow_sequence[flow] += 12'd1;
      endcase
      plan.sequence_number = flow_sequence[flow];
      plan.reserved_bytes  = !plan.segment ? 17'd0 :
                             small_parts ? 17'(part_payload.size() - 4) : 17'($urandom_range(0, part_payload.size() - 4));
      plan.full_long       = 6'($urandom);
      plan.full_medium     = 8'($urandom);
      plan.full_short      = 10'($urandom);
      plan.shortened_code  = 2'($urandom);
      plan.shortened_bytes = 11'($urandom);
      queue[channel][first_packet].desc.plan = plan;
      trace_expected[channel].push_back(trace_part(queue[channel][first_packet].desc, part_payload));
    end
  endfunction

  function automatic logic [63:0] bytes_word(input logic [127:0] record, input int first);
    for (int b = 0; b < 8; b++)
      bytes_word[8*b +: 8] = record[127 - 8 * (first + b) -: 8];
  endfunction

  function automatic trace_part_t trace_part(input link_desc_t first, input bytes_t payload);
    trace_part_t    part;
    logic [127:0]   record;
    int             stored = first.plan.segment ? 4 + int'(first.plan.reserved_bytes) : 0;
    int             words = (stored + 7) / 8;
    record = {4'h1, first.codeword.index == 16'd0, first.plan.last_of_grant, first.plan.segment,
              first.plan.sequence_number, first.codeword.tag, first.codeword.frame, first.plan.reserved_bytes,
              first.plan.full_long, first.plan.full_medium, first.plan.full_short, first.plan.shortened_code,
              first.plan.shortened_bytes, first.deadline[22:0]};
    part.words = {bytes_word(record, 0), bytes_word(record, 8)};
    for (int w = 0; w < words; w++) begin
      logic [63:0] word = '0;
      for (int b = 0; b < 8 && 8 * w + b < stored; b++)
        word[8*b +: 8] = payload[8*w+b];
      part.words.push_back(word);
    end
    part.tag = first.codeword.tag;
    part.frame = first.codeword.frame;
    part.stream_bytes = 32'(16 + 8 * words);
    return part;
  endfunction

  // SEGMENTER MODELS
  // A model drives at the falling edge and then reads the registered ready
  // of the same cycle, which tells it whether the next rising edge takes its
  // word. Descriptors and payload words are offered apart and held until taken.
  task automatic wait_ready(input int c, input bit word);
    #1;
    while (!(word ? payload_ready[c] : desc_ready[c])) begin
      @(negedge clk);
      #1;
    end
  endtask

  for (genvar c = 0; c < 4; c++) begin : segmenter
    initial begin
      desc[c] = '0;
      wait (rst_n);
      forever begin
        @(negedge clk);
        desc_valid[c] = queue[c].size() != 0 && $urandom_range(99) >= stall_percent;
        if (!desc_valid[c]) continue;
        desc[c] = queue[c][0].desc;
        wait_ready(c, 0);
        void'(queue[c].pop_front());
      end
    end

    // A slow word is offered only some cycles after payload_ready is seen,
    // as from a FIFO head that is still being read.
    initial begin
      payload[c] = '0;
      wait (rst_n);
      forever begin
        @(negedge clk);
        payload_valid[c] = 0;
        if (words_due[c].size() == 0 || $urandom_range(99) < stall_percent) continue;
        if ($urandom_range(99) < slow_percent) begin
          wait_ready(c, 1);
          repeat ($urandom_range(1, 4)) @(negedge clk);
          slow_words++;
        end
        payload[c] = words_due[c][0];
        payload_valid[c] = 1;
        wait_ready(c, 1);
        void'(words_due[c].pop_front());
      end
    end
  end

  always @(negedge clk) link_ready = $urandom_range(99) >= link_stall_percent;

  // PICK CHECK
  // A descriptor is held from the edge that takes it. A held channel's
  // desc_ready rising again shows the pick, which was made in the cycle
  // before, so the order is checked against the descriptors held then.
  int          cycle = 0;               // cycle whose port values the checks read
  int          cycles_running = 0;      // cycles since reset ended
  logic [3:0]  held = 0;
  link_desc_t  held_desc [4];
  int          held_from [4];
  int          next_ticket = 0;
  int          picks = 0, contested = 0, tied = 0;
  packet_t     picked [$];

  function automatic bit startable(input int c, input int pick_cycle);
    return held[c] && held_from[c] <= pick_cycle &&
           (!held_desc[c].ticketed || int'(held_desc[c].ticket) == next_ticket);
  endfunction

  task automatic check_pick(input int chosen);
    automatic int pick_cycle = cycle - 1;
    if (held_from[chosen] > pick_cycle)
      fail($sformatf("desc_ready %0d high in the first cycle its descriptor is held", chosen));
    else if (!startable(chosen, pick_cycle))
      fail($sformatf("channel %0d picked out of ticket order, ticket %0d due", chosen, next_ticket));
    for (int c = 0; c < 4; c++) if (c != chosen && startable(c, pick_cycle)) begin
      automatic int difference = int'(held_desc[c].deadline - held_desc[chosen].deadline);
      if (difference < 0)
        fail($sformatf("channel %0d picked while channel %0d held an earlier deadline", chosen, c));
      else if (difference == 0 && c < chosen)
        fail($sformatf("channel %0d picked while lower channel %0d held the same deadline", chosen, c));
      contested++;
      if (difference == 0) tied++;
    end
    if (held_desc[chosen].ticketed) next_ticket++;
  endtask

  // REORDER CHECK
  // The pulse follows a first codeword's pick by two cycles, one after the
  // cycle in which the pick shows.
  logic [3:0]  sending = 0;
  logic [5:0]  sending_flow [4];
  logic [11:0] sending_sequence [4];
  logic [3:0]  reorder_next = 0;
  int          reorder_seen = 0, reorder_passed = 0;

  task automatic check_reorder();
    if (reorder_breach != reorder_next)
      fail($sformatf("reorder_breach %b, expected %b", reorder_breach, reorder_next));
    reorder_next = 0;
  endtask

  task automatic expect_reorder(input int chosen, input link_desc_t d);
    if (d.codeword.first_of_part) begin
      if (d.plan.segment)
        for (int c = 0; c < 4; c++)
          if (c != chosen && sending[c] && sending_flow[c] == d.codeword.flow) begin
            if (12'(d.plan.sequence_number - sending_sequence[c]) >= 12'd2048)
              reorder_next[chosen] = 1;
            else
              reorder_passed++;
          end
      if (reorder_next[chosen]) reorder_seen++;
      sending[chosen]          = d.plan.segment && !d.codeword.last_of_part;
      sending_flow[chosen]     = d.codeword.flow;
      sending_sequence[chosen] = d.plan.sequence_number;
    end else if (d.codeword.last_of_part)
      sending[chosen] = 0;
  endtask

  // PAYLOAD CHECK
  // Picked codewords owe ceil(j / 8) words each, asked for in pick order.
  typedef struct {
    int channel;
    int words;
  } request_t;

  request_t    requests [$];
  int          payload_words = 0, payload_waits = 0;

  task automatic check_payload();
    if ($countones(payload_ready) > 1) fail($sformatf("payload_ready %b on two channels", payload_ready));
    for (int c = 0; c < 4; c++) if (payload_ready[c]) begin
      if (requests.size() == 0)
        fail($sformatf("payload_ready %0d high with no word owed", c));
      else if (requests[0].channel != c)
        fail($sformatf("payload_ready %0d high with words of channel %0d still due (%0d)", c, requests[0].channel,
                       requests[0].words));
      else if (payload_valid[c]) begin
        payload_words++;
        if (--requests[0].words == 0) void'(requests.pop_front());
      end else
        payload_waits++;
    end
  endtask

  // OUTPUT CHECK
  bytes_t      stream;
  int          received = 0, bytes_out = 0, words_out = 0;
  int          expected_done [4], expected_late [4], seen_done [4], seen_late [4];
  logic [3:0]  done_next = 0, late_next = 0;

  function automatic bytes_t header_of(input link_desc_t d);
    bytes_t header;
    logic [7:0] crc = 0;
    logic [7:0] flags, count_high, flow;
    flags      = {d.channel, d.codeword.code, d.codeword.first_of_part, d.codeword.last_of_part,
                  d.codeword.last_of_grant, 1'b0};
    count_high = {5'd0, d.codeword.bytes[10:8]};
    flow       = {2'd0, d.codeword.flow};
    header = {8'hFB, flags, d.codeword.tag[15:8], d.codeword.tag[7:0],
              d.codeword.frame[15:8], d.codeword.frame[7:0],
              d.codeword.index[15:8], d.codeword.index[7:0],
              count_high, d.codeword.bytes[7:0], flow};
    for (int i = 0; i < 11; i++) crc = crc8_byte(crc, header[i]);
    header.push_back(crc);
    return header;
  endfunction

  function automatic bit same(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // The payload of a picked packet is only known to the segmenter model, so
  // the reference keeps every made packet by channel in making order.
  packet_t made_by_channel [4][$];

  task automatic check_output();
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (grant_done[c]) seen_done[c]++;
        if (late[c]) seen_late[c]++;
        if (grant_done[c] != done_next[c]) fail($sformatf("grant_done %0d wrong", c));
        if (late[c] != late_next[c]) fail($sformatf("late %0d wrong", c));
      end
    end
    done_next = 0;
    late_next = 0;
    if (rst_n && link_valid && link_ready) begin
      words_out++;
      bytes_out += int'(link_word.count);
      if (link_word.first != (stream.size() == 0)) fail("first flag wrong");
      if (!link_word.last && link_word.count != 8) fail("short word inside a packet");
      if (link_word.count == 0 || link_word.count > 8) fail("bad byte count");
      for (int b = 0; b < int'(link_word.count); b++) stream.push_back(link_word.data[8*b +: 8]);
      if (link_word.last) begin
        packet_t expected;
        bytes_t  reference;
        int      channel;
        if (picked.size() == 0) begin
          fail("packet that was never picked");
        end else begin
          expected = picked.pop_front();
          channel = int'(expected.desc.channel);
          reference = header_of(expected.desc);
          begin
            automatic packet_t source = made_by_channel[channel].pop_front();
            if (source.desc != expected.desc) fail("descriptor order broken within a channel");
            reference = {reference, source.payload};
          end
          if (!same(stream, reference))
            fail($sformatf("packet %0d of channel %0d differs (%0d bytes, %0d expected)",
                           received, channel, stream.size(), reference.size()));
          if (expected.desc.codeword.last_of_grant) begin
            done_next[channel] = 1;
            expected_done[channel]++;
          end
          if (int'(now[31:0] - expected.desc.deadline) > 0) begin
            late_next[channel] = 1;
            expected_late[channel]++;
          end
        end
        stream = {};
        received++;
      end
    end
  endtask

  // The checks read the port values of the cycle that the edge ends, in
  // this order, so a pick is known before its payload words and its packet.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_running = 0;
      if (payload_ready != 0) fail($sformatf("payload_ready %b high in reset", payload_ready));
      if (desc_ready != 0) fail($sformatf("desc_ready %b high in reset", desc_ready));
    end else begin
      automatic logic [3:0] rising = held & desc_ready;
      if ($countones(rising) > 1) fail($sformatf("desc_ready %b shows two picks in one cycle", rising));
      check_reorder();
      for (int c = 0; c < 4; c++) if (rising[c]) begin
        automatic packet_t packet;
        automatic int      words = (int'(held_desc[c].codeword.bytes) + 7) / 8;
        check_pick(c);
        expect_reorder(c, held_desc[c]);
        packet.desc = held_desc[c];
        packet.payload = {};
        picked.push_back(packet);
        if (words > 0) requests.push_back('{channel: c, words: words});
        held[c] = 0;
        picks++;
      end

      // The register is still empty in the first cycle out of reset.
      if (cycles_running > 0)
        for (int c = 0; c < 4; c++) if (!held[c] && !desc_ready[c])
          fail($sformatf("desc_ready %0d low with its holding register empty", c));
      cycles_running++;

      check_payload();

      for (int c = 0; c < 4; c++) if (desc_valid[c] && desc_ready[c]) begin
        held[c] = 1;
        held_desc[c] = desc[c];
        held_from[c] = cycle + 1;
      end
    end
    check_output();
    cycle++;
  end

  // TRACE CHECK
  // Every part gives its words in order within its channel, or one lost word.
  int          trace_at [4] = '{default: -1};   // next word of the open part, -1 between parts
  int          trace_parts = 0, trace_lost = 0, trace_words = 0;

  always @(posedge clk) if (rst_n && trace_valid) begin
    automatic int c = int'(trace_word.channel);
    trace_words++;
    if (trace_expected[c].size() == 0)
      fail($sformatf("trace word on channel %0d with no part due", c));
    else if (trace_word.lost) begin
      automatic trace_part_t part = trace_expected[c].pop_front();
      if (trace_at[c] >= 0) fail($sformatf("lost word inside a part on channel %0d", c));
      if (!trace_word.start || !trace_word.last)
        fail("lost word without its start and last flags");
      if (trace_word.data != {part.stream_bytes, part.frame, part.tag})
        fail($sformatf("lost word %h, expected tag %h frame %h bytes %0d", trace_word.data, part.tag, part.frame,
                       part.stream_bytes));
      trace_lost++;
      trace_at[c] = -1;
    end else begin
      automatic int at = trace_at[c] < 0 ? 0 : trace_at[c];
      automatic int count = trace_expected[c][0].words.size();
      if (trace_word.start != (at == 0))
        fail($sformatf("trace start flag %b at word %0d of a part on channel %0d", trace_word.start, at, c));
      if (trace_word.last != (at == count - 1))
        fail($sformatf("trace last flag %b at word %0d of %0d on channel %0d", trace_word.last, at, count, c));
      if (trace_word.data != trace_expected[c][0].words[at])
        fail($sformatf("trace word %0d of tag %h on channel %0d is %h, expected %h", at, trace_expected[c][0].tag, c,
                       trace_word.data, trace_expected[c][0].words[at]));
      if (at == count - 1) begin
        void'(trace_expected[c].pop_front());
        trace_parts++;
        trace_at[c] = -1;
      end else
        trace_at[c] = at + 1;
    end
  end

  initial begin
    int last_received = -1;
    forever begin
      repeat (100000) @(posedge clk);
      if (received == last_received) begin
        fail($sformatf("no progress: %0d of %0d packets, next ticket %0d, held %b, %0d codewords owe words",
                       received, made, next_ticket, held, requests.size()));
        for (int c = 0; c < 4; c++)
          $display("  channel %0d: %0d queued, %0d words due, held ticketed %b ticket %0d", c, queue[c].size(),
                   words_due[c].size(), held_desc[c].ticketed, held_desc[c].ticket);
        $finish;
      end
      last_received = received;
    end
  end

  initial begin
    int throughput_start, throughput_words, total_late = 0;
    real rate;

    make_parts(PACKETS / 2);
    for (int c = 0; c < 4; c++) made_by_channel[c] = queue[c];
    repeat (3) @(negedge clk);
    rst_n = 1;

    // full rate: every source ready, link never stalls
    wait (received >= made / 3);
    throughput_start = words_out;
    begin
      automatic int cycles_start = int'(now);
      automatic int bytes_start = bytes_out;
      wait (received >= 2 * made / 3);
      rate = real'(bytes_out - bytes_start) / real'(int'(now) - cycles_start);
      $display("full rate: %0d words in %0d cycles, %.2f bytes per cycle",
               words_out - throughput_start, int'(now) - cycles_start, rate);
      if (rate < 7.0) fail("below the link rate");
    end
    wait (received == made);

    // stalls on both sides, slow payload heads
    stall_percent = 30;
    slow_percent = 30;
    link_stall_percent = 30;
    begin
      automatic int made_before = made;
      make_parts(PACKETS / 2);
      for (int c = 0; c < 4; c++) begin
        made_by_channel[c] = {made_by_channel[c], queue[c]};
      end
      fork
        begin
          repeat (3000000) @(posedge clk);
          fail("stalled run did not finish");
        end
        wait (received == made);
      join_any
      disable fork;
      if (made == made_before) fail("no second run");
    end
    // a burst of small parts at full rate, longer than the trace buffer holds
    stall_percent = 0;
    slow_percent = 0;
    link_stall_percent = 0;
    begin
      automatic int lost_before = trace_lost;
      make_parts(3000, 1);
      for (int c = 0; c < 4; c++)
        made_by_channel[c] = {made_by_channel[c], queue[c]};
      fork
        begin
          repeat (3000000) @(posedge clk);
          fail("small-part run did not finish");
        end
        wait (received == made);
      join_any
      disable fork;
      repeat (2000) @(posedge clk);
      if (trace_lost == lost_before) fail("the small-part burst lost no trace part");
    end

    if (requests.size() != 0)
      fail($sformatf("%0d codewords still owe payload words, the first %0d on channel %0d", requests.size(),
                     requests[0].words, requests[0].channel));
    if (held != 0) fail($sformatf("descriptors %b still held", held));
    if (picks != made) fail($sformatf("%0d picks for %0d packets", picks, made));
    for (int c = 0; c < 4; c++) begin
      if (words_due[c].size() != 0) fail($sformatf("channel %0d: %0d payload words never taken", c, words_due[c].size()));
      if (trace_expected[c].size() != 0)
        fail($sformatf("channel %0d: %0d parts never traced", c, trace_expected[c].size()));
      if (seen_done[c] != expected_done[c]) fail($sformatf("channel %0d: %0d grant_done, %0d expected", c, seen_done[c], expected_done[c]));
      if (seen_late[c] != expected_late[c]) fail($sformatf("channel %0d: %0d late, %0d expected", c, seen_late[c], expected_late[c]));
      total_late += seen_late[c];
    end
    $display("link_scheduler: %0d packets, %0d picks, %0d tickets, %0d late, %0d errors",
             received, picks, next_ticket, total_late, errors);
    $display("order: %0d startable descriptors passed over at a pick, %0d of them on a tied deadline", contested, tied);
    $display("payload: %0d words, %0d offered only when asked, %0d cycles asked and not offered",
             payload_words, slow_words, payload_waits);
    $display("trace: %0d words, %0d parts, %0d parts lost", trace_words, trace_parts, trace_lost);
    $display("reorder: %0d segments started 2048 or more ahead, %0d comparisons below it", reorder_seen,
             reorder_passed);
    if (trace_parts == 0) fail("no part traced");
    if (reorder_seen == 0 || reorder_passed == 0) fail("reorder check not exercised both ways");
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule

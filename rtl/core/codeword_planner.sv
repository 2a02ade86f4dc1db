// Turns the frame sums of each grant into its codewords and parts.
module codeword_planner import packer_pkg::*; #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,             // clock gate enable

  // FRAME RECORDS
  input  logic        frame_valid,
  input  frame_bits_t frame_bits,
  input  logic        frame_bank,
  output logic        frame_ready,

  // CODEWORD PARAMETERS
  output logic [4:0]  param_address,   // bank, row
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] param_data,      // bit 3 unused
  /* verilator lint_on UNUSEDSIGNAL */

  // PARTS AND CODEWORDS
  output logic        part_valid,
  output part_t       part,
  input  logic        part_ready,

  output logic        codeword_valid,
  output codeword_t   codeword,
  input  logic        codeword_ready,
  output logic        busy
);

  // CODES
  localparam int SCALE = 25;
  localparam logic [14:0] RECIPROCAL_LONG   = 15'((2 ** SCALE) / N_LONG);
  localparam logic [14:0] RECIPROCAL_MEDIUM = 15'((2 ** SCALE) / N_MEDIUM);
  localparam logic [14:0] RECIPROCAL_SHORT  = 15'((2 ** SCALE) / N_SHORT);

  function automatic logic [13:0] length_of(input logic [1:0] code);
    case (code)
      CODE_LONG:   return 14'(N_LONG);
      CODE_MEDIUM: return 14'(N_MEDIUM);
      default:     return 14'(N_SHORT);
    endcase
  endfunction

  function automatic logic [10:0] parity_of(input logic [1:0] code);
    case (code)
      CODE_LONG:   return 11'(P_LONG);
      CODE_MEDIUM: return 11'(P_MEDIUM);
      default:     return 11'(P_SHORT);
    endcase
  endfunction

  function automatic logic [10:0] bytes_of(input logic [1:0] code);
    case (code)
      CODE_LONG:   return 11'(K_LONG);
      CODE_MEDIUM: return 11'(K_MEDIUM);
      default:     return 11'(K_SHORT);
    endcase
  endfunction

  function automatic logic [14:0] reciprocal_of(input logic [1:0] code);
    case (code)
      CODE_LONG:   return RECIPROCAL_LONG;
      CODE_MEDIUM: return RECIPROCAL_MEDIUM;
      default:     return RECIPROCAL_SHORT;
    endcase
  endfunction

  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  flow;
    logic [3:0]  row;                // table row of the first frame
    logic [15:0] frame;
    logic        bank;
    logic [24:0] bits;
    logic [8:0]  frames;             // frames with bits
  } grant_entry_t;

  typedef struct packed {
    logic [8:0]  offset;             // frame less the grant's first frame
    logic [24:0] bits;
  } frame_entry_t;

  // Codeword indices where each code's full codewords end
  typedef struct packed {
    logic [15:0] long_end;
    logic [15:0] medium_end;
    logic [15:0] short_end;
    logic [15:0] total;
    logic [1:0]  short_code;         // CODE_NONE when no shortened codeword
    logic [10:0] short_bytes;
    logic [13:0] short_size;
  } schedule_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  flow;
    logic [15:0] frame;
    logic [8:0]  frames;
    schedule_t   schedule;
  } plan_t;

  // FRAME INTAKE
  logic         buffer_push;
  frame_entry_t buffer_data;
  logic         buffer_full;
  logic [8:0]   buffer_pop;          // entries taken this cycle
  logic         buffer_valid;
  frame_entry_t buffer_head;
  logic         buffer_empty;

  grant_entry_t [1:0] queue;
  logic               queue_write;
  logic               queue_read;
  logic [1:0]         queue_count;
  logic               queue_pop;

  logic        open;
  logic [24:0] open_bits;
  logic [8:0]  open_frames;
  logic [15:0] open_base;
  logic        open_bank;
  logic [3:0]  open_row;

  logic        take;
  logic        nonzero;
  logic [15:0] base;
  logic        base_bank;
  logic [3:0]  base_row;
  logic [24:0] bits_sum;
  logic [8:0]  frames_sum;

  assign frame_ready = run && !buffer_full && queue_count != 2'd2;
  assign take        = frame_valid && frame_ready;
  assign nonzero     = frame_bits.bits != '0;
  assign base        = frame_bits.first ? frame_bits.frame : open_base;
  assign base_bank   = frame_bits.first ? frame_bank : open_bank;
  assign base_row    = frame_bits.first ? frame_bits.row : open_row;
  assign bits_sum    = (frame_bits.first ? 25'd0 : open_bits) + frame_bits.bits;
  assign frames_sum  = (frame_bits.first ? 9'd0 : open_frames) + 9'(nonzero);

  assign buffer_push = take && nonzero;
  assign buffer_data = {9'(frame_bits.frame - base), frame_bits.bits};

  grant_entry_t arrival;

  always_comb begin
    arrival.tag    = frame_bits.tag;
    arrival.flow   = frame_bits.flow;
    arrival.row    = base_row;
    arrival.frame  = base;
    arrival.bank   = base_bank;
    arrival.bits   = bits_sum;
    arrival.frames = frames_sum;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open        <= 1'b0;
      open_bits   <= '0;
      open_frames <= '0;
      open_base   <= '0;
      open_bank   <= 1'b0;
      open_row    <= '0;
      queue       <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else if (run) begin
      if (take) begin
        open        <= !frame_bits.last;
        open_bits   <= bits_sum;
        open_frames <= frames_sum;
        open_base   <= base;
        open_bank   <= base_bank;
        open_row    <= base_row;
        if (frame_bits.last) begin
          queue[queue_write] <= arrival;
          queue_write        <= !queue_write;
        end
      end
      if (queue_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(take && frame_bits.last) - 2'(queue_pop);
    end

  codeword_planner_fifo #(.WIDTH($bits(frame_entry_t)), .DEPTH(512)) frames (
    .clk,
    .rst_n,
    .run,
    .push       (buffer_push),
    .push_data  (buffer_data),
    .full       (buffer_full),
    .pop        (buffer_pop),
    .head_valid (buffer_valid),
    .head       (buffer_head),
    .empty      (buffer_empty)
  );

  // DIVISION
  // N / n is taken as floor(N * floor(2^25 / n) / 2^25) and one correction.
  // With r = floor(2^25 / n) and 0 <= 2^25 / n - r < 1, the estimate falls
  // short of N / n by less than N / 2^25, which is below 1 for N < 2^25. The
  // estimate is therefore the quotient or one less, and a remainder of n or
  // more adds the missing one.
  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_DIVIDE,
    PLAN_MULTIPLY,
    PLAN_ESTIMATE,
    PLAN_BACK,
    PLAN_CORRECT,
    PLAN_SHORTEN,
    PLAN_HANDOFF
  } plan_state_e;

  plan_state_e      plan_state;
  logic [15:0]      current_tag;
  logic [5:0]       current_flow;
  logic [15:0]      current_frame;
  logic [8:0]       current_frames;
  logic [2:0]       enables;         // short, medium, long
  logic [2:0][13:0] thresholds;      // n - 8 smax, shortest codeword of each code
  logic [1:0]       code;
  logic [24:0]      rest;
  logic [32:0]      product_low;
  logic [21:0]      product_high;
  logic [14:0]      estimate;
  logic [24:0]      back;
  logic [2:0][15:0] counts;          // full codewords of short, medium, long
  logic [1:0]       short_code;      // CODE_NONE when no shortened codeword
  logic [10:0]      short_bytes;
  logic [15:0]      medium_end;
  logic [15:0]      short_end;
  plan_t            plan;
  logic             plan_valid;
  logic             plan_take;

  grant_entry_t queue_head;
  logic [13:0]  length;
  logic [14:0]  reciprocal;
  logic         enabled;
  logic [24:0]  difference;
  logic [14:0]  quotient;
  logic [1:0]   pick;
  logic [10:0]  pick_bytes;
  plan_t        handoff;

  assign queue_head    = queue[queue_read];
  assign param_address = {queue_head.bank, queue_head.row};
  assign queue_pop     = run && plan_state == PLAN_IDLE && queue_count != 2'd0;
  assign length        = length_of(code);
  assign reciprocal    = reciprocal_of(code);
  assign enabled       = (code == CODE_LONG) ? enables[2] : (code == CODE_MEDIUM) ? enables[1] : enables[0];
  assign difference    = rest - back;
  assign quotient      = 15'((40'(product_low) + {product_high, 18'd0}) >> SCALE);

  // Shortened codeword: the first enabled code with R >= n - 8 smax.
  always_comb begin
    pick = CODE_NONE;
    if (enables[2] && rest >= 25'(thresholds[2]))
      pick = CODE_LONG;
    else if (enables[1] && rest >= 25'(thresholds[1]))
      pick = CODE_MEDIUM;
    else if (enables[0] && rest >= 25'(thresholds[0]))
      pick = CODE_SHORT;
    pick_bytes = (pick == CODE_NONE) ? 11'd0 : 11'((rest - 25'(parity_of(pick))) >> 3);
  end

  always_comb begin
    handoff.tag                  = current_tag;
    handoff.flow                 = current_flow;
    handoff.frame                = current_frame;
    handoff.frames               = current_frames;
    handoff.schedule.long_end    = counts[2];
    handoff.schedule.medium_end  = medium_end;
    handoff.schedule.short_end   = short_end;
    handoff.schedule.total       = short_end + 16'(short_code != CODE_NONE);
    handoff.schedule.short_code  = short_code;
    handoff.schedule.short_bytes = short_bytes;
    handoff.schedule.short_size  = 14'(parity_of(short_code)) + {short_bytes, 3'd0};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plan_state     <= PLAN_IDLE;
      current_tag    <= '0;
      current_flow   <= '0;
      current_frame  <= '0;
      current_frames <= '0;
      enables      <= '0;
      thresholds   <= '0;
      code         <= CODE_LONG;
      rest         <= '0;
      product_low  <= '0;
      product_high <= '0;
      estimate     <= '0;
      back         <= '0;
      counts       <= '0;
      short_code   <= CODE_NONE;
      short_bytes  <= '0;
      medium_end   <= '0;
      short_end    <= '0;
      plan         <= '0;
      plan_valid   <= 1'b0;
    end else if (run) begin
      if (plan_take)
        plan_valid <= 1'b0;

      case (plan_state)
        PLAN_IDLE:
          if (queue_pop) begin
            current_tag    <= queue_head.tag;
            current_flow   <= queue_head.flow;
            current_frame  <= queue_head.frame;
            current_frames <= queue_head.frames;
            enables       <= param_data[2:0];
            thresholds[0] <= 14'(N_SHORT) - 14'({param_data[10:4], 3'd0});
            thresholds[1] <= 14'(N_MEDIUM) - 14'({param_data[20:11], 3'd0});
            thresholds[2] <= 14'(N_LONG) - 14'({param_data[31:21], 3'd0});
            rest          <= queue_head.bits;
            code          <= CODE_LONG;
            plan_state    <= PLAN_DIVIDE;
          end

        // Quotients of 0 and 1 skip the multipliers.
        PLAN_DIVIDE:
          if (!enabled || rest < 25'(length)) begin
            counts[code - 2'd1] <= '0;
            code                <= code - 2'd1;
            if (code == CODE_SHORT)
              plan_state <= PLAN_SHORTEN;
          end else if (rest < 25'({length, 1'b0})) begin
            counts[code - 2'd1] <= 16'd1;
            rest                <= rest - 25'(length);
            code                <= code - 2'd1;
            if (code == CODE_SHORT)
              plan_state <= PLAN_SHORTEN;
          end else
            plan_state <= PLAN_MULTIPLY;

        // Two registered partial products keep the carry chain out of the
        // multiplier stage.
        PLAN_MULTIPLY: begin
          product_low  <= 33'(rest[17:0]) * 33'(reciprocal);
          product_high <= 22'(rest[24:18]) * 22'(reciprocal);
          plan_state   <= PLAN_ESTIMATE;
        end

        PLAN_ESTIMATE: begin
          estimate   <= quotient;
          plan_state <= PLAN_BACK;
        end

        PLAN_BACK: begin
          back       <= 25'(estimate) * 25'(length);
          plan_state <= PLAN_CORRECT;
        end

        PLAN_CORRECT: begin
          if (difference >= 25'(length)) begin
            counts[code - 2'd1] <= 16'(estimate) + 16'd1;
            rest                <= difference - 25'(length);
          end else begin
            counts[code - 2'd1] <= 16'(estimate);
            rest                <= difference;
          end
          code       <= code - 2'd1;
          plan_state <= PLAN_DIVIDE;
          if (code == CODE_SHORT)
            plan_state <= PLAN_SHORTEN;
        end

        PLAN_SHORTEN: begin
          short_code  <= pick;
          short_bytes <= pick_bytes;
          medium_end  <= counts[2] + counts[1];
          short_end   <= counts[2] + counts[1] + counts[0];
          plan_state  <= PLAN_HANDOFF;
        end

        PLAN_HANDOFF:
          if (!plan_valid) begin
            plan       <= handoff;
            plan_valid <= 1'b1;
            plan_state <= PLAN_IDLE;
          end

        default:
          plan_state <= PLAN_IDLE;
      endcase
    end

  // CODEWORD WALK
  // Codeword i belongs to the frame holding its first bit O_i. The walk keeps
  // the bits left in the current frame from O_i on. A part ends where a
  // codeword uses them up, and the next frame is taken from the buffer head in
  // the same cycle, so the walk places one codeword per cycle across parts and
  // grants.
  typedef struct packed {
    logic [1:0]  code;
    logic [10:0] bytes;
    logic [13:0] size;
    logic        last;               // last codeword of the grant
    logic        shortened;
  } attributes_t;

  // Codeword order is long, medium, short, then the shortened one.
  function automatic attributes_t attributes_of(input logic [15:0] number, input schedule_t source);
    attributes_t entry;
    if (number < source.long_end)
      entry.code = CODE_LONG;
    else if (number < source.medium_end)
      entry.code = CODE_MEDIUM;
    else if (number < source.short_end)
      entry.code = CODE_SHORT;
    else
      entry.code = source.short_code;
    if (number < source.short_end) begin
      entry.bytes = bytes_of(entry.code);
      entry.size  = length_of(entry.code);
    end else begin
      entry.bytes = source.short_bytes;
      entry.size  = source.short_size;
    end
    entry.last      = number + 16'd1 == source.total;
    entry.shortened = number >= source.short_end;
    return entry;
  endfunction

  // A plan FIFO entry is a whole codeword record except its index, which the
  // output counts and restarts after the last codeword of each grant.
  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  flow;
    logic [15:0] frame;
    logic [1:0]  code;
    logic [10:0] bytes;
    logic        first_of_part;
    logic        last_of_part;
    logic        last_of_grant;
  } entry_t;

  logic        active;
  logic [15:0] job_tag;
  logic [5:0]  job_flow;
  logic [15:0] job_frame;
  schedule_t   job_schedule;
  attributes_t attributes;
  logic [15:0] index;
  logic [25:0] room;                 // signed, bits left in the frame from O_i
  logic [8:0]  frames_left;          // buffer entries of the grant not yet taken
  logic [15:0] part_frame;
  logic        part_fresh;           // next codeword opens a part
  logic [15:0] part_first;
  logic [17:0] part_bytes;
  logic [15:0] part_count;
  logic [5:0]  part_long;
  logic [7:0]  part_medium;
  logic [9:0]  part_short;

  logic        plan_push;
  entry_t      plan_entry;
  logic        plan_full;

  logic        need_frame;
  logic        last_of_part;
  logic        part_free;
  logic        place;
  logic        finish;
  logic        switch_frame;
  logic        start;
  logic        start_empty;
  logic [25:0] after;
  logic [25:0] head_bits;
  logic [15:0] head_frame;

  assign need_frame   = active && (room[25] || room == '0);
  assign last_of_part = attributes.last || room <= 26'(attributes.size);
  assign part_free    = !part_valid || part_ready;
  assign place        = run && active && !need_frame && !plan_full && (!last_of_part || part_free);
  assign finish       = place && attributes.last;
  assign switch_frame = place && last_of_part && !attributes.last && buffer_valid;
  assign after        = room - 26'(attributes.size);
  assign head_bits    = 26'(buffer_head.bits);
  assign head_frame   = job_frame + 16'(buffer_head.offset);

  // A grant with codewords starts on its first buffer entry, in the cycle
  // that places the previous grant's last codeword when no frame is left over.
  // A grant without one writes its single entry and part at once.
  assign start       = run && plan_valid && plan.schedule.total != 16'd0 && buffer_valid &&
                       (!active || (finish && frames_left == 9'd0));
  assign start_empty = run && plan_valid && plan.schedule.total == 16'd0 && !active && !plan_full && part_free;
  assign plan_take   = start || start_empty;

  always_comb begin
    buffer_pop = '0;
    if (start)
      buffer_pop = 9'd1;
    else if (start_empty)
      buffer_pop = plan.frames;
    else if (finish)
      buffer_pop = frames_left;
    else if (switch_frame || (need_frame && run && buffer_valid))
      buffer_pop = 9'd1;
  end

  part_t empty_part;
  part_t closed_part;

  always_comb begin
    empty_part.channel        = 2'(CHANNEL);
    empty_part.tag            = plan.tag;
    empty_part.flow           = plan.flow;
    empty_part.frame          = plan.frame;
    empty_part.capacity       = '0;
    empty_part.first_codeword = '0;
    empty_part.codewords      = '0;
    empty_part.last_of_grant  = 1'b1;
    empty_part.full_long       = '0;
    empty_part.full_medium     = '0;
    empty_part.full_short      = '0;
    empty_part.shortened_code  = CODE_NONE;
    empty_part.shortened_bytes = '0;

    closed_part.channel        = 2'(CHANNEL);
    closed_part.tag            = job_tag;
    closed_part.flow           = job_flow;
    closed_part.frame          = part_frame;
    closed_part.capacity       = (part_fresh ? 18'd0 : part_bytes) + 18'(attributes.bytes);
    closed_part.first_codeword = part_fresh ? index : part_first;
    closed_part.codewords      = (part_fresh ? 16'd0 : part_count) + 16'd1;
    closed_part.last_of_grant  = attributes.last;

    // Only a grant's last codeword can be shortened, so it always closes its part.
    closed_part.full_long       = (part_fresh ? 6'd0 : part_long) +
                                  6'(!attributes.shortened && attributes.code == CODE_LONG);
    closed_part.full_medium     = (part_fresh ? 8'd0 : part_medium) +
                                  8'(!attributes.shortened && attributes.code == CODE_MEDIUM);
    closed_part.full_short      = (part_fresh ? 10'd0 : part_short) +
                                  10'(!attributes.shortened && attributes.code == CODE_SHORT);
    closed_part.shortened_code  = attributes.shortened ? attributes.code : CODE_NONE;
    closed_part.shortened_bytes = attributes.shortened ? attributes.bytes : 11'd0;
  end

  always_comb begin
    plan_push  = place || start_empty;
    plan_entry = '0;
    if (start_empty) begin
      plan_entry.tag            = plan.tag;
      plan_entry.flow           = plan.flow;
      plan_entry.frame          = plan.frame;
      plan_entry.code           = CODE_NONE;
      plan_entry.first_of_part  = 1'b1;
      plan_entry.last_of_part   = 1'b1;
      plan_entry.last_of_grant  = 1'b1;
    end else begin
      plan_entry.tag            = job_tag;
      plan_entry.flow           = job_flow;
      plan_entry.frame          = part_frame;
      plan_entry.code           = attributes.code;
      plan_entry.bytes          = attributes.bytes;
      plan_entry.first_of_part  = part_fresh;
      plan_entry.last_of_part   = last_of_part;
      plan_entry.last_of_grant  = attributes.last;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active       <= 1'b0;
      job_tag      <= '0;
      job_flow     <= '0;
      job_frame    <= '0;
      job_schedule <= '0;
      attributes   <= '0;
      index        <= '0;
      room         <= '0;
      frames_left  <= '0;
      part_frame   <= '0;
      part_fresh   <= 1'b0;
      part_first   <= '0;
      part_bytes   <= '0;
      part_count   <= '0;
      part_long    <= '0;
      part_medium  <= '0;
      part_short   <= '0;
      part_valid   <= 1'b0;
      part         <= '0;
    end else if (run) begin
      if (part_ready)
        part_valid <= 1'b0;

      // Frames that hold no codeword start
      if (need_frame && buffer_valid) begin
        room        <= room + head_bits;
        part_frame  <= head_frame;
        frames_left <= frames_left - 9'd1;
      end

      if (place) begin
        index      <= index + 16'd1;
        attributes <= attributes_of(index + 16'd1, job_schedule);
        room       <= switch_frame ? after + head_bits : after;
        part_fresh <= last_of_part;
        part_first <= closed_part.first_codeword;
        part_bytes <= closed_part.capacity;
        part_count <= closed_part.codewords;
        part_long   <= closed_part.full_long;
        part_medium <= closed_part.full_medium;
        part_short  <= closed_part.full_short;
        if (switch_frame) begin
          part_frame  <= head_frame;
          frames_left <= frames_left - 9'd1;
        end
        if (last_of_part) begin
          part_valid <= 1'b1;
          part       <= closed_part;
        end
        if (finish)
          active <= 1'b0;
      end

      if (start_empty) begin
        part_valid <= 1'b1;
        part       <= empty_part;
      end

      if (start) begin
        active      <= 1'b1;
        job_tag      <= plan.tag;
        job_flow     <= plan.flow;
        job_frame    <= plan.frame;
        job_schedule <= plan.schedule;
        attributes  <= attributes_of(16'd0, plan.schedule);
        index       <= '0;
        room        <= head_bits;
        frames_left <= plan.frames - 9'd1;
        part_frame  <= plan.frame + 16'(buffer_head.offset);
        part_fresh  <= 1'b1;
      end
    end

  // PLAN FIFO
  logic   plan_pop;
  logic   plan_head_valid;
  entry_t plan_head;
  logic   plan_empty;
  logic   out_free;
  logic [15:0] out_index;
  logic        out_opening;          // next entry opens a grant

  // The FIFO must hold a whole part, because the part record leaves with the
  // part's last codeword and the segmenter takes no codeword before its part
  // is released. A frame holds at most 884,736 bits (256 minislots of 288
  // cells at 12 bits), and every codeword but a grant's last takes at least
  // 1,120, so at most 790 codewords start in one frame.
  localparam int PLAN_DEPTH = 1024;

  logic [10:0] plan_entries;

  sync_fifo #(.WIDTH($bits(entry_t)), .DEPTH(PLAN_DEPTH)) words (
    .clk,
    .rst_n,
    .enable     (run),
    .push       (plan_push),
    .push_data  (plan_entry),
    .head_valid (plan_head_valid),
    .head       (plan_head),
    .pop        (plan_pop),
    .stored     (),
    .entries    (plan_entries)
  );

  assign plan_full  = plan_entries == 11'(PLAN_DEPTH);
  assign plan_empty = plan_entries == 11'd0;

  assign out_free = !codeword_valid || codeword_ready;
  assign plan_pop = run && plan_head_valid && out_free;

  codeword_t word;

  always_comb begin
    word.tag           = plan_head.tag;
    word.flow          = plan_head.flow;
    word.frame         = plan_head.frame;
    word.index         = out_opening ? 16'd0 : out_index;
    word.code          = plan_head.code;
    word.bytes         = plan_head.bytes;
    word.first_of_part = plan_head.first_of_part;
    word.last_of_part  = plan_head.last_of_part;
    word.last_of_grant = plan_head.last_of_grant;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_index      <= '0;
      out_opening    <= 1'b1;
      codeword_valid <= 1'b0;
      codeword       <= '0;
    end else if (run) begin
      if (codeword_ready)
        codeword_valid <= 1'b0;
      if (plan_pop) begin
        codeword_valid <= 1'b1;
        codeword       <= word;
        out_index      <= word.index + 16'd1;
        out_opening    <= plan_head.last_of_grant;
      end
    end

  assign busy = open || queue_count != 2'd0 || plan_state != PLAN_IDLE || plan_valid || active ||
                part_valid || !buffer_empty || !plan_empty || codeword_valid;

endmodule

// First-word-fall-through FIFO on a simple dual-port RAM.
/* verilator lint_off DECLFILENAME */
module codeword_planner_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic [8:0]       pop,            // entries taken, at most those visible
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int BITS = $clog2(DEPTH);

  logic [BITS:0] write_pointer;
  logic [BITS:0] visible_pointer;
  logic [BITS:0] read_pointer;
  logic [BITS:0] next_read;

  // A word shows at the head two cycles after its push. The read of the
  // address being written is undefined, and its word is never shown, because
  // head_valid is still clear in the cycle after it.
  assign next_read  = read_pointer + (BITS + 1)'(pop);
  assign head_valid = visible_pointer != read_pointer;
  assign empty      = write_pointer == read_pointer;
  assign full       = write_pointer - read_pointer == (BITS + 1)'(DEPTH);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer   <= '0;
      visible_pointer <= '0;
      read_pointer    <= '0;
    end else if (run) begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      visible_pointer <= write_pointer;
      read_pointer    <= next_read;
    end

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OLD_ON_COLLISION(1'b0)) ram (
    .clk,
    .we    (push && run),
    .waddr (write_pointer[BITS-1:0]),
    .wdata (push_data),
    .re    (run),
    .raddr (next_read[BITS-1:0]),
    .rdata (head)
  );

endmodule
/* verilator lint_on DECLFILENAME */

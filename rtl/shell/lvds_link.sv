// LVDS link transmitter: packet FIFO from the core, framer and 4:1 output gearing.
module lvds_link
  import link_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_fifo_rst_n,   // write port of the packet FIFO
  input  logic        link_clk,
  input  logic        link_eclk,
  input  logic        link_rst_n,
  input  logic        link_fifo_rst_n,   // read port of the packet FIFO

  input  logic        link_valid,
  input  link_word_t  link_word,
  output logic        link_ready,

  output logic        lvds_clk,
  output logic [5:0]  lvds_data,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status
);

  localparam int WIDTH = $bits(link_word_t);

  // LOCAL RESETS
  // The stages release one cycle after the ports, while the FIFO still reads
  // as empty. Packet state clears with the FIFO read port or the whole link
  // domain.
  logic framer_rst_n, fifo_read_rst_n, packet_rst_n, packet_clear_n;

  assign packet_clear_n = link_rst_n && link_fifo_rst_n;

  reset_stage framer_reset (.clk(link_clk), .source_rst_n(link_rst_n), .rst_n(framer_rst_n));
  reset_stage fifo_read_reset (.clk(link_clk), .source_rst_n(link_fifo_rst_n), .rst_n(fifo_read_rst_n));
  reset_stage packet_reset (.clk(link_clk), .source_rst_n(packet_clear_n), .rst_n(packet_rst_n));

  // PACKET FIFO
  logic       fifo_valid, fifo_ready;
  link_word_t fifo_word;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(9), .USE_EBR(1)) packet_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_fifo_rst_n),
    .wr_valid (link_valid),
    .wr_data  (link_word),
    .wr_ready (link_ready),
    .rd_clk   (link_clk),
    .rd_rst_n (fifo_read_rst_n),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_word),
    .rd_ready (fifo_ready)
  );

  // COMPLETE PACKETS
  // The count of whole packets written reaches the framer three core cycles
  // after the last word, so every word it counts is already readable and the
  // framer never runs dry inside a packet.
  logic [9:0] written, written_gray;
  logic [2:0][9:0] written_delay;
  logic       writing;

  always_ff @(posedge core_clk or negedge core_fifo_rst_n)
    if (!core_fifo_rst_n) begin
      written       <= '0;
      writing       <= 1'b0;
      written_delay <= '0;
      written_gray  <= '0;
    end else begin
      if (link_valid && link_ready) begin
        if (link_word.first)
          writing <= !link_word.last;
        else if (link_word.last)
          writing <= 1'b0;
        if (link_word.last && (writing || link_word.first))
          written <= written + 10'd1;
      end
      written_delay <= {written_delay[1:0], written};
      written_gray  <= written_delay[2] ^ (written_delay[2] >> 1);
    end

  // FRAMER
  logic [23:0] word;

  link_framer framer (
    .clk            (link_clk),
    .rst_n          (framer_rst_n),
    .fifo_rst_n     (fifo_read_rst_n),
    .packet_rst_n   (packet_rst_n),
    .written_gray   (written_gray),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .fifo_ready     (fifo_ready),
    .word           (word),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  // OUTPUT GEARING
  // Each lane sends bits 4l+3 down to 4l of the word, D0 leaving first.
  logic gearing_reset;
  assign gearing_reset = !link_rst_n;

  for (genvar lane = 0; lane < 6; lane++) begin : data_lane
    ODDRX2F serializer (
      .SCLK (link_clk),
      .ECLK (link_eclk),
      .RST  (gearing_reset),
      .D0   (word[4*lane+3]),
      .D1   (word[4*lane+2]),
      .D2   (word[4*lane+1]),
      .D3   (word[4*lane]),
      .Q    (lvds_data[lane])
    );
  end

  ODDRX2F clock_serializer (
    .SCLK (link_clk),
    .ECLK (link_eclk),
    .RST  (gearing_reset),
    .D0   (1'b1),
    .D1   (1'b1),
    .D2   (1'b0),
    .D3   (1'b0),
    .Q    (lvds_clk)
  );

endmodule


// Framer in link_clk: training, idle, packets with CRC-32, link registers.
module link_framer
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        packet_rst_n,
  input  logic [9:0]  written_gray,     // from core_clk

  input  logic        fifo_valid,
  input  link_word_t  fifo_word,
  output logic        fifo_ready,

  output logic [23:0] word,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status
);

  localparam logic [23:0] TRAINING_WORD = 24'h5A5A5A;
  localparam int TRAINING_WORDS = 4096;

  // PACKET CREDIT
  // The credit is a cycle old. That is safe because a second first word
  // cannot load until the packet before it has left the gearbox. The counts
  // clear only with the FIFO, so a link reset alone keeps them matched.
  logic [9:0] gray_meta, gray_sync, available, started;
  logic       credit;

  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n) begin
      gray_meta <= '0;
      gray_sync <= '0;
      available <= '0;
      credit    <= 1'b0;
    end else begin
      gray_meta <= written_gray;
      gray_sync <= gray_meta;
      for (int i = 0; i < 10; i++)
        available[i] <= ^(gray_sync >> i);
      credit <= available != started;
    end

  // INCOMING WORD
  link_word_t  incoming;
  logic        incoming_valid, consume;
  logic [4:0]  incoming_less;   // byte count less three

  assign fifo_ready = !incoming_valid || consume;

  always_ff @(posedge clk or negedge packet_rst_n)
    if (!packet_rst_n) begin
      incoming       <= '0;
      incoming_valid <= 1'b0;
      incoming_less  <= '0;
    end else if (fifo_ready) begin
      incoming       <= fifo_word;
      incoming_valid <= fifo_valid;
      incoming_less  <= {1'b0, fifo_word.count} - 5'd3;
    end

  // GEARBOX
  // A ring of sixteen bytes that holds bytes of one packet only, so a packet
  // always starts a link word. A word is loaded while eight bytes or fewer
  // are held, which keeps three bytes ready for every cycle. The count is
  // read only through flags kept beside it, because compares on the count
  // itself lie on the slowest loop of the framer.
  logic [7:0]   ring [16];
  logic [3:0]   ring_read, ring_write;
  logic [4:0]   count;
  logic         three, exactly_three, some, low;   // count >= 3, == 3, != 0, <= 8
  logic         gear_open;   // first word loaded, last not yet
  logic         gear_last;   // packet end is in the ring
  logic         fresh;       // next word out starts a packet

  logic [1:0]   emit_count;
  logic [4:0]   count_next, with_word, with_word_less, count_less;
  logic [3:0]   flags_next;
  logic         emit_three, emit_rest, emit_last, emit, load, drop, room;

  function automatic logic [3:0] flags_of(input logic [4:0] value);
    return {value[4] || value[3] || value[2] || (value[1] && value[0]),
            value == 5'd3,
            value != 5'd0,
            !value[4] && (!value[3] || value[2:0] == 3'd0)};
  endfunction

  always_comb begin
    emit_three = room && three;
    emit_rest  = room && !three && gear_last && some;
    emit_last  = room && gear_last && (three ? exactly_three : some);
    emit       = emit_three || emit_rest;
    emit_count = emit_three ? 2'd3 : emit_rest ? count[1:0] : 2'd0;

    drop    = incoming_valid && !gear_open && !gear_last && !incoming.first;
    load    = incoming_valid && !gear_last && low &&
              (incoming.first ? !gear_open && credit : gear_open);
    consume = load || drop;

    // every outcome first, then the choice
    with_word      = count + {1'b0, incoming.count};
    with_word_less = count + incoming_less;
    count_less     = count - 5'd3;
    if (emit_rest) begin
      count_next = 5'd0;
      flags_next = flags_of(5'd0);
    end else if (load) begin
      count_next = emit_three ? with_word_less : with_word;
      flags_next = emit_three ? flags_of(with_word_less) : flags_of(with_word);
    end else begin
      count_next = emit_three ? count_less : count;
      flags_next = emit_three ? flags_of(count_less) : {three, exactly_three, some, low};
    end
  end

  logic [63:0] incoming_data;
  assign incoming_data = incoming.data;

  always_ff @(posedge clk)
    for (int i = 0; i < 16; i++) begin
      logic [3:0] offset;
      offset = 4'(i) - ring_write;
      if (load && !offset[3])
        ring[i] <= 8'(incoming_data >> {offset[2:0], 3'd0});
    end

  always_ff @(posedge clk or negedge packet_rst_n)
    if (!packet_rst_n) begin
      ring_read     <= '0;
      ring_write    <= '0;
      count         <= '0;
      three         <= 1'b0;
      exactly_three <= 1'b0;
      some          <= 1'b0;
      low           <= 1'b1;
      gear_open     <= 1'b0;
      gear_last     <= 1'b0;
      fresh         <= 1'b1;
    end else begin
      ring_read <= ring_read + {2'd0, emit_count};
      count     <= count_next;
      {three, exactly_three, some, low} <= flags_next;
      if (load)
        ring_write <= ring_write + incoming.count;

      if (load) begin
        gear_open <= !incoming.last;
        gear_last <= incoming.last;
      end else if (emit_last)
        gear_last <= 1'b0;

      if (emit)
        fresh <= emit_last;
    end

  always_ff @(posedge clk or negedge fifo_rst_n)
    if (!fifo_rst_n)
      started <= '0;
    else if (load && incoming.first)
      started <= started + 10'd1;

  // WORD QUEUE
  // Two entries, so the gearbox decides from registers alone and does not
  // wait for the output stage within the cycle.
  typedef struct packed {
    logic [23:0] data;
    logic [1:0]  count;
    logic        first;
    logic        last;
  } piece_t;

  piece_t queue_head, queue_spare, piece;
  logic   head_valid, spare_valid, take;

  assign room  = !(head_valid && spare_valid);
  assign piece = {ring[ring_read], ring[ring_read + 4'd1], ring[ring_read + 4'd2],
                  emit_count, fresh, emit_last};

  always_ff @(posedge clk or negedge packet_rst_n)
    if (!packet_rst_n) begin
      queue_head  <= '0;
      queue_spare <= '0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (take) begin
        queue_head  <= spare_valid ? queue_spare : piece;
        head_valid  <= spare_valid || emit;
        queue_spare <= piece;
        spare_valid <= spare_valid && emit;
      end else if (emit) begin
        if (head_valid) begin
          queue_spare <= piece;
          spare_valid <= 1'b1;
        end else begin
          queue_head <= piece;
          head_valid <= 1'b1;
        end
      end
    end

  // CRC TERM STAGE
  // The CRC is linear, so the term of a word's own bytes is found here and
  // the CRC stage only advances its register over zeros and adds the term.
  // The term of a packet's first word also carries the advance of the
  // all-ones start, so the CRC stage never chooses a start value.
  typedef struct packed {
    logic [23:0] data;
    logic [1:0]  count;
    logic        first;
    logic        last;
    logic [2:0]  advance;   // one, two or three zero bytes, none for a first word
    logic [31:0] term;
  } termed_t;

  function automatic logic [31:0] crc_over(input logic [31:0] start, input logic [23:0] data,
                                           input int bytes);
    logic [31:0] crc;
    crc = start;
    if (bytes > 0)
      crc = crc32_byte(crc, data[23:16]);
    if (bytes > 1)
      crc = crc32_byte(crc, data[15:8]);
    if (bytes > 2)
      crc = crc32_byte(crc, data[7:0]);
    return crc;
  endfunction

  // Every bit of an advance is the parity of a fixed set of bits. The sets
  // are given as masks so that synthesis builds balanced XOR trees and not
  // the bit-serial steps of crc32_byte, which map to twice the LUT depth.
  function automatic logic [31:0][31:0] register_masks(input int bytes);
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc_over(32'd1 << j, 24'd0, bytes);
      for (int i = 0; i < 32; i++)
        masks[i][j] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [31:0][23:0] data_masks(input int bytes);
    logic [31:0][23:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 24; j++) begin
      column = crc_over(32'd0, 24'd1 << j, bytes);
      for (int i = 0; i < 32; i++)
        masks[i][j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] ZEROS_ONE   = register_masks(1);
  localparam logic [31:0][31:0] ZEROS_TWO   = register_masks(2);
  localparam logic [31:0][31:0] ZEROS_THREE = register_masks(3);
  localparam logic [31:0][23:0] DATA_ONE    = data_masks(1);
  localparam logic [31:0][23:0] DATA_TWO    = data_masks(2);
  localparam logic [31:0][23:0] DATA_THREE  = data_masks(3);

  localparam logic [31:0] START_ONE   = crc_over(32'hFFFFFFFF, 24'd0, 1);
  localparam logic [31:0] START_TWO   = crc_over(32'hFFFFFFFF, 24'd0, 2);
  localparam logic [31:0] START_THREE = crc_over(32'hFFFFFFFF, 24'd0, 3);

  logic [31:0] term;

  always_comb
    for (int i = 0; i < 32; i++)
      case (queue_head.count)
        2'd1:    term[i] = ^(queue_head.data & DATA_ONE[i]) ^ (queue_head.first && START_ONE[i]);
        2'd2:    term[i] = ^(queue_head.data & DATA_TWO[i]) ^ (queue_head.first && START_TWO[i]);
        default: term[i] = ^(queue_head.data & DATA_THREE[i]) ^ (queue_head.first && START_THREE[i]);
      endcase

  termed_t d_stage;
  logic    d_valid, d_advance, b_advance;

  assign d_advance = !d_valid || b_advance;
  assign take      = head_valid && d_advance;

  always_ff @(posedge clk or negedge packet_rst_n)
    if (!packet_rst_n) begin
      d_stage <= '0;
      d_valid <= 1'b0;
    end else if (d_advance) begin
      d_valid       <= head_valid;
      d_stage.data  <= queue_head.data;
      d_stage.count <= queue_head.count;
      d_stage.first <= queue_head.first;
      d_stage.last  <= queue_head.last;
      d_stage.term  <= term;
      if (queue_head.first)
        d_stage.advance <= 3'b000;
      else if (queue_head.count == 2'd1)
        d_stage.advance <= 3'b001;
      else if (queue_head.count == 2'd2)
        d_stage.advance <= 3'b010;
      else
        d_stage.advance <= 3'b100;
    end

  // CRC STAGE
  logic        b_valid, b_last, b_first;
  logic [23:0] b_data;
  logic [1:0]  b_count;
  logic [31:0] crc, crc_zeros;

  always_comb
    for (int i = 0; i < 32; i++)
      crc_zeros[i] = (d_stage.advance[0] && ^(crc & ZEROS_ONE[i])) ^
                     (d_stage.advance[1] && ^(crc & ZEROS_TWO[i])) ^
                     (d_stage.advance[2] && ^(crc & ZEROS_THREE[i]));

  always_ff @(posedge clk or negedge packet_rst_n)
    if (!packet_rst_n) begin
      b_valid <= 1'b0;
      b_data  <= '0;
      b_count <= '0;
      b_first <= 1'b0;
      b_last  <= 1'b0;
      crc     <= '1;
    end else if (b_advance) begin
      b_valid <= d_valid;
      b_data  <= d_stage.data;
      b_count <= d_stage.count;
      b_first <= d_stage.first;
      b_last  <= d_stage.last;
      if (d_valid)
        crc <= crc_zeros ^ d_stage.term;
    end

  // OUTPUT STAGE
  logic        training, retrain;
  logic [11:0] training_left;
  logic        busy;            // a packet is partly sent
  logic [47:0] tail;            // bytes after the last data word
  logic [1:0]  tail_words;
  logic [31:0] packets, idles;
  logic [23:0] next_word;
  logic        send_data, send_tail, send_training;
  logic [31:0] fcs;
  logic [55:0] ending;          // last data bytes, the FCS, zeros

  // The stages behind ask only the registered stall, which is the next
  // cycle's training or tail condition found a cycle early, to keep the
  // handshake short.
  logic        stall;
  logic        training_next, busy_next;
  logic [1:0]  tail_words_next;

  assign fcs = ~crc;
  assign send_training = training && !busy;
  assign send_tail     = !send_training && tail_words != 2'd0;
  assign send_data     = b_valid && !stall;
  assign b_advance     = !b_valid || !stall;

  always_comb begin
    training_next = training;
    if (retrain)
      training_next = 1'b1;
    else if (send_training && training_left == 12'(TRAINING_WORDS - 1))
      training_next = 1'b0;

    busy_next       = busy;
    tail_words_next = tail_words;
    if (send_data && b_first)
      busy_next = 1'b1;
    if (send_data && b_last)
      tail_words_next = (b_count == 2'd3) ? 2'd2 : 2'd1;
    if (send_tail) begin
      tail_words_next = tail_words - 2'd1;
      if (tail_words == 2'd1)
        busy_next = 1'b0;
    end
  end

  always_comb begin
    case (b_count)
      2'd1:    ending = {b_data[23:16], fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24], 16'd0};
      2'd2:    ending = {b_data[23:8], fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24], 8'd0};
      default: ending = {b_data, fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    endcase

    if (send_training)
      next_word = TRAINING_WORD;
    else if (send_tail)
      next_word = tail[47:24];
    else if (send_data)
      next_word = b_last ? ending[55:32] : b_data;
    else
      next_word = 24'd0;
  end

  always_ff @(posedge clk or negedge packet_rst_n)
    if (!packet_rst_n) begin
      busy       <= 1'b0;
      tail       <= '0;
      tail_words <= '0;
      stall      <= 1'b1;
    end else begin
      busy       <= busy_next;
      tail_words <= tail_words_next;
      stall      <= (training_next && !busy_next) || tail_words_next != 2'd0;
      if (send_data && b_last)
        tail <= {ending[31:0], 16'd0};
      else if (send_tail)
        tail <= tail << 24;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word          <= '0;
      training      <= 1'b1;
      training_left <= '0;
      packets       <= '0;
      idles         <= '0;
    end else begin
      word <= next_word;

      training <= training_next;
      if (retrain)
        training_left <= '0;
      else if (send_training)
        training_left <= training_left + 12'd1;

      if (send_tail && tail_words == 2'd1)
        packets <= packets + 32'd1;

      if (!send_training && !send_tail && !send_data)
        idles <= idles + 32'd1;
    end

  // REGISTER REQUEST
  // The request is registered before it is decoded, so the crossing that
  // drives it may be placed far away at the cost of a bare route, and no
  // decode of its outputs reaches the training and stall logic.
  logic        request_valid, request_write, request_retrain;
  logic [11:0] request_addr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_write   <= 1'b0;
      request_retrain <= 1'b0;
      request_addr    <= '0;
    end else begin
      request_valid   <= reg_valid;
      request_write   <= reg_write;
      request_retrain <= reg_wdata[0];
      request_addr    <= reg_addr;
    end

  // REGISTERS
  // The retrain decode is registered too, beside the output stage, because
  // the request registers sit toward the crossing at the link's far corner.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      retrain <= 1'b0;
    else
      retrain <= request_valid && request_write && request_addr == 12'h000 && request_retrain;

  logic unused;
  assign unused = ^{reg_wdata[31:1]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_done   <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= '0;
    end else begin
      reg_done <= request_valid;
      if (request_valid) begin
        reg_status <= 3'd0;
        case (request_addr)
          12'h000: reg_rdata <= {31'd0, training};
          12'h001: reg_rdata <= packets;
          12'h002: reg_rdata <= idles;
          default: begin
            reg_rdata  <= '0;
            reg_status <= 3'd3;
          end
        endcase
        if (request_write && (request_addr == 12'h001 || request_addr == 12'h002))
          reg_status <= 3'd4;
      end
    end

endmodule

// Takes due parts of the four channels in deadline order, tickets them and reserves their bytes.
module release_arbiter import packer_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         due_valid [CHANNELS],
  input  part_t        due_part [CHANNELS],
  output logic         due_ready [CHANNELS],

  output logic [15:0]  deadline_query_frame [CHANNELS],
  input  logic [31:0]  deadline_answer [CHANNELS],
  input  logic         deadline_fresh [CHANNELS],

  output logic         reserve_valid,
  output reserve_req_t reserve_req,
  input  logic         reserve_ready,
  input  logic         reservation_valid,
  input  reservation_t reservation,

  output logic         release_valid [CHANNELS],
  output release_t     release_record [CHANNELS],
  input  logic         release_ready [CHANNELS]
);

  // The timebase answers a query in cycle t + 9 and the comparisons here register it, so a
  // head first seen in cycle t can be chosen from cycle t + 10.
  localparam int SETTLE  = 9;
  // flow_queue serves one reservation at a time, so two parts in flight keep it busy.
  localparam int PENDING = 2;
  localparam int SLOT    = $clog2(PENDING);
  localparam int CREDITS = 2;   // parts per channel between the take and the segmenter

  typedef struct packed {
    part_t       part;
    logic [31:0] deadline;
    logic        ticketed;
    logic [15:0] ticket;
  } pending_t;

  // DEADLINES
  // A head whose frame has just changed waits until the timebase answer for it has settled,
  // and every head waits for an answer begun after its timebase was last armed.
  logic [15:0]         queried [CHANNELS];
  logic [3:0]          settle [CHANNELS];
  logic [31:0]         deadline [CHANNELS];
  logic                fresh [CHANNELS];
  logic [CHANNELS-1:0] earlier [CHANNELS];   // row channel's deadline is before column channel's
  logic                settled [CHANNELS];

  always_comb
    for (int channel = 0; channel < CHANNELS; channel++) begin
      deadline_query_frame[channel] = due_part[channel].frame;
      settled[channel] = settle[channel] == 4'd0 && queried[channel] == due_part[channel].frame && fresh[channel];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queried  <= '{default: '0};
      settle   <= '{default: 4'(SETTLE)};
      deadline <= '{default: '0};
      fresh    <= '{default: 1'b0};
      earlier  <= '{default: '0};
    end else
      for (int channel = 0; channel < CHANNELS; channel++) begin
        queried[channel]  <= due_part[channel].frame;
        deadline[channel] <= deadline_answer[channel];
        fresh[channel]    <= deadline_fresh[channel];
        if (queried[channel] != due_part[channel].frame)
          settle[channel] <= 4'(SETTLE);
        else if (settle[channel] != 4'd0)
          settle[channel] <= settle[channel] - 4'd1;
        // Each pair is subtracted once, and the reverse order is "neither earlier nor equal".
        for (int other = channel + 1; other < CHANNELS; other++) begin
          logic sooner;
          sooner = $signed(deadline_answer[channel] - deadline_answer[other]) < 0;
          earlier[channel][other] <= sooner;
          earlier[other][channel] <= !sooner && deadline_answer[channel] != deadline_answer[other];
        end
      end

  // SELECTION
  // The winner is registered and taken in the next cycle. The channel being taken is left out
  // of the next choice, because its head changes once it is popped.
  logic [1:0]    credit [CHANNELS];
  logic [SLOT:0] pending_count;
  logic          candidate [CHANNELS];
  logic          winner [CHANNELS];
  logic          found;
  logic [1:0]    best;
  logic          chosen;
  logic [1:0]    chosen_channel;
  part_t         chosen_part;
  logic [31:0]   chosen_deadline;
  logic          chosen_ticketed;
  logic          take;

  assign take = chosen && pending_count != (SLOT+1)'(PENDING) && (!chosen_ticketed || !reserve_valid);

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++)
      candidate[channel] = due_valid[channel] && settled[channel] && credit[channel] != 2'(CREDITS) &&
                           !(take && chosen_channel == 2'(channel));

    // Ties go to the lower channel.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      winner[channel] = candidate[channel];
      for (int other = 0; other < CHANNELS; other++)
        if (other < channel && candidate[other] && !earlier[channel][other])
          winner[channel] = 1'b0;
        else if (other > channel && candidate[other] && earlier[other][channel])
          winner[channel] = 1'b0;
    end

    found = 1'b0;
    best  = '0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--)
      if (winner[channel]) begin
        found = 1'b1;
        best  = 2'(channel);
      end

    for (int channel = 0; channel < CHANNELS; channel++)
      due_ready[channel] = take && chosen_channel == 2'(channel);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chosen          <= 1'b0;
      chosen_channel  <= '0;
      chosen_part     <= '0;
      chosen_deadline <= '0;
      chosen_ticketed <= 1'b0;
    end else begin
      chosen              <= found;
      chosen_channel      <= best;
      chosen_part         <= due_part[best];
      chosen_part.channel <= best;
      chosen_deadline     <= deadline[best];
      chosen_ticketed     <= |due_part[best].capacity[17:2];
    end

  // TICKETS AND RESERVATIONS
  logic [15:0] next_ticket;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_ticket   <= '0;
      reserve_valid <= 1'b0;
      reserve_req   <= '0;
    end else begin
      if (reserve_valid && reserve_ready)
        reserve_valid <= 1'b0;
      if (take && chosen_ticketed) begin
        next_ticket   <= next_ticket + 16'd1;
        reserve_valid <= 1'b1;
        reserve_req   <= '{flow: chosen_part.flow, max_bytes: chosen_part.capacity - 18'd4};
      end
    end

  // PENDING PARTS
  // Parts leave in the order they were taken, each ticketed one with the next reservation.
  logic [SLOT-1:0] pending_write;
  logic [SLOT-1:0] pending_read;
  logic [SLOT-1:0] reserved_write;
  logic [SLOT-1:0] reserved_read;
  logic [SLOT:0]   reserved_count;
  pending_t        taken;
  pending_t        head;
  reservation_t    head_reservation;
  logic [1:0]      head_channel;
  logic            head_free;
  logic            move;

  assign taken = '{part:     chosen_part,
                   deadline: chosen_deadline,
                   ticketed: chosen_ticketed,
                   ticket:   chosen_ticketed ? next_ticket : 16'd0};

  ram_regfile #(.WIDTH($bits(pending_t)), .DEPTH(PENDING), .RESET(1'b1)) pending (
    .clk,
    .rst_n,
    .we    (take),
    .waddr (pending_write),
    .wdata (taken),
    .raddr (pending_read),
    .rdata (head)
  );

  ram_regfile #(.WIDTH($bits(reservation_t)), .DEPTH(PENDING), .RESET(1'b1)) reserved (
    .clk,
    .rst_n,
    .we    (reservation_valid),
    .waddr (reserved_write),
    .wdata (reservation),
    .raddr (reserved_read),
    .rdata (head_reservation)
  );

  assign head_channel = head.part.channel;
  assign head_free    = !release_valid[head_channel] || release_ready[head_channel];
  assign move         = pending_count != '0 && head_free && (!head.ticketed || reserved_count != '0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_write  <= '0;
      pending_read   <= '0;
      pending_count  <= '0;
      reserved_write <= '0;
      reserved_read  <= '0;
      reserved_count <= '0;
    end else begin
      if (take)
        pending_write <= pending_write + 1'b1;
      if (move)
        pending_read <= pending_read + 1'b1;
      pending_count <= pending_count + (SLOT+1)'(take) - (SLOT+1)'(move);

      if (reservation_valid)
        reserved_write <= reserved_write + 1'b1;
      if (move && head.ticketed)
        reserved_read <= reserved_read + 1'b1;
      reserved_count <= reserved_count + (SLOT+1)'(reservation_valid) - (SLOT+1)'(move && head.ticketed);
    end

  // RELEASE OUTPUTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_valid  <= '{default: 1'b0};
      release_record <= '{default: '0};
      credit         <= '{default: '0};
    end else
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic handed;
        logic arriving;
        handed   = release_valid[channel] && release_ready[channel];
        arriving = move && head_channel == 2'(channel);
        if (arriving) begin
          release_valid[channel]  <= 1'b1;
          release_record[channel] <= '{part:        head.part,
                                       deadline:    head.deadline,
                                       ticketed:    head.ticketed,
                                       ticket:      head.ticket,
                                       reservation: head.ticketed ? head_reservation : '0};
        end else if (handed)
          release_valid[channel] <= 1'b0;
        credit[channel] <= credit[channel] + 2'(due_ready[channel]) - 2'(handed);
      end

endmodule

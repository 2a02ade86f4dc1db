// Checks a channel's grants, queues them for the pipeline and holds their parts until due.
module grant_intake import packer_pkg::*; #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        armed,
  input  logic [8:0]  minislots,

  input  logic        command_valid,
  input  grant_t      command_grant,
  output logic        command_ready,

  output logic        refusal_valid,
  output refusal_t    refusal,
  input  logic        refusal_ready,

  output logic        grant_valid,
  output grant_t      grant,
  input  logic        grant_ready,

  output logic [15:0] last_grant_frame,
  output logic        grant_seen,

  // ROW CHECK
  input  logic        split,
  input  logic [15:0] split_frame,
  input  logic        split_bank,
  input  logic        active_bank,
  output logic [4:0]  pair,
  input  logic [1:0]  pair_mapped,
  input  logic        map_ready,

  input  logic        part_valid,
  input  part_t       part,
  output logic        part_ready,

  input  logic        release_tick,
  input  logic [15:0] release_frame,

  output logic        due_valid,
  output part_t       due_part,
  input  logic        due_ready,

  output logic [31:0] accepted_count,
  output logic [31:0] refused_count
);

  localparam int GRANT_DEPTH = 512;
  // Parts wait here only for their release, and the grant FIFO ahead holds the backlog.
  localparam int PART_DEPTH  = 16;
  localparam int PART_WIDTH  = $bits(part_t);

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_DIVIDE,
    CHECK_DECIDE,
    CHECK_REFUSE
  } check_state_e;

  check_state_e state;
  grant_t       candidate;

  // END OF GRANT
  // The last minislot start + length - 1 is divided by M two quotient bits a cycle.
  logic [13:0] numerator;
  logic [8:0]  remainder;
  logic [13:0] quotient;
  logic [2:0]  steps;
  logic [13:0] next_numerator;
  logic [8:0]  next_remainder;
  logic [13:0] next_quotient;

  always_comb begin
    next_numerator = numerator;
    next_remainder = remainder;
    next_quotient  = quotient;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      logic [9:0] trial;
      trial          = {next_remainder, next_numerator[13]};
      next_numerator = next_numerator << 1;
      if (trial >= {1'b0, minislots}) begin
        next_remainder = 9'(trial - {1'b0, minislots});
        next_quotient  = {next_quotient[12:0], 1'b1};
      end else begin
        next_remainder = trial[8:0];
        next_quotient  = {next_quotient[12:0], 1'b0};
      end
    end
  end

  // CHECKS
  logic [9:0]  grant_entries;
  logic [15:0] end_frame;
  logic [7:0]  last_grant_minislot;
  logic [7:0]  reason;
  logic [15:0] frame_after_release;
  logic [15:0] frame_after_previous;

  assign end_frame            = candidate.frame + 16'(quotient);
  assign frame_after_release  = candidate.frame - release_frame;
  assign frame_after_previous = candidate.frame - last_grant_frame;

  // LAST GRANT
  // The last grant stops counting once the running timebase has released its
  // last frame, because check 3 then refuses every frame that check 4 would.
  // Frames released while the channel is stopped do not count, so a start
  // frame written before a re-arm cannot free the last grant.
  logic last_released;

  assign last_released = enable && armed && $signed(release_frame - last_grant_frame) >= 0;

  // ROW CHECK
  // The first and last frames name every bank that the grant's frames use.
  logic first_bank;
  logic last_bank;
  logic row_missing;

  assign pair        = {candidate.profile, candidate.iuc};
  assign first_bank  = bank_of_frame(candidate.frame, split, split_frame, split_bank, active_bank);
  assign last_bank   = bank_of_frame(end_frame, split, split_frame, split_bank, active_bank);
  assign row_missing = !pair_mapped[first_bank] || !pair_mapped[last_bank];

  always_comb begin
    reason = 8'd0;
    if (row_missing)
      reason = REFUSE_NO_ROW;
    if (quotient > 14'd4096)
      reason = REFUSE_SPAN;
    if (grant_entries == 10'(GRANT_DEPTH))
      reason = REFUSE_FULL;
    if (grant_seen && ($signed(frame_after_previous) < 0 ||
                       (frame_after_previous == 16'd0 && candidate.start <= last_grant_minislot)))
      reason = REFUSE_ORDER;
    if ($signed(frame_after_release) <= 0)
      reason = REFUSE_LATE;
    if ({1'b0, candidate.start} >= minislots || candidate.length == 12'd0)
      reason = REFUSE_RANGE;
    if (!enable || !armed)
      reason = REFUSE_DISABLED;
  end

  logic grant_push;

  assign command_ready = state == CHECK_IDLE;
  assign grant_push    = state == CHECK_DECIDE && map_ready && reason == 8'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= CHECK_IDLE;
      candidate           <= '0;
      numerator           <= '0;
      remainder           <= '0;
      quotient            <= '0;
      steps               <= '0;
      last_grant_frame    <= '0;
      last_grant_minislot <= '0;
      grant_seen          <= 1'b0;
      refusal_valid       <= 1'b0;
      refusal             <= '0;
      accepted_count      <= '0;
      refused_count       <= '0;
    end else begin
      if (last_released)
        grant_seen <= 1'b0;

      case (state)
        CHECK_IDLE:
          if (command_valid) begin
            candidate <= command_grant;
            numerator <= 14'(command_grant.start) + 14'(command_grant.length) - 14'd1;
            remainder <= '0;
            quotient  <= '0;
            steps     <= 3'd7;
            state     <= CHECK_DIVIDE;
          end

        CHECK_DIVIDE: begin
          numerator <= next_numerator;
          remainder <= next_remainder;
          quotient  <= next_quotient;
          steps     <= steps - 3'd1;
          if (steps == 3'd1)
            state <= CHECK_DECIDE;
        end

        // Just after a core reset the row map may still be on its way to its
        // reset value, so the decision waits for it.
        CHECK_DECIDE:
          if (map_ready && reason == 8'd0) begin
            last_grant_frame    <= end_frame;
            last_grant_minislot <= remainder[7:0];
            grant_seen          <= 1'b1;
            accepted_count      <= accepted_count + 32'd1;
            state               <= CHECK_IDLE;
          end else if (map_ready) begin
            refusal_valid <= 1'b1;
            refusal       <= '{is_table: 1'b0, select: 8'(CHANNEL), id: {candidate.profile, candidate.tag},
                               reason: reason};
            refused_count <= refused_count + 32'd1;
            state         <= CHECK_REFUSE;
          end

        CHECK_REFUSE:
          if (refusal_ready) begin
            refusal_valid <= 1'b0;
            state         <= CHECK_IDLE;
          end

        default:
          state <= CHECK_IDLE;
      endcase
    end

  // GRANT FIFO
  logic        grant_pop;
  logic [63:0] grant_word;

  assign grant_pop = grant_valid && grant_ready;
  assign grant     = grant_t'(grant_word);

  sync_fifo #(.WIDTH(64), .DEPTH(GRANT_DEPTH)) grant_fifo (
    .clk,
    .rst_n,
    .enable     (1'b1),
    .push       (grant_push),
    .push_data  (64'(candidate)),
    .head_valid (grant_valid),
    .head       (grant_word),
    .pop        (grant_pop),
    .stored     (),
    .entries    (grant_entries)
  );

  // RELEASE QUEUE
  logic                  part_push;
  logic                  part_pop;
  logic                  head_valid;
  logic [PART_WIDTH-1:0] head_word;
  logic [4:0]            part_stored;
  part_t                 head;
  logic [15:0]           head_after_release;

  assign part_ready = part_stored != 5'(PART_DEPTH);
  assign part_push  = part_valid && part_ready;
  assign part_pop   = due_valid && due_ready;

  sync_fifo #(.WIDTH(PART_WIDTH), .DEPTH(PART_DEPTH)) part_fifo (
    .clk,
    .rst_n,
    .enable     (1'b1),
    .push       (part_push),
    .push_data  (PART_WIDTH'(part)),
    .head_valid (head_valid),
    .head       (head_word),
    .pop        (part_pop),
    .stored     (part_stored),
    .entries    ()
  );

  // DUE PARTS
  // release_frame is read as a level, the latest frame whose release instant has passed.
  assign head               = part_t'(head_word);
  assign head_after_release = head.frame - release_frame;
  assign due_valid          = head_valid && $signed(head_after_release) <= 0;

  always_comb begin
    due_part         = head;
    due_part.channel = 2'(CHANNEL);
  end

  logic unused_tick;
  assign unused_tick = release_tick;

endmodule

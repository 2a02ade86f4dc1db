// Packer core: queue, four channel pipelines, release and link scheduling.
module packer_core
  import packer_pkg::*;
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_valid [2],
  input  queue_word_t port_word [2],
  output logic        port_ready [2],
  input  logic        port_flush [2],

  input  logic        command_valid,
  input  command_t    command,
  output logic        command_ready,

  output logic        refusal_valid,
  output refusal_t    refusal,
  input  logic        refusal_ready,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  output logic        link_valid,
  output link_word_t  link_word,
  input  logic        link_ready,

  output logic        queue_pause,
  output logic        trace_valid,
  output trace_word_t trace_word,
  output logic [47:0] now
);

  localparam int SOURCES = 2 * CHANNELS + 1;  // grant and table refusals per channel, command demux

  // CORE TIME
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) now <= '0;
    else        now <= now + 48'd1;

  // CHANNEL SIGNALS
  logic        enable [CHANNELS];
  logic        q16 [CHANNELS];
  logic [5:0]  symbols [CHANNELS];
  logic [8:0]  minislots [CHANNELS];
  logic [23:0] period [CHANNELS];
  logic [55:0] start_time [CHANNELS];
  logic [15:0] start_frame [CHANNELS];
  logic        arm [CHANNELS];
  logic        armed [CHANNELS];
  logic [19:0] lead [CHANNELS];
  logic [23:0] window [CHANNELS];

  logic        activate_valid [CHANNELS];
  logic [15:0] activate_frame [CHANNELS];
  logic        activate_done [CHANNELS];
  logic        activate_refused [CHANNELS];
  logic        active_bank [CHANNELS];
  logic        activation_pending [CHANNELS];
  logic        deriving [CHANNELS];
  logic        split [CHANNELS];
  logic [15:0] split_frame [CHANNELS];
  logic        split_bank [CHANNELS];
  logic [4:0]  pair [CHANNELS];
  logic [1:0]  pair_mapped [CHANNELS];
  logic        map_ready [CHANNELS];

  logic [15:0] current_frame [CHANNELS];
  logic        release_tick [CHANNELS];
  logic [15:0] release_frame [CHANNELS];
  logic [15:0] deadline_query_frame [CHANNELS];
  logic [31:0] deadline_answer [CHANNELS];
  logic        deadline_fresh [CHANNELS];

  logic        intake_valid [CHANNELS];
  logic        intake_ready [CHANNELS];
  logic        grant_valid [CHANNELS];
  grant_t      grant [CHANNELS];
  logic        grant_ready [CHANNELS];
  logic [15:0] last_grant_frame [CHANNELS];
  logic        grant_seen [CHANNELS];
  logic [31:0] accepted_count [CHANNELS];
  logic [31:0] refused_count [CHANNELS];

  logic         table_valid [CHANNELS];
  logic         table_ready [CHANNELS];
  table_write_t table_write;

  logic        part_valid [CHANNELS];
  part_t       part [CHANNELS];
  logic        part_ready [CHANNELS];
  logic        codeword_valid [CHANNELS];
  codeword_t   codeword [CHANNELS];
  logic        codeword_ready [CHANNELS];

  logic        due_valid [CHANNELS];
  part_t       due_part [CHANNELS];
  logic        due_ready [CHANNELS];
  logic        release_valid [CHANNELS];
  release_t    release_record [CHANNELS];
  logic        release_ready [CHANNELS];

  logic        read_valid [CHANNELS];
  read_req_t   read_req [CHANNELS];
  logic        read_ready [CHANNELS];
  logic        word_valid [CHANNELS];
  read_word_t  word [CHANNELS];
  logic        word_ready [CHANNELS];

  logic [3:0]  desc_valid;
  link_desc_t  desc [CHANNELS];
  logic [3:0]  desc_ready;
  logic [3:0]  payload_valid;
  logic [63:0] payload [CHANNELS];
  logic [3:0]  payload_ready;
  logic [3:0]  grant_done;
  logic [3:0]  late;
  logic [3:0]  reorder_breach;

  logic        source_valid [SOURCES];
  refusal_t    source [SOURCES];
  logic        source_ready [SOURCES];

  // COMMAND DEMUX
  // Table writes with the reserved select bit 4, an index past 4095 or a table
  // above 4 are refused here, so channel_tables only sees well-formed addresses.
  logic [1:0]  command_channel;
  logic        command_is_grant;
  logic        table_malformed;
  logic        demux_refusal_valid;
  refusal_t    demux_refusal;

  assign command_channel  = command_is_grant ? command.data[63:62] : command.select[7:6];
  assign command_is_grant = command.kind == CMD_GRANT;
  assign table_malformed  = command.select[4] || command.index[15:12] != 4'd0 || command.select[3:0] > 4'd4;

  assign table_write = '{bank: command.select[5], table_id: command.select[3:0],
                         index: command.index[11:0], data: command.data[31:0]};

  // The reset leaves the intakes idle and ready, so the port opens only at
  // the first edge after it.
  logic command_open;
  logic command_offered;

  assign command_offered = command_valid && command_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) command_open <= 1'b0;
    else        command_open <= 1'b1;

  always_comb begin
    command_ready = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      intake_valid[c] = command_offered && command_is_grant && command_channel == 2'(c);
      table_valid[c]  = command_offered && !command_is_grant && !table_malformed && command_channel == 2'(c);
      if (command_channel == 2'(c))
        command_ready = command_open && (command_is_grant ? intake_ready[c]
                                       : table_malformed  ? !demux_refusal_valid
                                       :                    table_ready[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      demux_refusal_valid <= 1'b0;
      demux_refusal       <= '0;
    end else if (command_offered && !command_is_grant && table_malformed && !demux_refusal_valid) begin
      demux_refusal_valid <= 1'b1;
      demux_refusal       <= '{is_table: 1'b1, select: command.select, id: command.index,
                               reason: TABLE_BAD_INDEX};
    end else if (source_ready[SOURCES-1]) begin
      demux_refusal_valid <= 1'b0;
    end

  // REGISTER DECODE
  logic        target_core_time;
  logic        queue_reg_valid;
  logic        queue_reg_done;
  logic [31:0] queue_reg_rdata;
  logic [2:0]  queue_reg_status;
  logic        channel_reg_valid [CHANNELS];
  logic        channel_reg_done [CHANNELS];
  logic [31:0] channel_reg_rdata [CHANNELS];
  logic [2:0]  channel_reg_status [CHANNELS];
  logic        local_done;
  logic [31:0] local_rdata;
  logic [2:0]  local_status;
  logic [15:0] time_high;

  assign target_core_time = reg_addr[15:12] == 4'h1 && reg_addr[11:1] == 11'd0;
  assign queue_reg_valid  = reg_valid && reg_addr[15:12] == 4'h1 && !target_core_time;

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      channel_reg_valid[c] = reg_valid && reg_addr[15:12] == 4'(c + 2);

  // Core time and unknown targets answer here, one cycle after the request.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_done   <= 1'b0;
      local_rdata  <= '0;
      local_status <= '0;
      time_high    <= '0;
    end else begin
      local_done <= 1'b0;
      if (reg_valid && (target_core_time || reg_addr[15:12] == 4'h0 || reg_addr[15:12] > 4'h5)) begin
        local_done   <= 1'b1;
        local_rdata  <= '0;
        local_status <= 3'd3;
        if (target_core_time && !reg_write) begin
          local_status <= 3'd0;
          local_rdata  <= reg_addr[0] ? {16'd0, time_high} : now[31:0];
          if (!reg_addr[0])
            time_high <= now[47:32];
        end else if (target_core_time) begin
          local_status <= 3'd4;
        end
      end
    end

  always_comb begin
    reg_done   = local_done | queue_reg_done;
    reg_rdata  = local_done ? local_rdata : queue_reg_rdata;
    reg_status = local_done ? local_status : queue_reg_status;
    for (int c = 0; c < CHANNELS; c++)
      if (channel_reg_done[c]) begin
        reg_done   = 1'b1;
        reg_rdata  = channel_reg_rdata[c];
        reg_status = channel_reg_status[c];
      end
  end

  // CHANNELS
  for (genvar c = 0; c < CHANNELS; c++) begin : channel

    channel_regs registers (
      .clk, .rst_n,
      .reg_valid (channel_reg_valid[c]), .reg_write, .reg_addr (reg_addr[11:0]), .reg_wdata,
      .reg_done (channel_reg_done[c]), .reg_rdata (channel_reg_rdata[c]), .reg_status (channel_reg_status[c]),
      .enable (enable[c]), .q16 (q16[c]), .symbols (symbols[c]), .minislots (minislots[c]),
      .period (period[c]), .start_time (start_time[c]), .start_frame (start_frame[c]), .arm (arm[c]),
      .lead (lead[c]), .window (window[c]),
      .activate_valid (activate_valid[c]), .activate_frame (activate_frame[c]),
      .activate_done (activate_done[c]), .activate_refused (activate_refused[c]),
      .armed (armed[c]),
      .active_bank (active_bank[c]), .activation_pending (activation_pending[c]), .deriving (deriving[c]),
      .current_frame (current_frame[c]),
      .accepted_count (accepted_count[c]), .refused_count (refused_count[c]),
      .part_released (release_valid[c] && release_ready[c]),
      .late_codeword (late[c]), .reorder_breach (reorder_breach[c])
    );

    timebase timing (
      .clk, .rst_n, .now,
      .enable (enable[c]), .period (period[c]), .start_time (start_time[c]), .start_frame (start_frame[c]),
      .arm (arm[c]), .lead (lead[c]), .window (window[c]),
      .armed (armed[c]), .running (), .current_frame (current_frame[c]), .frame_tick (),
      .release_tick (release_tick[c]), .release_frame (release_frame[c]),
      .deadline_query_frame (deadline_query_frame[c]), .deadline_answer (deadline_answer[c]),
      .deadline_fresh (deadline_fresh[c])
    );

    grant_intake #(.CHANNEL (c)) intake (
      .clk, .rst_n, .enable (enable[c]), .armed (armed[c]), .minislots (minislots[c]),
      .command_valid (intake_valid[c]), .command_grant (grant_t'(command.data)), .command_ready (intake_ready[c]),
      .refusal_valid (source_valid[2*c]), .refusal (source[2*c]), .refusal_ready (source_ready[2*c]),
      .grant_valid (grant_valid[c]), .grant (grant[c]), .grant_ready (grant_ready[c]),
      .last_grant_frame (last_grant_frame[c]), .grant_seen (grant_seen[c]),
      .split (split[c]), .split_frame (split_frame[c]), .split_bank (split_bank[c]),
      .active_bank (active_bank[c]), .pair (pair[c]), .pair_mapped (pair_mapped[c]), .map_ready (map_ready[c]),
      .part_valid (part_valid[c]), .part (part[c]), .part_ready (part_ready[c]),
      .release_tick (release_tick[c]), .release_frame (release_frame[c]),
      .due_valid (due_valid[c]), .due_part (due_part[c]), .due_ready (due_ready[c]),
      .accepted_count (accepted_count[c]), .refused_count (refused_count[c])
    );

    channel_pipeline #(.CHANNEL (c)) pipeline (
      .clk, .rst_n, .enable (enable[c]),
      .q16 (q16[c]), .symbols (symbols[c]), .minislots (minislots[c]),
      .grant_valid (grant_valid[c]), .grant (grant[c]), .grant_ready (grant_ready[c]),
      .table_valid (table_valid[c]), .table_write, .table_ready (table_ready[c]),
      .table_refusal_valid (source_valid[2*c+1]), .table_refusal (source[2*c+1]),
      .table_refusal_ready (source_ready[2*c+1]),
      .split (split[c]), .split_frame (split_frame[c]), .split_bank (split_bank[c]),
      .pair (pair[c]), .pair_mapped (pair_mapped[c]), .map_ready (map_ready[c]),
      .activate_valid (activate_valid[c]), .activate_frame (activate_frame[c]),
      .activate_done (activate_done[c]), .activate_refused (activate_refused[c]),
      .last_grant_frame (last_grant_frame[c]), .grant_seen (grant_seen[c]),
      .current_frame (current_frame[c]),
      .active_bank (active_bank[c]), .activation_pending (activation_pending[c]), .deriving (deriving[c]),
      .part_valid (part_valid[c]), .part (part[c]), .part_ready (part_ready[c]),
      .codeword_valid (codeword_valid[c]), .codeword (codeword[c]), .codeword_ready (codeword_ready[c]),
      .grant_done (grant_done[c])
    );

    segmenter #(.CHANNEL (c)) builder (
      .clk, .rst_n,
      .release_valid (release_valid[c]), .release_record (release_record[c]), .release_ready (release_ready[c]),
      .codeword_valid (codeword_valid[c]), .codeword (codeword[c]), .codeword_ready (codeword_ready[c]),
      .read_valid (read_valid[c]), .read_req (read_req[c]), .read_ready (read_ready[c]),
      .word_valid (word_valid[c]), .word (word[c]), .word_ready (word_ready[c]),
      .desc_valid (desc_valid[c]), .desc (desc[c]), .desc_ready (desc_ready[c]),
      .payload_valid (payload_valid[c]), .payload (payload[c]), .payload_ready (payload_ready[c])
    );
  end

  // RELEASE AND QUEUE
  logic         reserve_valid;
  reserve_req_t reserve_req;
  logic         reserve_ready;
  logic         reservation_valid;
  reservation_t reservation;

  release_arbiter arbiter (
    .clk, .rst_n,
    .due_valid, .due_part, .due_ready,
    .deadline_query_frame, .deadline_answer, .deadline_fresh,
    .reserve_valid, .reserve_req, .reserve_ready,
    .reservation_valid, .reservation,
    .release_valid, .release_record, .release_ready
  );

  flow_queue queue (
    .clk, .rst_n,
    .port_valid, .port_word, .port_ready, .port_flush,
    .reserve_valid, .reserve_req, .reserve_ready,
    .reservation_valid, .reservation,
    .read_valid, .read_req, .read_ready,
    .word_valid, .word, .word_ready,
    .reg_valid (queue_reg_valid), .reg_write, .reg_addr (reg_addr[11:0]), .reg_wdata,
    .reg_done (queue_reg_done), .reg_rdata (queue_reg_rdata), .reg_status (queue_reg_status),
    .clearing (), .pause_request (queue_pause)
  );

  // LINK
  link_scheduler scheduler (
    .clk, .rst_n, .now,
    .desc_valid, .desc, .desc_ready,
    .payload_valid, .payload, .payload_ready,
    .link_valid, .link_word, .link_ready,
    .grant_done, .late, .reorder_breach,
    .trace_valid, .trace_word
  );

  // REFUSALS
  assign source_valid[SOURCES-1] = demux_refusal_valid;
  assign source[SOURCES-1]       = demux_refusal;

  // One source is looked at per cycle. Refusals are rare, so the turn simply
  // walks round, which keeps the merge to one multiplexer level.
  logic [$clog2(SOURCES)-1:0] refusal_turn;
  logic                       refusal_take;

  assign refusal_take = (!refusal_valid || refusal_ready) && source_valid[refusal_turn];

  always_comb
    for (int s = 0; s < SOURCES; s++)
      source_ready[s] = refusal_take && refusal_turn == ($clog2(SOURCES))'(s);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refusal_valid <= 1'b0;
      refusal       <= '0;
      refusal_turn  <= '0;
    end else begin
      if (refusal_take) begin
        refusal_valid <= 1'b1;
        refusal       <= source[refusal_turn];
      end else if (refusal_ready) begin
        refusal_valid <= 1'b0;
      end
      refusal_turn <= refusal_turn == ($clog2(SOURCES))'(SOURCES - 1) ? '0 : refusal_turn + 1'b1;
    end

endmodule

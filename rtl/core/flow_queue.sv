// Flow queue: 64 per-flow byte queues in 64-byte blocks.
module flow_queue import packer_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         port_valid [2],
  input  queue_word_t  port_word [2],
  output logic         port_ready [2],
  input  logic         port_flush [2],

  input  logic         reserve_valid,
  input  reserve_req_t reserve_req,
  output logic         reserve_ready,
  output logic         reservation_valid,
  output reservation_t reservation,

  input  logic         read_valid [4],
  input  read_req_t    read_req [4],
  output logic         read_ready [4],
  output logic         word_valid [4],
  output read_word_t   word [4],
  input  logic         word_ready [4],

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_done,
  output logic [31:0]  reg_rdata,
  output logic [2:0]   reg_status,

  output logic         clearing,
  output logic         pause_request
);

  // CLEARING
  logic [11:0] clear_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 12'd1;
      if (clear_index == 12'(BLOCKS - 1))
        clearing <= 1'b0;
    end

  // PORTS
  logic        decide_request [2];
  logic [5:0]  decide_flow [2];
  logic [16:0] decide_bytes [2];
  logic        decide_done [2];
  logic        decide_accept;
  logic [10:0] decide_tail_block;
  logic [5:0]  decide_tail_offset;
  logic [10:0] decide_new_blocks;

  logic        commit_request [2];
  logic [5:0]  commit_flow [2];
  logic [10:0] commit_tail_block [2];
  logic [16:0] commit_bytes [2];
  logic [10:0] commit_new_blocks [2];
  logic        commit_done [2];

  logic        busy [2];
  logic [5:0]  busy_flow [2];
  logic [10:0] promised [2];

  logic        pop_request [2];
  logic        pop_grant [2];
  logic        pop_valid [2];
  logic [10:0] pop_block;
  logic [10:0] link_block [2];

  logic        abort_request [2];
  logic [10:0] abort_block [2];
  logic [10:0] abort_count [2];
  logic        abort_done [2];

  logic        write_request [2];
  logic        write_grant [2];
  logic [63:0] write_data [2];
  logic        write_header [2];
  logic [2:0]  write_shift [2];
  logic [3:0]  write_bytes [2];
  logic [13:0] write_low [2];
  logic [13:0] write_high [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    flow_queue_port port (
      .clk                (clk),
      .rst_n              (rst_n),
      .clearing           (clearing),
      .port_valid         (port_valid[p]),
      .port_word          (port_word[p]),
      .port_ready         (port_ready[p]),
      .port_flush         (port_flush[p]),
      .decide_request     (decide_request[p]),
      .decide_flow        (decide_flow[p]),
      .decide_bytes       (decide_bytes[p]),
      .decide_done        (decide_done[p]),
      .decide_accept      (decide_accept),
      .decide_tail_block  (decide_tail_block),
      .decide_tail_offset (decide_tail_offset),
      .decide_new_blocks  (decide_new_blocks),
      .commit_request     (commit_request[p]),
      .commit_flow        (commit_flow[p]),
      .commit_tail_block  (commit_tail_block[p]),
      .commit_bytes       (commit_bytes[p]),
      .commit_new_blocks  (commit_new_blocks[p]),
      .commit_done        (commit_done[p]),
      .busy               (busy[p]),
      .busy_flow          (busy_flow[p]),
      .promised           (promised[p]),
      .pop_request        (pop_request[p]),
      .pop_grant          (pop_grant[p]),
      .pop_valid          (pop_valid[p]),
      .pop_block          (pop_block),
      .link_block         (link_block[p]),
      .abort_request      (abort_request[p]),
      .abort_block        (abort_block[p]),
      .abort_count        (abort_count[p]),
      .abort_done         (abort_done[p]),
      .write_request      (write_request[p]),
      .write_grant        (write_grant[p]),
      .write_data         (write_data[p]),
      .write_header       (write_header[p]),
      .write_shift        (write_shift[p]),
      .write_bytes        (write_bytes[p]),
      .write_low          (write_low[p]),
      .write_high         (write_high[p])
    );
  end

  // WRITE ARBITER
  logic write_turn;
  logic write_port;
  logic write_any;

  assign write_grant[0] = write_request[0] && (!write_request[1] || !write_turn);
  assign write_grant[1] = write_request[1] && !write_grant[0];
  assign write_any      = write_grant[0] || write_grant[1];
  assign write_port     = write_grant[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_turn <= 1'b0;
    else if (write_any)
      write_turn <= write_grant[0];

  // READERS
  logic        issue_request [4];
  logic [13:0] issue_address [4];
  logic        issue_last [4];
  logic [3:0]  issue_id [4];
  logic [7:0]  issue_lanes [4];
  logic        issue_grant [4];
  logic        lookup_request [4];
  logic [10:0] lookup_block [4];
  logic        lookup_grant [4];
  logic        lookup_valid [4];
  logic [10:0] lookup_next;
  logic        release_block [4];
  logic [10:0] released_block [4];
  logic        release_hold [4];
  logic        fill_valid;
  logic [1:0]  fill_reader;
  read_word_t  fill_word;

  for (genvar r = 0; r < CHANNELS; r++) begin : g_reader
    flow_queue_reader reader (
      .clk            (clk),
      .rst_n          (rst_n),
      .clearing       (clearing),
      .read_valid     (read_valid[r]),
      .read_req       (read_req[r]),
      .read_ready     (read_ready[r]),
      .word_valid     (word_valid[r]),
      .word           (word[r]),
      .word_ready     (word_ready[r]),
      .issue_request  (issue_request[r]),
      .issue_address  (issue_address[r]),
      .issue_last     (issue_last[r]),
      .issue_id       (issue_id[r]),
      .issue_lanes    (issue_lanes[r]),
      .issue_grant    (issue_grant[r]),
      .lookup_request (lookup_request[r]),
      .lookup_block   (lookup_block[r]),
      .lookup_grant   (lookup_grant[r]),
      .lookup_valid   (lookup_valid[r]),
      .lookup_next    (lookup_next),
      .release_block  (release_block[r]),
      .released_block (released_block[r]),
      .release_hold   (release_hold[r]),
      .fill_valid     (fill_valid && fill_reader == 2'(r)),
      .fill_word      (fill_word)
    );
  end

  // READ ARBITER
  logic [1:0] issue_turn;
  logic [1:0] issue_port;
  logic       issue_any;

  always_comb begin
    issue_any  = 1'b0;
    issue_port = '0;
    for (int i = 3; i >= 0; i--)
      if (issue_request[2'(issue_turn + 2'(i))]) begin
        issue_any  = 1'b1;
        issue_port = 2'(issue_turn + 2'(i));
      end
    for (int i = 0; i < 4; i++)
      issue_grant[i] = issue_any && issue_port == 2'(i);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      issue_turn <= '0;
    else if (issue_any)
      issue_turn <= issue_port + 2'd1;

  // DATA
  logic       done_valid;
  logic [3:0] done_id;

  flow_queue_data data (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_any),
    .write_data   (write_data[write_port]),
    .write_header (write_header[write_port]),
    .write_shift  (write_shift[write_port]),
    .write_bytes  (write_bytes[write_port]),
    .write_low    (write_low[write_port]),
    .write_high   (write_high[write_port]),
    .read_valid   (issue_any),
    .read_address (issue_address[issue_port]),
    .read_reader  (issue_port),
    .read_last    (issue_last[issue_port]),
    .read_id      (issue_id[issue_port]),
    .read_lanes   (issue_lanes[issue_port]),
    .fill_valid   (fill_valid),
    .fill_reader  (fill_reader),
    .fill_word    (fill_word),
    .done_valid   (done_valid),
    .done_id      (done_id)
  );

  // RESERVATIONS
  logic        commit_write;
  logic [5:0]  commit_write_flow;
  logic [10:0] commit_write_block;
  logic [17:0] commit_write_total;
  logic        queued_request;
  logic [5:0]  queued_flow;
  logic        queued_done;
  logic [17:0] queued_bytes;
  logic        walk_request;
  logic        walk_valid;
  logic [10:0] walk_block;
  logic [10:0] walk_next;
  logic        reserve_release;
  logic [5:0]  reserve_release_flow;
  logic [10:0] reserve_release_block;
  logic        reserve_release_accept;
  logic [3:0]  flow_query [CHANNELS];
  logic [5:0]  queried_flow [CHANNELS];

  flow_queue_reserve reserve (
    .clk                (clk),
    .rst_n              (rst_n),
    .clearing           (clearing),
    .clear_index        (clear_index),
    .reserve_valid      (reserve_valid),
    .reserve_req        (reserve_req),
    .reserve_ready      (reserve_ready),
    .reservation_valid  (reservation_valid),
    .reservation        (reservation),
    .commit_write       (commit_write),
    .commit_flow        (commit_write_flow),
    .commit_tail_block  (commit_write_block),
    .commit_total       (commit_write_total),
    .queued_request     (queued_request),
    .queued_flow        (queued_flow),
    .queued_done        (queued_done),
    .queued_bytes       (queued_bytes),
    .walk_request       (walk_request),
    .walk_block         (walk_block),
    .walk_valid         (walk_valid),
    .walk_next          (walk_next),
    .done_valid         (done_valid),
    .done_id            (done_id),
    .release_request    (reserve_release),
    .release_flow       (reserve_release_flow),
    .release_block      (reserve_release_block),
    .release_accept     (reserve_release_accept),
    .flow_query         (flow_query),
    .queried_flow       (queried_flow)
  );

  // RELEASES
  // A reader's freed block is pushed a cycle after its issue, with the flow of
  // the reservation being read. Each reader and the reservation records keep
  // a count of freed blocks of one flow until the sequencer takes it off the
  // flow's block count. A reader whose count is of another flow holds back its
  // next freeing word. The hold is a cycle late, which is safe because a reader
  // issues at least nine words after taking a reservation before it frees a
  // block.
  localparam int SOURCES = CHANNELS + 1;    // readers, then the records

  logic        read_release;
  logic [10:0] read_release_block;
  logic [1:0]  read_release_reader;
  logic [5:0]  read_release_flow;
  logic [5:0]  reader_flow [CHANNELS];
  logic        reserve_release_ready;
  logic [11:0] release_count [SOURCES];
  logic [SOURCES-1:0] release_waiting;      // count not zero
  logic [5:0]  release_flow [SOURCES];
  logic        release_add [SOURCES];
  logic        free_request;
  logic [2:0]  free_pick;
  logic [2:0]  free_source;
  logic        free_done;

  always_comb
    for (int r = 0; r < CHANNELS; r++)
      flow_query[r] = read_req[r].id;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_release        <= 1'b0;
      read_release_block  <= '0;
      read_release_reader <= '0;
      read_release_flow   <= '0;
      for (int r = 0; r < CHANNELS; r++) begin
        reader_flow[r]  <= '0;
        release_hold[r] <= 1'b0;
      end
    end else begin
      read_release <= 1'b0;
      for (int r = 0; r < CHANNELS; r++) begin
        if (read_valid[r] && read_ready[r])
          reader_flow[r] <= queried_flow[r];
        if (release_block[r]) begin
          read_release        <= 1'b1;
          read_release_block  <= released_block[r];
          read_release_reader <= 2'(r);
          read_release_flow   <= reader_flow[r];
        end
        release_hold[r] <= release_waiting[r] && release_flow[r] != reader_flow[r];
      end
    end

  assign reserve_release_ready = !release_waiting[CHANNELS] || release_flow[CHANNELS] == reserve_release_flow;

  always_comb
    for (int i = 0; i < SOURCES; i++)
      release_add[i] = i < CHANNELS ? read_release && read_release_reader == 2'(i) :
                                      reserve_release && reserve_release_accept;

  assign free_request = release_waiting != '0;

  always_comb begin
    free_pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--)
      if (release_waiting[i])
        free_pick = 3'(i);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_waiting <= '0;
      for (int i = 0; i < SOURCES; i++) begin
        release_count[i] <= '0;
        release_flow[i]  <= '0;
      end
    end else
      for (int i = 0; i < SOURCES; i++) begin
        if (free_done && free_source == 3'(i)) begin
          release_count[i]   <= 12'(release_add[i]);
          release_waiting[i] <= release_add[i];
        end else if (release_add[i]) begin
          release_count[i]   <= release_count[i] + 12'd1;
          release_waiting[i] <= 1'b1;
        end
        if (release_add[i])
          release_flow[i] <= i < CHANNELS ? read_release_flow : reserve_release_flow;
      end

  // BLOCKS
  logic [11:0] free_blocks;

  flow_queue_blocks blocks (
    .clk            (clk),
    .rst_n          (rst_n),
    .clearing       (clearing),
    .clear_index    (clear_index),
    .free_blocks    (free_blocks),
    .pop_request    (pop_request),
    .pop_grant      (pop_grant),
    .pop_valid      (pop_valid),
    .pop_block      (pop_block),
    .link_block     (link_block),
    .abort_request  (abort_request),
    .abort_block    (abort_block),
    .abort_count    (abort_count),
    .abort_done     (abort_done),
    .read_release   (read_release),
    .read_block     (read_release_block),
    .reserve_release (reserve_release && reserve_release_ready),
    .reserve_block  (reserve_release_block),
    .reserve_accept (reserve_release_accept),
    .walk_request   (walk_request),
    .walk_block     (walk_block),
    .walk_valid     (walk_valid),
    .walk_next      (walk_next),
    .lookup_request (lookup_request),
    .lookup_block   (lookup_block),
    .lookup_grant   (lookup_grant),
    .lookup_valid   (lookup_valid),
    .lookup_next    (lookup_next)
  );

  // FLOW STATE
  // Only the sequencer below reads and writes this table, one operation at a
  // time, so a commit, a free count, a limit write and an admission of one
  // flow never overlap and no read meets a write. The tail offset is the low
  // six bits of the byte total.
  typedef struct packed {
    logic [10:0] tail_block;
    logic [17:0] total;         // bytes committed, modulo 2^18
    logic [11:0] blocks;        // blocks held, tail included
    logic [11:0] limit;
  } flow_state_t;

  typedef enum logic [1:0] {
    OP_LIMIT,
    OP_COMMIT,
    OP_FREE,
    OP_DECIDE
  } operation_e;

  logic        evaluate;        // table data of the operation is valid
  logic        finish;          // second cycle of an admission
  operation_e  operation;
  logic        operation_port;
  logic        decide_turn;
  logic        state_read;
  logic [5:0]  state_flow;
  flow_state_t state_data;
  logic        state_we;
  flow_state_t state_write;
  flow_state_t state_clear;

  logic        limit_pending;
  logic        limit_write;
  logic [5:0]  limit_flow;
  logic [11:0] limit_value;

  always_comb begin
    state_clear            = '0;
    state_clear.tail_block = clear_index[10:0];
    state_clear.blocks     = 12'd1;
    state_clear.limit      = 12'(BLOCKS);
  end

  ram_sdp #(.WIDTH($bits(flow_state_t)), .DEPTH(FLOWS), .OLD_ON_COLLISION(1'b0)) flow_states (
    .clk   (clk),
    .we    (clearing ? clear_index < 12'd64 : state_we),
    .waddr (clearing ? clear_index[5:0] : state_flow),
    .wdata (clearing ? state_clear : state_write),
    .re    (state_read),
    .raddr (state_flow),
    .rdata (state_data)
  );

  // SEQUENCER
  logic idle;
  logic pick_limit;
  logic pick_commit;
  logic pick_free;
  logic pick_decide;
  logic pick_port;

  assign idle = !evaluate && !finish && !clearing;

  always_comb begin
    pick_limit  = idle && limit_pending;
    pick_commit = idle && !pick_limit && (commit_request[0] || commit_request[1]);
    pick_free   = idle && !pick_limit && !pick_commit && free_request;
    pick_decide = idle && !pick_limit && !pick_commit && !pick_free &&
                  (decide_request[0] || decide_request[1]);
    pick_port   = 1'b0;
    if (pick_commit)
      pick_port = !commit_request[0];
    else if (pick_decide)
      pick_port = decide_request[1] && (!decide_request[0] || decide_turn);

    state_flow = limit_flow;
    if (evaluate)
      case (operation)
        OP_COMMIT: state_flow = commit_flow[operation_port];
        OP_FREE:   state_flow = release_flow[free_source];
        OP_DECIDE: state_flow = decide_flow[operation_port];
        default:   state_flow = limit_flow;
      endcase
    else if (pick_commit)
      state_flow = commit_flow[pick_port];
    else if (pick_free)
      state_flow = release_flow[free_pick];
    else if (pick_decide)
      state_flow = decide_flow[pick_port];

    state_read = pick_limit || pick_commit || pick_free || pick_decide;
  end

  always_comb begin
    state_we    = 1'b0;
    state_write = state_data;
    if (evaluate)
      case (operation)
        OP_LIMIT: begin
          state_we          = limit_write;
          state_write.limit = limit_value;
        end
        OP_COMMIT: begin
          state_we               = 1'b1;
          state_write.tail_block = commit_tail_block[operation_port];
          state_write.total      = state_data.total + 18'(commit_bytes[operation_port]);
          state_write.blocks     = state_data.blocks + 12'(commit_new_blocks[operation_port]);
        end
        OP_FREE: begin
          state_we           = 1'b1;
          state_write.blocks = state_data.blocks - release_count[free_source];
        end
        default: ;
      endcase
  end

  assign commit_write       = evaluate && operation == OP_COMMIT;
  assign commit_write_flow  = state_flow;
  assign commit_write_block = state_write.tail_block;
  assign commit_write_total = state_write.total;

  assign commit_done[0] = commit_write && !operation_port;
  assign commit_done[1] = commit_write && operation_port;
  assign free_done      = evaluate && operation == OP_FREE;

  // ADMISSION
  // The first cycle forms the frame's new blocks and the flow's headroom, the
  // second compares them. A port whose flow is open on the other port gets no
  // answer and asks again.
  logic [11:0]        frame_blocks;
  logic signed [12:0] headroom;
  logic [11:0]        available;
  logic [10:0]        admit_tail_block;
  logic [5:0]         admit_tail_offset;
  logic               other_busy;
  logic               over_limit;
  logic               short_of_blocks;
  logic               decide_answer;

  always_ff @(posedge clk)
    if (evaluate && operation == OP_DECIDE) begin
      frame_blocks      <= 12'((18'(state_data.total[5:0]) + 18'(decide_bytes[operation_port])) >> 6);
      headroom          <= $signed({1'b0, state_data.limit}) - $signed({1'b0, state_data.blocks});
      available         <= free_blocks - 12'(promised[!operation_port]);
      admit_tail_block  <= state_data.tail_block;
      admit_tail_offset <= state_data.total[5:0];
    end

  assign other_busy      = busy[!operation_port] && busy_flow[!operation_port] == decide_flow[operation_port];
  assign over_limit      = $signed({1'b0, frame_blocks}) > headroom;
  assign short_of_blocks = frame_blocks > available;
  assign decide_answer   = finish && !other_busy;

  assign decide_done[0]     = decide_answer && !operation_port;
  assign decide_done[1]     = decide_answer && operation_port;
  assign decide_accept      = !over_limit && !short_of_blocks;
  assign decide_tail_block  = admit_tail_block;
  assign decide_tail_offset = admit_tail_offset;
  assign decide_new_blocks  = 11'(frame_blocks);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      evaluate       <= 1'b0;
      finish         <= 1'b0;
      operation      <= OP_LIMIT;
      operation_port <= 1'b0;
      free_source    <= '0;
      decide_turn    <= 1'b0;
    end else begin
      evaluate <= state_read;
      finish   <= evaluate && operation == OP_DECIDE;
      if (state_read) begin
        operation_port <= pick_port;
        free_source    <= free_pick;
        if (pick_limit)
          operation <= OP_LIMIT;
        else if (pick_commit)
          operation <= OP_COMMIT;
        else if (pick_free)
          operation <= OP_FREE;
        else
          operation <= OP_DECIDE;
      end
      if (decide_answer)
        decide_turn <= !operation_port;
    end

  // REGISTERS
  localparam logic [11:0] ADDRESS_FREE        = 12'h002;
  localparam logic [11:0] ADDRESS_DROP_LIMIT  = 12'h003;
  localparam logic [11:0] ADDRESS_DROP_BLOCKS = 12'h004;
  localparam logic [11:0] ADDRESS_LOW_FREE    = 12'h005;
  localparam logic [11:0] ADDRESS_RESUME      = 12'h006;

  // PAUSE marks in blocks
  localparam logic [11:0] RESET_LOW_FREE = 12'd224;
  localparam logic [11:0] RESET_RESUME   = 12'd288;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_RESET   = 3'd1;
  localparam logic [2:0] STATUS_MISSING = 3'd3;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;

  logic [31:0] drops_limit;
  logic [31:0] drops_blocks;
  logic [11:0] low_free, resume;
  logic        mark_address;
  logic        mark_refused;
  logic        limit_range;
  logic        queued_range;
  logic        counter_address;

  assign limit_range     = reg_addr[11:6] == 6'b0001_00;
  assign queued_range    = reg_addr[11:6] == 6'b0001_01;
  assign counter_address = reg_addr == ADDRESS_FREE || reg_addr == ADDRESS_DROP_LIMIT ||
                           reg_addr == ADDRESS_DROP_BLOCKS;
  assign mark_address    = reg_addr == ADDRESS_LOW_FREE || reg_addr == ADDRESS_RESUME;
  assign mark_refused    = reg_wdata > 32'(BLOCKS);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_done       <= 1'b0;
      reg_rdata      <= '0;
      reg_status     <= STATUS_DONE;
      limit_pending  <= 1'b0;
      limit_write    <= 1'b0;
      limit_flow     <= '0;
      limit_value    <= '0;
      queued_request <= 1'b0;
      queued_flow    <= '0;
      drops_limit    <= '0;
      drops_blocks   <= '0;
      low_free       <= RESET_LOW_FREE;
      resume         <= RESET_RESUME;
    end else begin
      reg_done   <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= STATUS_DONE;

      if (decide_answer && over_limit)
        drops_limit <= drops_limit + 32'd1;
      else if (decide_answer && short_of_blocks)
        drops_blocks <= drops_blocks + 32'd1;

      if (reg_valid) begin
        if (clearing) begin
          reg_done   <= 1'b1;
          reg_status <= STATUS_RESET;
        end else if (limit_range) begin
          limit_pending <= 1'b1;
          limit_write   <= reg_write;
          limit_flow    <= reg_addr[5:0];
          limit_value   <= reg_wdata[11:0];
        end else if (queued_range && !reg_write) begin
          queued_request <= 1'b1;
          queued_flow    <= reg_addr[5:0];
        end else begin
          reg_done <= 1'b1;
          if (reg_write && mark_address && mark_refused)
            reg_status <= STATUS_REFUSED;
          else if (reg_write && reg_addr == ADDRESS_LOW_FREE)
            low_free <= reg_wdata[11:0];
          else if (reg_write && reg_addr == ADDRESS_RESUME)
            resume <= reg_wdata[11:0];
          else if (reg_write)
            reg_status <= queued_range || counter_address ? STATUS_REFUSED : STATUS_MISSING;
          else
            case (reg_addr)
              ADDRESS_FREE:        reg_rdata <= 32'(free_blocks);
              ADDRESS_DROP_LIMIT:  reg_rdata <= drops_limit;
              ADDRESS_DROP_BLOCKS: reg_rdata <= drops_blocks;
              ADDRESS_LOW_FREE:    reg_rdata <= 32'(low_free);
              ADDRESS_RESUME:      reg_rdata <= 32'(resume);
              default:             reg_status <= STATUS_MISSING;
            endcase
        end
      end

      if (evaluate && operation == OP_LIMIT) begin
        limit_pending <= 1'b0;
        reg_done      <= 1'b1;
        reg_rdata     <= limit_write ? '0 : 32'(state_data.limit);
      end
      if (queued_done) begin
        queued_request <= 1'b0;
        reg_done       <= 1'b1;
        reg_rdata      <= 32'(queued_bytes);
      end
    end

  // PAUSE LEVEL
  // The free count means nothing while the free list is rebuilt, so no
  // PAUSE is asked for then.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pause_request <= 1'b0;
    else if (clearing)
      pause_request <= 1'b0;
    else if (free_blocks < low_free)
      pause_request <= 1'b1;
    else if (free_blocks >= resume)
      pause_request <= 1'b0;

endmodule

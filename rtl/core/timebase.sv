// Frame, release and deadline instants of one channel, kept in 1/256 core cycles.
module timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] now,

  input  logic        enable,
  input  logic [23:0] period,
  input  logic [55:0] start_time,
  input  logic [15:0] start_frame,
  input  logic        arm,
  input  logic [19:0] lead,
  input  logic [23:0] window,

  output logic        armed,            // start time written since the last disable
  output logic        running,
  output logic [15:0] current_frame,
  output logic        frame_tick,
  output logic        release_tick,
  output logic [15:0] release_frame,

  input  logic [15:0] deadline_query_frame,
  output logic [31:0] deadline_answer,
  output logic        deadline_fresh     // answer begun while the timebase ran, so from its values
);

  // ARMING
  logic enabled;
  logic active;

  assign active = enable && armed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      armed   <= 1'b0;
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
      if (arm)
        armed <= 1'b1;
      else if (enabled && !enable)
        armed <= 1'b0;
    end

  // FRAME STARTS
  // Frame f starts in the cycle that holds its fractional instant, the floor of start(f) / 256.
  logic [55:0] next_start;
  logic [15:0] next_frame;
  logic        frame_due;

  assign frame_due = active && {now, 8'hFF} >= next_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_start    <= '0;
      next_frame    <= '0;
      current_frame <= '1;
      running       <= 1'b0;
      frame_tick    <= 1'b0;
    end else if (!active) begin
      next_start    <= start_time;
      next_frame    <= start_frame;
      current_frame <= start_frame - 16'd1;
      running       <= 1'b0;
      frame_tick    <= 1'b0;
    end else begin
      frame_tick <= frame_due;
      if (frame_due) begin
        next_start    <= next_start + 56'(period);
        next_frame    <= next_frame + 16'd1;
        current_frame <= next_frame;
        running       <= 1'b1;
      end
    end

  // RELEASES
  // The threshold is one cycle behind release_start, so it is marked stale for the cycle after a tick.
  logic [55:0] release_start;
  logic [15:0] release_next;
  logic [24:0] lead_window;
  logic [49:0] release_at;
  logic        release_at_fresh;
  logic        release_due;

  assign release_due = active && release_at_fresh && $signed({2'b00, now}) >= $signed(release_at);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lead_window      <= '0;
      release_start    <= '0;
      release_next     <= '0;
      release_at       <= '0;
      release_at_fresh <= 1'b0;
      release_frame    <= '1;
      release_tick     <= 1'b0;
    end else begin
      lead_window <= 25'(lead) + 25'(window);
      release_at  <= {2'b00, release_start[55:8]} - 50'(lead_window);
      if (!active) begin
        release_start    <= start_time;
        release_next     <= start_frame;
        release_frame    <= start_frame - 16'd1;
        release_at_fresh <= 1'b0;
        release_tick     <= 1'b0;
      end else begin
        release_tick     <= release_due;
        release_at_fresh <= !release_due;
        if (release_due) begin
          release_start <= release_start + 56'(period);
          release_next  <= release_next + 16'd1;
          release_frame <= release_next;
        end
      end
    end

  // DEADLINE LOOKUP
  // deadline(f) = floor(start(f) / 256) - lead, taken from the release cursor rather than the
  // start frame, so the signed 16-bit frame offset stays small however long the channel runs.
  // Only bits 39:0 of the fractional instant are kept, enough for the low 32 bits of the answer.
  // The offset times the period is formed two bits a cycle, most significant digit first, and
  // the product restarts whenever the query changes. A query held from cycle t is answered in
  // cycle t + 9, and the answer is refreshed every nine cycles while the query holds.
  // Start time, start frame, period and lead change only while the timebase is
  // stopped, so an answer is fresh when its product began and ended while it ran.
  logic [39:0] multiple [4];
  logic [15:0] asked;
  logic [15:0] digits;
  logic [2:0]  step;
  logic [39:0] product;
  logic [39:0] base;
  logic [15:0] offset;
  logic        restart;
  logic        product_fresh;

  assign offset  = deadline_query_frame - release_next;
  assign restart = deadline_query_frame != asked || step == 3'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      multiple <= '{default: '0};
    else begin
      multiple[0] <= '0;
      multiple[1] <= 40'(period);
      multiple[2] <= 40'(period) << 1;
      multiple[3] <= 40'(period) + (40'(period) << 1);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      asked           <= '0;
      digits          <= '0;
      step            <= '0;
      product         <= '0;
      base            <= '0;
      deadline_answer <= '0;
      product_fresh   <= 1'b0;
      deadline_fresh  <= 1'b0;
    end else begin
      if (restart) begin
        if (step == 3'd0) begin
          deadline_answer <= 32'((base + product) >> 8);
          deadline_fresh  <= product_fresh;
        end
        product_fresh <= active;
        asked         <= deadline_query_frame;
        digits        <= offset << 2;
        product       <= multiple[offset[15:14]];
        // The sign bit weighs -2^15 rather than 2^15, so 2^16 periods come off the base.
        base          <= release_start[39:0] - {12'd0, lead, 8'd0} - (offset[15] ? {period, 16'd0} : 40'd0);
        step          <= 3'd7;
      end else begin
        digits        <= digits << 2;
        product       <= (product << 2) + multiple[digits[15:14]];
        step          <= step - 3'd1;
        product_fresh <= product_fresh && active;
      end
      if (!active)
        deadline_fresh <= 1'b0;
    end

endmodule

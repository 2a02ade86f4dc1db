// SPI master of the configuration flash for the host's FLASH command.
module flash_access (
  input  logic       clk,              // usb_clk
  input  logic       rst_n,

  input  logic       start_valid,
  input  logic [8:0] write_count,      // 0 to 260
  input  logic [9:0] read_count,       // 0 to 512
  output logic       start_ready,

  input  logic       write_valid,
  input  logic [7:0] write_data,
  output logic       write_ready,

  output logic       done,             // flash deselected, the bytes read follow
  output logic       read_valid,
  output logic [7:0] read_data,
  input  logic       read_ready,

  output logic       flash_clock,      // to USRMCLKI
  output logic       flash_clock_off,  // to USRMCLKTS
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  // Select stays high at least 133 ns between transfers.
  localparam int GUARD_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOW,
    HIGH,
    FINISH,
    ANSWER
  } state_e;

  state_e     state;
  logic [8:0] writes_left;
  logic [9:0] reads_left;
  logic [9:0] read_total;
  logic [7:0] out;
  logic [2:0] bit_index;
  logic       out_read;
  logic [9:0] read_left;
  logic [2:0] claimed;                 // bytes fetched from the buffer and not yet taken
  logic       answer_start;

  // PIN REGISTERS
  // Select and data out sit in the I/O cells, and MISO is captured in its
  // I/O cell on every edge. The edge that ends a bit's high phase captures
  // that bit, a whole clock period after the falling edge that launched it.
  //
  // The flash pins and USRMCLK lie in the far corner of the die from the
  // bridge, so select, data, the clock and its enable pass a stage on their
  // way out and MISO two on its way in, each hop half the die. The outputs
  // move together, so the pins see the same waveform two cycles later, and a
  // captured bit reaches the shift register five cycles after the high phase
  // that clocks it, four more than without the stages.
  localparam int CAPTURE_DELAY = 5;    // cycles from a high phase to its bit in reach

  (* syn_useioff *) logic select_pin, data_pin, miso_captured;
  logic select_n, data_out, clock_next, clock_off_next;
  logic select_stage, data_stage, clock_stage, clock_off_stage;
  logic miso_stage, miso_near;

  assign flash_cs_n = select_pin;
  assign flash_mosi = data_pin;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      select_stage    <= 1'b1;
      data_stage      <= 1'b0;
      clock_stage     <= 1'b0;
      clock_off_stage <= 1'b1;
      select_pin      <= 1'b1;
      data_pin        <= 1'b0;
      flash_clock     <= 1'b0;
      flash_clock_off <= 1'b1;
      miso_captured   <= 1'b0;
      miso_stage      <= 1'b0;
      miso_near       <= 1'b0;
    end else begin
      select_stage    <= select_n;
      data_stage      <= data_out;
      clock_stage     <= clock_next;
      clock_off_stage <= clock_off_next;
      select_pin      <= select_stage;
      data_pin        <= data_stage;
      flash_clock     <= clock_stage;
      flash_clock_off <= clock_off_stage;
      miso_captured   <= flash_miso;
      miso_stage      <= miso_captured;
      miso_near       <= miso_stage;
    end

  // NEXT BYTE
  // The byte after the one being shifted is fetched while it shifts, so
  // bytes follow each other without a gap when the host keeps up.
  logic       next_valid, next_read, take_next, slot_free, shifting;
  logic [7:0] next_data;

  assign shifting    = state == WAIT || state == LOW || state == HIGH;
  assign take_next   = next_valid && (state == WAIT || (state == HIGH && bit_index == 3'd0));
  assign slot_free   = !next_valid || take_next;
  assign write_ready = shifting && slot_free && writes_left != 9'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_read   <= 1'b0;
      next_data   <= '0;
      writes_left <= '0;
      reads_left  <= '0;
    end else if (state == IDLE) begin
      next_valid <= 1'b0;
      if (start_valid && start_ready) begin
        writes_left <= write_count;
        reads_left  <= read_count;
      end
    end else begin
      if (take_next)
        next_valid <= 1'b0;
      if (write_ready && write_valid) begin
        next_valid  <= 1'b1;
        next_read   <= 1'b0;
        next_data   <= write_data;
        writes_left <= writes_left - 9'd1;
      end else if (shifting && slot_free && writes_left == 9'd0 && reads_left != 10'd0) begin
        next_valid <= 1'b1;
        next_read  <= 1'b1;
        next_data  <= '0;
        reads_left <= reads_left - 10'd1;
      end
    end

  // SHIFT
  // Every bit takes a low and a high phase of one usb_clk cycle each, which
  // gives the 30 MHz clock. MOSI changes only at the start of a low phase.
  logic [3:0] guard;
  logic [2:0] finish_wait;
  logic       all_sent;

  assign all_sent    = !next_valid && writes_left == 9'd0 && reads_left == 10'd0;
  assign start_ready = state == IDLE && guard == 4'(GUARD_CYCLES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      select_n        <= 1'b1;
      data_out        <= 1'b0;
      clock_next      <= 1'b0;
      clock_off_next  <= 1'b1;
      out             <= '0;
      out_read        <= 1'b0;
      bit_index       <= '0;
      read_total      <= '0;
      guard           <= '0;
      finish_wait     <= '0;
    end else begin
      clock_off_next <= 1'b0;

      if (state != FINISH)
        finish_wait <= 3'(CAPTURE_DELAY - 1);

      // Select is low from WAIT to the end of FINISH.
      if (state != IDLE && state != ANSWER)
        guard <= '0;
      else if (guard != 4'(GUARD_CYCLES))
        guard <= guard + 4'd1;

      case (state)
        IDLE:
          if (start_valid && start_ready) begin
            select_n   <= 1'b0;
            read_total <= read_count;
            state      <= WAIT;
          end

        WAIT:
          if (take_next) begin
            out        <= next_data;
            out_read   <= next_read;
            data_out   <= next_data[7];
            bit_index  <= 3'd7;
            state      <= LOW;
          end else if (all_sent)
            state <= FINISH;

        LOW: begin
          clock_next <= 1'b1;
          state      <= HIGH;
        end

        HIGH: begin
          clock_next <= 1'b0;
          if (bit_index != 3'd0) begin
            out        <= out << 1;
            data_out   <= out[6];
            bit_index  <= bit_index - 3'd1;
            state      <= LOW;
          end else if (take_next) begin
            out        <= next_data;
            out_read   <= next_read;
            data_out   <= next_data[7];
            bit_index  <= 3'd7;
            state      <= LOW;
          end else begin
            data_out   <= 1'b0;
            state      <= all_sent ? FINISH : WAIT;
          end
        end

        // Select rises one period after the last falling clock edge. The
        // state waits here until the last bit captured has been stored.
        FINISH: begin
          select_n <= 1'b1;
          data_out <= 1'b0;
          if (finish_wait != '0)
            finish_wait <= finish_wait - 3'd1;
          else
            state <= ANSWER;
        end

        ANSWER:
          if (read_left == 10'd0 && claimed == 3'd0)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  assign done = state == ANSWER && answer_start;

  // CAPTURE
  // A bit captured at the end of a high phase reaches the shift register
  // CAPTURE_DELAY cycles after that phase.
  logic                     sample, sample_read, sample_last;
  logic [CAPTURE_DELAY-1:0] high_seen, read_seen, last_seen;
  logic [6:0]               in_shift;
  logic [8:0]               store_address;

  assign sample      = high_seen[CAPTURE_DELAY-1];
  assign sample_read = read_seen[CAPTURE_DELAY-1];
  assign sample_last = last_seen[CAPTURE_DELAY-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      high_seen     <= '0;
      read_seen     <= '0;
      last_seen     <= '0;
      in_shift      <= '0;
      store_address <= '0;
      answer_start  <= 1'b0;
    end else begin
      high_seen    <= {high_seen[CAPTURE_DELAY-2:0], state == HIGH};
      read_seen    <= {read_seen[CAPTURE_DELAY-2:0], out_read};
      last_seen    <= {last_seen[CAPTURE_DELAY-2:0], bit_index == 3'd0};
      answer_start <= state == FINISH && finish_wait == '0;
      if (sample)
        in_shift <= {in_shift[5:0], miso_near};
      if (state == IDLE)
        store_address <= '0;
      else if (sample && sample_read && sample_last)
        store_address <= store_address + 9'd1;
    end

  // READ BUFFER
  // The bytes read wait here, so FLASH_DATA leaves in one burst after the
  // flash is deselected instead of holding refusals back for the transfer.
  (* ram_style = "block" *) logic [7:0] buffer [512];

  always_ff @(posedge clk)
    if (sample && sample_read && sample_last)
      buffer[store_address] <= {in_shift, miso_near};

  // ANSWER QUEUE
  // The buffer is read ahead into a small queue, and a byte is fetched only
  // while every byte already fetched has a place in it. The decoder's ready,
  // which comes from across the die, then reaches the queue alone and not the
  // buffer's read enable or the answer counters.
  localparam int QUEUE_BYTES = 4;      // three fetches in flight keep one byte a cycle

  logic [8:0] answer_address;
  logic       fetch, fetched, take;
  logic [7:0] fetched_data;

  logic [8*QUEUE_BYTES-1:0] queue;     // oldest byte in bits 7:0
  logic [QUEUE_BYTES-1:0]   queued;    // thermometer
  logic [8*QUEUE_BYTES-1:0] moved;
  logic [QUEUE_BYTES-1:0]   moved_valid, joined;

  assign fetch      = state == ANSWER && read_left != 10'd0 && claimed != 3'(QUEUE_BYTES);
  assign take       = queued[0] && read_ready;
  assign read_valid = queued[0];
  assign read_data  = queue[7:0];

  always_ff @(posedge clk)
    if (fetch)
      fetched_data <= buffer[answer_address];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_left      <= '0;
      answer_address <= '0;
      claimed        <= '0;
      fetched        <= 1'b0;
    end else begin
      if (state == FINISH) begin
        read_left      <= read_total;
        answer_address <= '0;
      end else if (fetch) begin
        read_left      <= read_left - 10'd1;
        answer_address <= answer_address + 9'd1;
      end
      claimed <= claimed + 3'(fetch) - 3'(take);
      fetched <= fetch;
    end

  // A taken byte moves the rest on by one place, and a fetched byte joins
  // behind the last one that stays.
  always_comb begin
    moved       = take ? queue >> 8 : queue;
    moved_valid = take ? queued >> 1 : queued;
    joined      = fetched ? ~moved_valid & {moved_valid[QUEUE_BYTES-2:0], 1'b1} : '0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue  <= '0;
      queued <= '0;
    end else begin
      queued <= moved_valid | joined;
      for (int i = 0; i < QUEUE_BYTES; i++)
        queue[8*i +: 8] <= moved_valid[i] ? moved[8*i +: 8] : fetched_data;
    end

endmodule

// Trace read-back, bridge side: one TRACE_READ at a time, answered as a count and bytes.
module trace_capture_readback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,         // usb port of the read-back crossing
  input  logic        far_in_reset,       // eth or trace, synchronized

  // BRIDGE
  input  logic        request_valid,
  input  logic [15:0] request_count,
  output logic        request_ready,
  output logic        byte_valid,         // count, most significant byte first, then the bytes
  output logic [7:0]  byte_data,
  input  logic        byte_ready,

  // CROSSING
  output logic        request_toggle,
  output logic [15:3] request_held,       // whole words
  input  logic        entry_valid,
  input  logic [32:0] entry,              // 32 count, else four ring bytes
  output logic        entry_ready
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    COUNT_HIGH,
    COUNT_LOW,
    DATA
  } state_e;

  state_e      state;
  logic [15:0] count;
  logic [15:0] remaining;
  logic [1:0]  lane;
  logic        flushed;

  // A reset of any domain on the read-back path ends the read here: a count
  // not yet received becomes 0, and bytes not yet received are sent as zeros.
  assign flushed       = !port_rst_n || far_in_reset;
  assign request_ready = state == IDLE;

  always_comb begin
    byte_valid  = 1'b0;
    byte_data   = '0;
    entry_ready = 1'b0;
    case (state)
      // Data left from a read that a flush ended is skipped.
      WAIT:
        entry_ready = entry_valid && !flushed;
      COUNT_HIGH: begin
        byte_valid = 1'b1;
        byte_data  = count[15:8];
      end
      COUNT_LOW: begin
        byte_valid = 1'b1;
        byte_data  = count[7:0];
      end
      DATA: begin
        byte_valid  = flushed || entry_valid;
        byte_data   = flushed ? 8'd0 : entry[8*lane +: 8];
        entry_ready = byte_ready && entry_valid && !flushed && (lane == 2'd3 || remaining == 16'd1);
      end
      default: ;
    endcase
  end

  // Reads are whole words, so the count's low bits are dropped.
  logic unused_count;
  assign unused_count = ^request_count[2:0];

  always_ff @(posedge clk or negedge port_rst_n)
    if (!port_rst_n) begin
      request_toggle <= 1'b0;
      request_held   <= '0;
    end else if (request_valid && request_ready && !flushed) begin
      request_toggle <= !request_toggle;
      request_held   <= request_count[15:3];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= IDLE;
      count     <= '0;
      remaining <= '0;
      lane      <= '0;
    end else
      case (state)
        IDLE:
          if (request_valid) begin
            count <= '0;
            state <= flushed ? COUNT_HIGH : WAIT;
          end

        WAIT:
          if (flushed)
            state <= COUNT_HIGH;
          else if (entry_valid && entry[32]) begin
            count <= entry[15:0];
            state <= COUNT_HIGH;
          end

        COUNT_HIGH:
          if (byte_ready)
            state <= COUNT_LOW;

        COUNT_LOW:
          if (byte_ready) begin
            remaining <= count;
            lane      <= '0;
            state     <= count == '0 ? IDLE : DATA;
          end

        default:
          if (byte_valid && byte_ready) begin
            remaining <= remaining - 16'd1;
            lane      <= lane + 2'd1;
            if (remaining == 16'd1)
              state <= IDLE;
          end
      endcase

endmodule

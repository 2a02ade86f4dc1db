// Response encoder: decoder responses in order, core refusals between them.
module host_bridge_encoder
  import packer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        response_valid,
  input  logic [63:0] response,
  input  logic [3:0]  response_length,
  input  logic        response_trace,
  output logic        response_ready,
  input  logic        response_hold,    // refusals wait, a long response is under way

  input  logic        refusal_valid,
  input  refusal_t    refusal,
  output logic        refusal_ready,
  output logic        refusal_sent,

  output logic        readback_request_valid,
  output logic [15:0] readback_request_count,
  input  logic        readback_request_ready,
  input  logic        readback_valid,   // count, then that many bytes
  input  logic [7:0]  readback_data,
  output logic        readback_ready,

  output logic        tx_valid,
  output logic [7:0]  tx_data,
  input  logic        tx_ready,

  output logic        trace_sending     // a TRACE_DATA is not yet wholly written
);

  localparam logic [7:0] RESPONSE_GRANT_REFUSED   = 8'hB1;
  localparam logic [7:0] RESPONSE_TABLE_REFUSED   = 8'hB3;

  logic [63:0] bytes;
  logic [3:0]  left;

  // TRACE DATA
  // After its opcode a TRACE_DATA carries the read-back stream: two count
  // bytes and then the count's bytes.
  typedef enum logic [2:0] {
    STREAM_NONE,
    STREAM_REQUEST,
    STREAM_COUNT_HIGH,
    STREAM_COUNT_LOW,
    STREAM_BYTES
  } stream_e;

  stream_e     stream;
  logic [7:0]  count_high;
  logic [15:0] stream_left;
  logic        streaming;

  // A read-back byte is fetched into a holding register, which the pins
  // empty. The read-back FIFO sits with the trace, far from the pins, so its
  // read must not wait on the pins' ready within a cycle. A byte still leaves
  // every two cycles, the pins' own rate.
  logic       held_valid;
  logic [7:0] held_data;

  assign streaming              = left == 4'd0 && (stream == STREAM_COUNT_HIGH || stream == STREAM_COUNT_LOW ||
                                                   stream == STREAM_BYTES);
  assign readback_request_valid = stream == STREAM_REQUEST;
  assign trace_sending          = stream != STREAM_NONE || held_valid;
  assign readback_ready         = streaming && !held_valid;

  assign tx_valid = left != 4'd0 || held_valid;
  assign tx_data  = left != 4'd0 ? bytes[63:56] : held_data;

  // A waiting refusal goes first, so steady register traffic cannot hold
  // refusals back. The hold keeps a long response in one piece.
  logic idle;
  assign idle           = stream == STREAM_NONE && !held_valid && (left == 4'd0 || (left == 4'd1 && tx_ready));
  assign refusal_ready  = idle && refusal_valid && !response_hold;
  assign response_ready = idle && response_valid && (!refusal_valid || response_hold);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bytes        <= '0;
      left         <= '0;
      refusal_sent <= 1'b0;
      stream       <= STREAM_NONE;
      count_high   <= '0;
      stream_left  <= '0;
      readback_request_count <= '0;
      held_valid   <= 1'b0;
      held_data    <= '0;
    end else begin
      refusal_sent <= refusal_ready;
      if (readback_valid && readback_ready) begin
        held_valid <= 1'b1;
        held_data  <= readback_data;
      end else if (held_valid && tx_ready && left == 4'd0)
        held_valid <= 1'b0;
      if (tx_valid && tx_ready && left != 4'd0) begin
        bytes <= bytes << 8;
        left  <= left - 4'd1;
      end
      if (refusal_ready) begin
        bytes <= {refusal.is_table ? RESPONSE_TABLE_REFUSED : RESPONSE_GRANT_REFUSED,
                  refusal.select, refusal.id, refusal.reason, 24'd0};
        left  <= 4'd5;
      end else if (response_ready) begin
        bytes <= response;
        left  <= response_length;
        if (response_trace) begin
          stream                 <= STREAM_REQUEST;
          readback_request_count <= response[55:40];
        end
      end

      case (stream)
        STREAM_REQUEST:
          if (readback_request_ready)
            stream <= STREAM_COUNT_HIGH;
        STREAM_COUNT_HIGH:
          if (readback_valid && readback_ready) begin
            count_high <= readback_data;
            stream     <= STREAM_COUNT_LOW;
          end
        STREAM_COUNT_LOW:
          if (readback_valid && readback_ready) begin
            stream_left <= {count_high, readback_data};
            stream      <= {count_high, readback_data} == '0 ? STREAM_NONE : STREAM_BYTES;
          end
        STREAM_BYTES:
          if (readback_valid && readback_ready) begin
            stream_left <= stream_left - 16'd1;
            if (stream_left == 16'd1)
              stream <= STREAM_NONE;
          end
        default: ;
      endcase
    end

endmodule

// Host command decoder, register master and bridge counters.
module host_bridge_decoder
  import packer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,    // synchronized
  input  logic        commands_queued,  // core has not taken every command

  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  output logic        rx_ready,

  output logic        command_valid,
  output command_t    command,
  input  logic        command_ready,

  output logic        response_valid,
  output logic [63:0] response,         // first byte in bits 63:56
  output logic [3:0]  response_length,
  output logic        response_trace,   // TRACE_DATA, its bytes follow from the read-back port
  input  logic        response_ready,
  input  logic        refusal_sent,     // a core refusal left the encoder
  input  logic        trace_sending,    // the encoder still sends a TRACE_DATA

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_abort,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [2:0]  reg_status,

  // FLASH ACCESS
  output logic        response_hold,    // keeps refusals out of FLASH_DATA
  output logic        flash_start_valid,
  output logic [8:0]  flash_write_count,
  output logic [9:0]  flash_read_count,
  input  logic        flash_start_ready,
  output logic        flash_write_valid,
  output logic [7:0]  flash_write_data,
  input  logic        flash_write_ready,
  input  logic        flash_done,
  input  logic        flash_read_valid,
  input  logic [7:0]  flash_read_data,
  output logic        flash_read_ready
);

  localparam logic [7:0] COMMAND_NOP              = 8'h00;
  localparam logic [7:0] COMMAND_GRANT            = 8'h10;
  localparam logic [7:0] COMMAND_REG_WRITE        = 8'h20;
  localparam logic [7:0] COMMAND_REG_READ         = 8'h21;
  localparam logic [7:0] COMMAND_TABLE_WRITE      = 8'h30;
  localparam logic [7:0] COMMAND_TRACE_READ       = 8'h40;
  localparam logic [7:0] COMMAND_FLASH            = 8'h50;

  localparam logic [7:0] RESPONSE_WRITE_ACK       = 8'hA0;
  localparam logic [7:0] RESPONSE_READ_DATA       = 8'hA1;
  localparam logic [7:0] RESPONSE_GRANT_REFUSED   = 8'hB1;
  localparam logic [7:0] RESPONSE_TABLE_REFUSED   = 8'hB3;
  localparam logic [7:0] RESPONSE_TRACE_DATA      = 8'hC0;
  localparam logic [7:0] RESPONSE_FLASH_DATA      = 8'hC1;
  localparam logic [7:0] RESPONSE_BAD_COMMAND     = 8'hE0;

  localparam logic [3:0] LOCAL_TARGET = 4'hA;
  localparam int TIMEOUT = 1024;
  localparam int FLASH_WRITE_MAX = 260;
  localparam int FLASH_READ_MAX  = 512;

  typedef enum logic [3:0] {
    OPCODE,
    FIELDS,
    EXECUTE,
    ACCESS,
    RESPOND,
    FLASH_TRANSFER,
    FLASH_DATA,
    DISCARD
  } state_e;

  state_e      state;
  logic [7:0]  opcode;
  logic [63:0] fields;
  logic [3:0]  needed;
  logic [10:0] waited;
  logic [31:0] commands, bad_commands, refusals, trace_overlaps;
  logic        trace_overlap;

  logic        reply_valid;      // the decoder's own response register
  logic [63:0] reply;
  logic [3:0]  reply_length;
  logic        reply_trace;

  logic [15:0] address;
  logic        core_target;
  logic [31:0] write_data;
  logic [7:0]  select;
  logic [15:0] index;

  assign address    = opcode == COMMAND_REG_READ ? fields[15:0] : fields[47:32];
  assign write_data = fields[31:0];
  assign select     = fields[55:48];
  assign index      = fields[47:32];

  // ANSWER QUEUE
  // A short answer that meets a TRACE_DATA being sent is queued, so the
  // commands behind it go on while the read-back waits for its bytes. The
  // queue goes out ahead of the response register, which keeps command order.
  localparam int QUEUE_DEPTH = 8;

  logic [67:0] queue_memory [QUEUE_DEPTH];  // length, response
  logic [2:0]  queue_write, queue_read;
  logic [3:0]  queue_count;
  logic [67:0] queue_head;
  logic        queued, queue_full, queue_push, queue_pop, reply_ready;

  assign queued      = queue_count != 4'd0;
  assign queue_full  = queue_count == 4'(QUEUE_DEPTH);
  assign queue_head  = queue_memory[queue_read];
  assign queue_pop   = queued && response_ready;
  assign queue_push  = state == RESPOND && !reply_trace && (trace_sending || queued) && !queue_full;
  assign reply_ready = response_ready && !queued;

  assign response_valid  = queued || reply_valid;
  assign response        = queued ? queue_head[63:0] : reply;
  assign response_length = queued ? queue_head[67:64] : reply_length;
  assign response_trace  = !queued && reply_trace;

  always_ff @(posedge clk)
    if (queue_push)
      queue_memory[queue_write] <= {reply_length, reply};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end

  function automatic logic [3:0] field_bytes(input logic [7:0] code);
    case (code)
      COMMAND_GRANT:       return 4'd8;
      COMMAND_REG_WRITE:   return 4'd6;
      COMMAND_REG_READ:    return 4'd2;
      COMMAND_TABLE_WRITE: return 4'd7;
      COMMAND_TRACE_READ:  return 4'd2;
      COMMAND_FLASH:       return 4'd4;
      default:        return 4'd0;
    endcase
  endfunction

  function automatic logic known(input logic [7:0] code);
    case (code)
      COMMAND_NOP, COMMAND_GRANT, COMMAND_REG_WRITE, COMMAND_REG_READ,
      COMMAND_TABLE_WRITE, COMMAND_TRACE_READ, COMMAND_FLASH:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  assign rx_ready = state == OPCODE || state == FIELDS || state == DISCARD ||
                    (state == FLASH_TRANSFER && flash_write_ready);

  // FLASH TRANSFER
  // Write bytes go straight from the chip to the SPI master. The bytes read
  // come back after the flash is deselected and leave as single-byte
  // responses that the encoder keeps together. A byte is fetched only into
  // an empty response register, which keeps the encoder's handshake out of
  // the read buffer's counters and still matches the pins' two cycles a byte.
  logic [15:0] flash_write_field, flash_read_field, discard_left;
  logic [9:0]  flash_left;
  logic        flash_counts_ok;

  assign flash_write_field = fields[31:16];
  assign flash_read_field  = fields[15:0];
  assign flash_counts_ok   = flash_write_field <= 16'(FLASH_WRITE_MAX) &&
                             flash_read_field <= 16'(FLASH_READ_MAX);

  assign flash_start_valid = state == EXECUTE && opcode == COMMAND_FLASH && flash_counts_ok;
  assign flash_write_count = flash_write_field[8:0];
  assign flash_read_count  = flash_read_field[9:0];
  assign flash_write_valid = state == FLASH_TRANSFER && rx_valid;
  assign flash_write_data  = rx_data;
  assign flash_read_ready  = state == FLASH_DATA && flash_left != 10'd0 && !reply_valid;
  assign response_hold     = state == FLASH_DATA;

  // COMMAND STREAM
  always_comb begin
    command = '0;
    if (opcode == COMMAND_GRANT) begin
      command.kind = CMD_GRANT;
      command.data = fields;
    end else begin
      command.kind   = CMD_TABLE;
      command.select = select;
      command.index  = index;
      command.data   = {32'd0, write_data};
    end
  end

  assign command_valid = state == EXECUTE && !core_in_reset &&
                         (opcode == COMMAND_GRANT || opcode == COMMAND_TABLE_WRITE);

  // LOCAL REGISTERS
  logic [31:0] local_data;
  logic [2:0]  local_status;

  always_comb begin
    local_data   = '0;
    local_status = 3'd0;
    if (address[15:12] == LOCAL_TARGET)
      case (address[11:0])
        12'h000: local_data = commands;
        12'h001: local_data = bad_commands;
        12'h002: local_data = refusals;
        12'h003: local_data = trace_overlaps;
        default: local_status = 3'd3;
      endcase
    else
      local_status = 3'd3;
    if (local_status == 3'd0 && opcode == COMMAND_REG_WRITE)
      local_status = 3'd4;
  end

  // The trace's target lies above the bridge's own. Targets above it have no
  // domain and answer here.
  localparam logic [3:0] TRACE_TARGET = 4'hB;

  logic external;
  assign external    = address[15:12] < LOCAL_TARGET || address[15:12] == TRACE_TARGET;
  assign core_target = address[15:12] >= 4'h1 && address[15:12] <= 4'h5;

  logic local_refusal;
  assign local_refusal = state == EXECUTE && core_in_reset &&
                         (opcode == COMMAND_GRANT || opcode == COMMAND_TABLE_WRITE);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= OPCODE;
      opcode          <= '0;
      fields          <= '0;
      needed          <= '0;
      waited          <= '0;
      commands        <= '0;
      bad_commands    <= '0;
      refusals        <= '0;
      trace_overlaps  <= '0;
      trace_overlap   <= 1'b0;
      reply_valid     <= 1'b0;
      reply           <= '0;
      reply_length    <= '0;
      reply_trace     <= 1'b0;
      reg_valid       <= 1'b0;
      reg_write       <= 1'b0;
      reg_addr        <= '0;
      reg_wdata       <= '0;
      reg_abort       <= 1'b0;
      flash_left      <= '0;
      discard_left    <= '0;
    end else begin
      reg_valid <= 1'b0;
      reg_abort <= 1'b0;
      refusals  <= refusals + {31'd0, refusal_sent} + {31'd0, local_refusal};

      // A second TRACE_READ is counted a cycle late, off the decode path.
      trace_overlap  <= state == OPCODE && rx_valid && rx_data == COMMAND_TRACE_READ && trace_sending;
      trace_overlaps <= trace_overlaps + {31'd0, trace_overlap};

      case (state)
        OPCODE:
          if (rx_valid) begin
            opcode <= rx_data;
            needed <= field_bytes(rx_data);
            if (!known(rx_data)) begin
              bad_commands    <= bad_commands + 32'd1;
              reply           <= {RESPONSE_BAD_COMMAND, rx_data, 48'd0};
              reply_length    <= 4'd2;
              reply_valid     <= 1'b1;
              state           <= RESPOND;
            end else begin
              if (rx_data != COMMAND_FLASH)
                commands <= commands + 32'd1;
              if (field_bytes(rx_data) != 4'd0)
                state <= FIELDS;
              else if (rx_data != COMMAND_NOP)
                state <= EXECUTE;
            end
          end

        FIELDS:
          if (rx_valid) begin
            fields <= {fields[55:0], rx_data};
            needed <= needed - 4'd1;
            if (needed == 4'd1)
              state <= EXECUTE;
          end

        EXECUTE:
          case (opcode)
            COMMAND_GRANT, COMMAND_TABLE_WRITE:
              if (core_in_reset) begin
                // The core cannot take it, so it is refused here as the core
                // would refuse a grant on a channel in reset.
                reply_length    <= 4'd5;
                reply_valid     <= 1'b1;
                state           <= RESPOND;
                if (opcode == COMMAND_GRANT)
                  reply <= {RESPONSE_GRANT_REFUSED, 6'd0, fields[63:62], fields[15:0],
                            REFUSE_DISABLED, 24'd0};
                else
                  reply <= {RESPONSE_TABLE_REFUSED, select, index, TABLE_LOCKED, 24'd0};
              end else if (command_ready)
                state <= OPCODE;

            // An access to a core target waits until the core has taken every
            // earlier grant and table write, so an activation cannot pass the
            // table writes before it. A core in reset takes nothing, and other
            // targets, the reset register among them, never wait, so a stuck
            // core can still be reset.
            COMMAND_REG_WRITE, COMMAND_REG_READ:
              if (core_in_reset || !commands_queued || !core_target) begin
                reg_write <= opcode == COMMAND_REG_WRITE;
                reg_addr  <= address;
                reg_wdata <= write_data;
                waited    <= '0;
                if (external) begin
                  reg_valid <= 1'b1;
                  state     <= ACCESS;
                end else begin
                  reply_valid <= 1'b1;
                  state       <= RESPOND;
                  if (opcode == COMMAND_REG_WRITE) begin
                    reply        <= {RESPONSE_WRITE_ACK, address, 5'd0, local_status, 32'd0};
                    reply_length <= 4'd4;
                  end else begin
                    reply        <= {RESPONSE_READ_DATA, address, 5'd0, local_status, local_data};
                    reply_length <= 4'd8;
                  end
                end
              end

            // Counts beyond a page are refused, and the bytes that came with
            // them are discarded so that page data is never taken as commands.
            COMMAND_FLASH:
              if (!flash_counts_ok) begin
                bad_commands    <= bad_commands + 32'd1;
                discard_left    <= flash_write_field;
                reply           <= {RESPONSE_BAD_COMMAND, COMMAND_FLASH, 48'd0};
                reply_length    <= 4'd2;
                reply_valid     <= 1'b1;
                state           <= RESPOND;
              end else if (flash_start_ready) begin
                commands <= commands + 32'd1;
                state    <= FLASH_TRANSFER;
              end

            // The encoder sends the opcode and then the count and bytes of the read-back.
            default: begin
              reply           <= {RESPONSE_TRACE_DATA, fields[15:0], 40'd0};
              reply_length    <= 4'd1;
              reply_trace     <= 1'b1;
              reply_valid     <= 1'b1;
              state           <= RESPOND;
            end
          endcase

        ACCESS: begin
          waited <= waited + 11'd1;
          if (reg_done || waited == 11'(TIMEOUT - 1)) begin
            logic [2:0]  status;
            logic [31:0] data;
            status = reg_done ? reg_status : 3'd2;
            data   = reg_done && reg_status == 3'd0 ? reg_rdata : 32'd0;
            reg_abort   <= !reg_done;
            reply_valid <= 1'b1;
            state       <= RESPOND;
            if (reg_write) begin
              reply        <= {RESPONSE_WRITE_ACK, reg_addr, 5'd0, status, 32'd0};
              reply_length <= 4'd4;
            end else begin
              reply        <= {RESPONSE_READ_DATA, reg_addr, 5'd0, status, data};
              reply_length <= 4'd8;
            end
          end
        end

        RESPOND:
          if (reply_ready || queue_push) begin
            reply_valid <= 1'b0;
            reply_trace <= 1'b0;
            state       <= discard_left != 16'd0 ? DISCARD : OPCODE;
          end

        DISCARD:
          if (rx_valid) begin
            discard_left <= discard_left - 16'd1;
            if (discard_left == 16'd1)
              state <= OPCODE;
          end

        FLASH_TRANSFER:
          if (flash_done) begin
            reply           <= {RESPONSE_FLASH_DATA, 6'd0, flash_read_count, 40'd0};
            reply_length    <= 4'd3;
            reply_valid     <= 1'b1;
            flash_left      <= flash_read_count;
            state           <= FLASH_DATA;
          end

        FLASH_DATA:
          if (reply_ready)
            reply_valid <= 1'b0;
          else if (!reply_valid) begin
            if (flash_left == 10'd0)
              state <= OPCODE;
            else if (flash_read_valid) begin
              reply           <= {flash_read_data, 56'd0};
              reply_length    <= 4'd1;
              reply_valid     <= 1'b1;
              flash_left      <= flash_left - 10'd1;
            end
          end

        default:
          state <= OPCODE;
      endcase
    end

endmodule

// Record types shared by the packer core units.
package packer_pkg;

  // Not every unit uses every constant.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int CHANNELS     = 4;
  localparam int FLOWS        = 64;
  localparam int BLOCKS       = 2048;
  localparam int BLOCK_BYTES  = 64;
  localparam int QUEUE_WORDS  = 16384;
  localparam int RESERVATIONS = 16;   // in flight across all channels
  localparam int ROW_MAP      = 32;   // entries per bank, profile * 16 + IUC

  // CODES
  localparam logic [1:0] CODE_NONE   = 2'd0;
  localparam logic [1:0] CODE_SHORT  = 2'd1;
  localparam logic [1:0] CODE_MEDIUM = 2'd2;
  localparam logic [1:0] CODE_LONG   = 2'd3;

  localparam int N_LONG = 16200, K_LONG = 1800, P_LONG = 1800;
  localparam int N_MEDIUM = 5940, K_MEDIUM = 630, P_MEDIUM = 900;
  localparam int N_SHORT = 1120, K_SHORT = 105, P_SHORT = 280;

  // FRAME HEADER TYPES
  localparam logic [7:0] TYPE_PAD   = 8'h00;
  localparam logic [7:0] TYPE_PORT0 = 8'h01;
  localparam logic [7:0] TYPE_PORT1 = 8'h02;

  // GRANT REFUSAL REASONS
  localparam logic [7:0] REFUSE_DISABLED  = 8'd1;
  localparam logic [7:0] REFUSE_RANGE     = 8'd2;
  localparam logic [7:0] REFUSE_LATE      = 8'd3;
  localparam logic [7:0] REFUSE_ORDER     = 8'd4;
  localparam logic [7:0] REFUSE_FULL      = 8'd5;
  localparam logic [7:0] REFUSE_SPAN      = 8'd6;
  localparam logic [7:0] REFUSE_NO_ROW    = 8'd7;

  // TABLE REFUSAL REASONS
  localparam logic [7:0] TABLE_LOCKED     = 8'd1;
  localparam logic [7:0] TABLE_BAD_INDEX  = 8'd2;
  localparam logic [7:0] TABLE_BAD_VALUE  = 8'd3;

  // Same bit layout as the grant word. Profile and tag make up the tag field
  // that parts, packets and refusals carry.
  typedef struct packed {
    logic [1:0]  channel;
    logic [5:0]  flow;
    logic [3:0]  iuc;
    logic [7:0]  start;
    logic [11:0] length;
    logic [15:0] frame;
    logic        profile;
    logic [14:0] tag;
  } grant_t;

  typedef enum logic [0:0] {
    CMD_GRANT = 1'b0,
    CMD_TABLE = 1'b1
  } command_kind_e;

  typedef struct packed {
    command_kind_e kind;
    logic [7:0]    select;  // TABLE_WRITE select byte
    logic [15:0]   index;
    logic [63:0]   data;    // grant word, or table data in 31:0
  } command_t;

  typedef struct packed {
    logic        is_table;
    logic [7:0]  select;    // channel for a grant, select byte for a table write
    logic [15:0] id;        // grant tag or table index
    logic [7:0]  reason;
  } refusal_t;

  // Table write as seen by table_update.
  typedef struct packed {
    logic        bank;
    logic [3:0]  table_id;
    logic [11:0] index;
    logic [31:0] data;
  } table_write_t;

  // Coded bits of one frame of a grant, in frame order.
  typedef struct packed {
    logic [15:0] tag;       // tag field, profile in bit 15
    logic [5:0]  flow;
    logic [3:0]  row;       // table row of this frame
    logic [15:0] frame;
    logic [24:0] bits;
    logic        first;     // first frame of the grant
    logic        last;      // last frame of the grant
  } frame_bits_t;

  // One part: the codewords of a grant whose first bits share a frame.
  typedef struct packed {
    logic [1:0]  channel;
    logic [15:0] tag;
    logic [5:0]  flow;
    logic [15:0] frame;
    logic [17:0] capacity;   // C_p, payload bytes
    logic [15:0] first_codeword;
    logic [15:0] codewords;  // 0 only for a grant with no codeword
    logic        last_of_grant;
    logic [5:0]  full_long;  // full codewords of each code
    logic [7:0]  full_medium;
    logic [9:0]  full_short;
    logic [1:0]  shortened_code;
    logic [10:0] shortened_bytes;
  } part_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  flow;
    logic [15:0] frame;
    logic [15:0] index;
    logic [1:0]  code;
    logic [10:0] bytes;
    logic        first_of_part;
    logic        last_of_part;
    logic        last_of_grant;
  } codeword_t;

  typedef struct packed {
    logic [5:0]  flow;
    logic [17:0] max_bytes;  // C_p - 4
  } reserve_req_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [10:0] block;
    logic [5:0]  offset;
    logic [17:0] bytes;
    logic [11:0] sequence_number;
  } reservation_t;

  typedef struct packed {
    part_t        part;
    logic [31:0]  deadline;  // core time, low 32 bits
    logic         ticketed;
    logic [15:0]  ticket;
    reservation_t reservation;
  } release_t;

  // Segmenter asks flow_queue to stream one reservation.
  typedef struct packed {
    logic [3:0]  id;
    logic [10:0] block;
    logic [5:0]  offset;
    logic [17:0] bytes;
  } read_req_t;

  // Queue RAM word as read back: data plus one frame-header-start flag per byte.
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  header_start;
    logic        last;
  } read_word_t;

  // Core side of a MAC frame FIFO.
  typedef struct packed {
    logic [63:0] data;
    logic        start;      // first word: frame header in bytes 0-5
    logic        last;
  } queue_word_t;

  // Part fields of the trace record, carried with a part's first codeword.
  typedef struct packed {
    logic        last_of_grant;
    logic        segment;
    logic [11:0] sequence_number;
    logic [16:0] reserved_bytes;
    logic [5:0]  full_long;
    logic [7:0]  full_medium;
    logic [9:0]  full_short;
    logic [1:0]  shortened_code;
    logic [10:0] shortened_bytes;
  } part_plan_t;

  // Codeword packet descriptor from a segmenter; its payload words follow on
  // the payload stream, byte 0 in bits 7:0, the last word partly filled.
  typedef struct packed {
    logic [1:0]  channel;
    codeword_t   codeword;
    logic [31:0] deadline;
    logic        ticketed;   // first codeword of a ticketed part
    logic [15:0] ticket;
    part_plan_t  plan;
  } link_desc_t;

  // Trace port word. A lost word stands for a whole part that the scheduler
  // had no room for: tag in 15:0, part frame in 31:16, stream bytes in 63:32.
  typedef struct packed {
    logic [1:0]  channel;
    logic        start;      // record word 0, or a lost part
    logic        last;       // last word of the part
    logic        lost;
    logic [63:0] data;
  } trace_word_t;

  // Bank of a frame: frames before the latest activation frame keep the old bank.
  function automatic logic bank_of_frame(input logic [15:0] number, input logic split, input logic [15:0] split_frame,
                                         input logic split_bank, input logic active_bank);
    if (!split)
      return active_bank;
    return ($signed(number - split_frame) < 16'sd0) ? ~split_bank : split_bank;
  endfunction

  // CRC-8, polynomial 0x07, zero start, MSB first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
    return c;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage

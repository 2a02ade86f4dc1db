// Receive framing, checks and flow lookup, writing whole frames to the FIFO.
module rgmii_mac_receiver #(
  parameter logic [7:0] TYPE = 8'h01
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,        // RX_DV
  input  logic        rx_error,        // RX_ER
  input  logic [7:0]  rx_data,

  input  logic [5:0]  default_flow,
  input  logic [10:0] max_length,
  input  logic [7:0]  frame_count,     // frames committed, from the register domain

  output logic        start_frame,
  output logic        append,
  output logic [63:0] append_data,
  output logic        append_last,
  output logic        header,
  output logic [63:0] header_data,
  output logic        commit,
  output logic        rewind,
  input  logic        room,

  output logic        committed_pulse,
  output logic        runt_pulse,
  output logic        long_pulse,
  output logic        bad_pulse,
  output logic        full_pulse
);

  localparam logic [7:0]  PREAMBLE = 8'h55;
  localparam logic [7:0]  SFD      = 8'hD5;
  localparam logic [31:0] RESIDUE  = 32'hDEBB20E3;   // reflected CRC-32 over a good frame and its FCS

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    return c;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
    return c;
  endfunction

  // INPUT REGISTER
  logic       valid, error;
  logic [7:0] data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= 1'b0;
      error <= 1'b0;
      data  <= '0;
    end else begin
      valid <= rx_valid;
      error <= rx_error;
      data  <= rx_data;
    end

  // FRAMING
  typedef enum logic [2:0] {IDLE, PREAMBLE_BYTES, FRAME, DISCARD, CLOSE_PENDING, CLOSE_PARTIAL, CLOSE_HEADER} state_e;

  state_e      state;
  logic [11:0] length;           // bytes so far, saturating past the longest legal frame
  logic [31:0] crc;
  logic        symbol_error;
  logic        too_long;
  logic        overflow;
  logic [7:0]  tag_high, tag_low, vlan_low;
  logic [3:0]  vlan_high;        // priority and DEI bits dropped
  logic [15:0] leading;          // frame bytes 0 and 1, sent in the header word
  logic [63:0] assembly;
  logic [2:0]  lane;
  logic [63:0] pending;          // last whole word, held until the frame's end is known
  logic        pending_valid;
  logic        first_word;       // bytes 0 and 1 still to come
  logic        runt;             // shorter than 64 bytes, found at the frame's end
  logic        crc_bad;          // FCS residue wrong, found at the frame's end
  logic        drop;
  logic [5:0]  flow;
  logic [39:0] header_bytes;
  logic [39:0] header_fields;    // header_bytes a cycle late, beside its check
  logic [7:0]  header_check;

  logic frame_byte, word_done, store;

  assign frame_byte = state == FRAME && valid;
  assign word_done  = frame_byte && lane == 3'd7;
  assign store      = !too_long && !overflow;

  // The length and FCS checks are registered as the frame ends, so the
  // decision in CLOSE_PENDING is a few flags and not the compares.
  assign drop = runt || too_long || symbol_error || crc_bad || overflow;

  // The lookup settles one cycle after byte 15 and is registered, which
  // keeps the tag compare and the header check in separate cycles.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flow <= '0;
    else
      flow <= tag_high == 8'h81 && tag_low == 8'h00 && vlan_high == 4'd0 && vlan_low < 8'd64
              ? vlan_low[5:0] : default_flow;

  // The header goes into the reserved first word with frame bytes 0 and 1,
  // most significant byte first within each field, byte 0 in bits 7:0. The
  // word is registered in CLOSE_HEADER to keep the check off the RAM input.
  assign header_bytes = {frame_count, length[7:0], {4'd0, length[11:8]}, {2'd0, flow}, TYPE};

  // The check is linear in the header bytes, so each bit is the parity of a
  // fixed set of them, written as masks to get balanced XOR trees. Check and
  // bytes are registered together in every cycle. Their inputs settle as the
  // frame ends, at least a cycle before CLOSE_HEADER, and the count moves on
  // only after it.
  function automatic logic [7:0][39:0] check_masks();
    logic [7:0][39:0] masks;
    logic [39:0]      bytes;
    logic [7:0]       check;
    for (int j = 0; j < 40; j++) begin
      bytes = 40'd1 << j;
      check = 8'd0;
      for (int i = 0; i < 5; i++)
        check = crc8_byte(check, bytes[8 * i +: 8]);
      for (int i = 0; i < 8; i++)
        masks[i][j] = check[i];
    end
    return masks;
  endfunction

  localparam logic [7:0][39:0] CHECK_MASKS = check_masks();

  always_ff @(posedge clk) begin
    header_fields <= header_bytes;
    for (int i = 0; i < 8; i++)
      header_check[i] <= ^(header_bytes & CHECK_MASKS[i]);
  end


  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      length          <= '0;
      crc             <= '1;
      symbol_error    <= 1'b0;
      too_long        <= 1'b0;
      overflow        <= 1'b0;
      tag_high        <= '0;
      tag_low         <= '0;
      vlan_high       <= '0;
      vlan_low        <= '0;
      leading         <= '0;
      assembly        <= '0;
      lane            <= '0;
      pending         <= '0;
      pending_valid   <= 1'b0;
      first_word      <= 1'b0;
      runt            <= 1'b0;
      crc_bad         <= 1'b0;
      header_data     <= '0;
      start_frame     <= 1'b0;
      append          <= 1'b0;
      append_data     <= '0;
      append_last     <= 1'b0;
      header          <= 1'b0;
      commit          <= 1'b0;
      rewind          <= 1'b0;
      committed_pulse <= 1'b0;
      runt_pulse      <= 1'b0;
      long_pulse      <= 1'b0;
      bad_pulse       <= 1'b0;
      full_pulse      <= 1'b0;
    end else begin
      start_frame     <= 1'b0;
      append          <= 1'b0;
      header          <= 1'b0;
      commit          <= 1'b0;
      rewind          <= 1'b0;
      committed_pulse <= 1'b0;
      runt_pulse      <= 1'b0;
      long_pulse      <= 1'b0;
      bad_pulse       <= 1'b0;
      full_pulse      <= 1'b0;

      // The FIFO takes the word only with append, so the word is loaded in
      // every cycle and the drop decision stays off its enable.
      append_data <= state == CLOSE_PARTIAL ? assembly & ~({64{1'b1}} << (8 * lane)) : pending;
      append_last <= state == CLOSE_PARTIAL || (state == CLOSE_PENDING && lane == 3'd0);

      case (state)
        IDLE:
          if (valid && data == PREAMBLE)
            state <= PREAMBLE_BYTES;
          else if (valid)
            state <= DISCARD;

        PREAMBLE_BYTES:
          if (!valid)
            state <= IDLE;
          else if (error)
            state <= DISCARD;
          else if (data == SFD) begin
            state         <= FRAME;
            length        <= '0;
            crc           <= '1;
            symbol_error  <= 1'b0;
            too_long      <= 1'b0;
            overflow      <= !room;
            lane          <= 3'd6;
            first_word    <= 1'b1;
            pending_valid <= 1'b0;
            start_frame   <= room;
          end else if (data != PREAMBLE)
            state <= DISCARD;

        FRAME:
          if (valid) begin
            crc          <= crc32_byte(crc, data);
            symbol_error <= symbol_error || error;
            if (length != 12'hFFF)
              length <= length + 1'b1;
            if (length >= {1'b0, max_length})
              too_long <= 1'b1;

            case (length)
              12'd0:   leading[7:0]  <= data;
              12'd1:   leading[15:8] <= data;
              12'd12:  tag_high      <= data;
              12'd13:  tag_low       <= data;
              12'd14:  vlan_high     <= data[3:0];
              12'd15:  vlan_low      <= data;
              default: ;
            endcase

            assembly[8 * lane +: 8] <= data;
            lane <= lane + 1'b1;

            // Every whole word after the reserved first one waits in pending
            // until the next byte shows that it is not the frame's last.
            if (word_done)
              first_word <= 1'b0;
            if (word_done && !first_word) begin
              pending       <= {data, assembly[55:0]};
              pending_valid <= 1'b1;
              if (pending_valid && store) begin
                if (room)
                  append <= 1'b1;
                else
                  overflow <= 1'b1;
              end
            end
          end else begin
            runt    <= length < 12'd64;
            crc_bad <= crc != RESIDUE;
            state   <= CLOSE_PENDING;
          end

        CLOSE_PENDING: begin
          if (runt)
            runt_pulse <= 1'b1;
          else if (too_long)
            long_pulse <= 1'b1;
          else if (symbol_error || crc_bad)
            bad_pulse <= 1'b1;
          else if (overflow || !room)
            full_pulse <= 1'b1;

          if (drop || !room) begin
            rewind <= 1'b1;
            state  <= IDLE;
          end else begin
            if (pending_valid)
              append <= 1'b1;
            if (lane == 3'd0)
              state <= CLOSE_HEADER;
            else
              state <= CLOSE_PARTIAL;
          end
        end

        CLOSE_PARTIAL:
          if (!room) begin
            full_pulse <= 1'b1;
            rewind     <= 1'b1;
            state      <= IDLE;
          end else begin
            append <= 1'b1;
            state  <= CLOSE_HEADER;
          end

        CLOSE_HEADER: begin
          header_data     <= {leading, header_check, header_fields};
          header          <= 1'b1;
          commit          <= 1'b1;
          committed_pulse <= 1'b1;
          state           <= IDLE;
        end

        default:
          if (!valid)
            state <= IDLE;
      endcase
    end

endmodule

// RGMII receive MAC with its frame FIFO into core_clk.
module rgmii_mac
  import packer_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        registers_rst_n,  // rx_clk, not reset by a lost clock
  input  logic        fifo_wr_rst_n,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  input  logic        core_clk,
  input  logic        fifo_rd_rst_n,
  output logic        port_valid,
  output queue_word_t port_word,
  input  logic        port_ready,

  // REGISTERS (rx_clk)
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  output logic        pause_request     // rx_clk
);

  localparam logic [7:0] TYPE = PORT == 0 ? TYPE_PORT0 : TYPE_PORT1;

  localparam logic [10:0] RESET_LENGTH = 11'd1522;
  localparam logic [10:0] LONGEST      = 11'd2000;

  // PAUSE marks in bytes
  localparam logic [14:0] RESET_HIGH_MARK = 15'd13312;
  localparam logic [14:0] RESET_LOW_MARK  = 15'd4096;
  localparam logic [14:0] FIFO_BYTES      = 15'd16384;

  // LOCAL RESETS
  logic receiver_rst_n, register_rst_n, fifo_write_rst_n;

  reset_stage receiver_reset (.clk(rx_clk), .source_rst_n(rx_rst_n), .rst_n(receiver_rst_n));
  reset_stage register_reset (.clk(rx_clk), .source_rst_n(registers_rst_n), .rst_n(register_rst_n));
  reset_stage fifo_write_reset (.clk(rx_clk), .source_rst_n(fifo_wr_rst_n), .rst_n(fifo_write_rst_n));

  // CAPTURE
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;

  rgmii_mac_capture capture (
    .rx_clk, .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd), .rx_valid, .rx_error, .rx_data
  );

  // RECEIVER
  logic [5:0]  default_flow;
  logic [10:0] max_length;
  logic        start_frame, append, append_last, header, commit, rewind, room;
  logic [63:0] append_data, header_data;
  logic        committed_pulse, runt_pulse, long_pulse, bad_pulse, full_pulse;

  // The header's count is the committed counter's, which a lost RXC leaves as it is.
  logic [31:0] committed;

  rgmii_mac_receiver #(.TYPE(TYPE)) receiver (
    .clk(rx_clk), .rst_n(receiver_rst_n),
    .rx_valid, .rx_error, .rx_data,
    .default_flow, .max_length, .frame_count (committed[7:0]),
    .start_frame, .append, .append_data, .append_last, .header, .header_data,
    .commit, .rewind, .room,
    .committed_pulse, .runt_pulse, .long_pulse, .bad_pulse, .full_pulse
  );

  // FRAME FIFO
  logic [11:0] fill;

  rgmii_mac_fifo fifo (
    .wr_clk(rx_clk), .wr_rst_n(fifo_write_rst_n),
    .start_frame, .append, .append_data, .append_last, .header, .header_data,
    .commit, .rewind, .room, .fill,
    .rd_clk(core_clk), .rd_rst_n(fifo_rd_rst_n),
    .rd_valid(port_valid), .rd_word(port_word), .rd_ready(port_ready)
  );

  // COUNTERS
  logic [31:0] runts, too_long, bad, full;

  always_ff @(posedge rx_clk or negedge register_rst_n)
    if (!register_rst_n) begin
      committed <= '0;
      runts     <= '0;
      too_long  <= '0;
      bad       <= '0;
      full      <= '0;
    end else begin
      committed <= committed + 32'(committed_pulse);
      runts     <= runts + 32'(runt_pulse);
      too_long  <= too_long + 32'(long_pulse);
      bad       <= bad + 32'(bad_pulse);
      full      <= full + 32'(full_pulse);
    end

  // REGISTER REQUEST
  // The request is registered here before it is decoded, so the crossing
  // that drives it may be placed far away at the cost of a bare route.
  logic        request_valid, request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge rx_clk or negedge register_rst_n)
    if (!register_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= reg_valid;
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end

  // REGISTER DECODE
  // The address is decoded into one flag per register first, so the read
  // multiplexer behind it is short. The answer takes a cycle longer, which
  // the crossing waits for.
  logic        decoded_valid, decoded_write, decoded_long, decoded_beyond_fifo;
  logic [8:0]  decoded;          // registers 0x000 to 0x008
  logic [14:0] decoded_value;

  always_ff @(posedge rx_clk or negedge register_rst_n)
    if (!register_rst_n) begin
      decoded_valid       <= 1'b0;
      decoded_write       <= 1'b0;
      decoded_long        <= 1'b0;
      decoded_beyond_fifo <= 1'b0;
      decoded             <= '0;
      decoded_value       <= '0;
    end else begin
      decoded_valid       <= request_valid;
      decoded_write       <= request_write;
      decoded_long        <= request_wdata > 32'(LONGEST);
      decoded_beyond_fifo <= request_wdata > 32'(FIFO_BYTES);
      for (int index = 0; index < 9; index++)
        decoded[index] <= request_addr == 12'(index);
      decoded_value <= request_wdata[14:0];
    end

  // REGISTERS
  logic [14:0] high_mark, low_mark;
  logic [31:0] value;
  logic [2:0]  status;
  logic        refused;

  always_comb begin
    value = ({32{decoded[0]}} & {26'd0, default_flow}) |
            ({32{decoded[1]}} & {21'd0, max_length}) |
            ({32{decoded[2]}} & committed) |
            ({32{decoded[3]}} & runts) |
            ({32{decoded[4]}} & too_long) |
            ({32{decoded[5]}} & bad) |
            ({32{decoded[6]}} & full) |
            ({32{decoded[7]}} & {17'd0, high_mark}) |
            ({32{decoded[8]}} & {17'd0, low_mark});

    refused = decoded[1] ? decoded_long : decoded[7] || decoded[8] ? decoded_beyond_fifo : !decoded[0];
    status  = decoded == '0 ? 3'd3 : decoded_write && refused ? 3'd4 : 3'd0;
  end

  // A write lands a cycle after its answer, which is long before the next
  // access can arrive, and keeps the decode off the enables.
  logic        set_flow, set_length, set_high, set_low;
  logic [14:0] set_value;

  always_ff @(posedge rx_clk or negedge register_rst_n)
    if (!register_rst_n) begin
      reg_done   <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= '0;
      set_flow   <= 1'b0;
      set_length <= 1'b0;
      set_high   <= 1'b0;
      set_low    <= 1'b0;
      set_value  <= '0;
    end else begin
      reg_done <= decoded_valid;
      if (decoded_valid) begin
        reg_rdata  <= decoded_write ? '0 : value;
        reg_status <= status;
      end
      set_flow   <= decoded_valid && decoded_write && status == 3'd0 && decoded[0];
      set_length <= decoded_valid && decoded_write && status == 3'd0 && decoded[1];
      set_high   <= decoded_valid && decoded_write && status == 3'd0 && decoded[7];
      set_low    <= decoded_valid && decoded_write && status == 3'd0 && decoded[8];
      set_value  <= decoded_value;
    end

  always_ff @(posedge rx_clk or negedge register_rst_n)
    if (!register_rst_n) begin
      default_flow <= '0;
      max_length   <= RESET_LENGTH;
      high_mark    <= RESET_HIGH_MARK;
      low_mark     <= RESET_LOW_MARK;
    end else begin
      if (set_flow)
        default_flow <= set_value[5:0];
      if (set_length)
        max_length <= set_value[10:0];
      if (set_high)
        high_mark <= set_value;
      if (set_low)
        low_mark <= set_value;
    end

  // PAUSE LEVEL
  // The level follows the FIFO, so it clears with the receiver on a lost
  // clock while the marks it reads keep their values.
  logic [14:0] fill_bytes;

  assign fill_bytes = {fill, 3'd0};

  always_ff @(posedge rx_clk or negedge receiver_rst_n)
    if (!receiver_rst_n)
      pause_request <= 1'b0;
    else if (fill_bytes >= high_mark)
      pause_request <= 1'b1;
    else if (fill_bytes < low_mark)
      pause_request <= 1'b0;

endmodule

// RGMII transmitter of one port, sending only MAC control PAUSE frames.
module rgmii_tx #(
  parameter logic [47:0] RESET_ADDRESS = 48'h02_00_00_00_00_01
) (
  input  logic        clk,               // eth_clk
  input  logic        rst_n,

  // PAUSE REQUESTS
  input  logic        fifo_pause,        // receive clock
  input  logic        queue_pause,       // core clock
  input  logic        receive_in_reset,  // clk

  // REGISTERS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  // RGMII
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd
);

  // REGISTER STAGE
  // The eth register bus comes from its crossing on the far side of the
  // die, so it is registered here, beside the registers it reaches.
  logic        access;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [31:0] access_data;

  reg_stage register_stage (
    .clk, .rst_n, .reg_valid, .reg_write, .reg_addr, .reg_wdata,
    .access, .access_write, .access_addr, .access_data
  );

  localparam int FRAME_BYTES = 72;   // preamble to FCS
  localparam int GAP_BYTES   = 12;

  localparam logic [47:0] PAUSE_ADDRESS = 48'h01_80_C2_00_00_01;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
    return c;
  endfunction

  // REGISTERS
  logic        enable;
  logic [15:0] quanta;
  logic [47:0] source_address;
  logic [31:0] pause_frames, zero_frames;
  logic        paused;
  logic        fifo_mark, queue_mark;

  logic [31:0] value;
  logic [2:0]  status;

  always_comb begin
    value  = '0;
    status = 3'd0;
    case (access_addr)
      4'h0: value = {quanta, 15'd0, enable};
      4'h1: value = {16'd0, source_address[47:32]};
      4'h2: value = source_address[31:0];
      4'h3: value = pause_frames;
      4'h4: value = zero_frames;
      4'h5: value = {29'd0, queue_mark, fifo_mark, paused};
      default: status = 3'd3;
    endcase
    if (access_write && status == 3'd0 && access_addr > 4'h2)
      status = 3'd4;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_done       <= 1'b0;
      reg_rdata      <= '0;
      reg_status     <= '0;
      enable         <= 1'b0;
      quanta         <= 16'hFFFF;
      source_address <= RESET_ADDRESS;
    end else begin
      reg_done <= access;
      if (access) begin
        reg_rdata  <= access_write ? '0 : value;
        reg_status <= status;
      end
      if (access && access_write && status == 3'd0)
        case (access_addr)
          4'h0: {quanta, enable} <= {access_data[31:16], access_data[0]};
          4'h1: source_address[47:32] <= access_data[15:0];
          4'h2: source_address[31:0] <= access_data;
          default: ;
        endcase
    end

  // REQUEST
  // A quanta of 0 would pause nothing, so it counts as disabled.
  logic allowed, request;

  cdc_sync fifo_sync (.clk, .rst_n, .d(fifo_pause), .q(fifo_mark));
  cdc_sync queue_sync (.clk, .rst_n, .d(queue_pause), .q(queue_mark));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      allowed <= 1'b0;
      request <= 1'b0;
    end else begin
      allowed <= enable && quanta != 16'd0 && !receive_in_reset;
      request <= enable && quanta != 16'd0 && !receive_in_reset && (fifo_mark || queue_mark);
    end

  // FRAME CHOICE
  // After a reset we cannot know whether the partner is still paused, so
  // the first frame once PAUSE is enabled again is a zero-quanta frame
  // unless a request is already present.
  logic        busy;
  logic [6:0]  position;           // frame bytes, then the gap
  logic        unknown;
  logic [15:0] sent_quanta;
  logic [20:0] elapsed;            // since the last non-zero frame began
  logic        refresh_due;
  logic        start_pause, start_zero;
  logic [15:0] frame_quanta;
  logic [47:0] frame_address;

  assign refresh_due = elapsed >= {sent_quanta, 5'd0};   // half the pause time, in cycles
  assign start_pause = !busy && request && (!paused || refresh_due);
  assign start_zero  = !busy && !request && (paused || (unknown && allowed));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy          <= 1'b0;
      position      <= '0;
      paused        <= 1'b0;
      unknown       <= 1'b1;
      sent_quanta   <= '0;
      elapsed       <= '0;
      frame_quanta  <= '0;
      frame_address <= '0;
      pause_frames  <= '0;
      zero_frames   <= '0;
    end else begin
      if (elapsed != '1)
        elapsed <= elapsed + 1'b1;

      if (start_pause || start_zero) begin
        busy          <= 1'b1;
        position      <= '0;
        paused        <= start_pause;
        unknown       <= 1'b0;
        frame_quanta  <= start_pause ? quanta : 16'd0;
        frame_address <= source_address;
      end else if (busy) begin
        position <= position + 1'b1;
        if (position == 7'(FRAME_BYTES + GAP_BYTES - 1))
          busy <= 1'b0;
      end

      if (start_pause) begin
        sent_quanta  <= quanta;
        elapsed      <= '0;
        pause_frames <= pause_frames + 1'b1;
      end
      if (start_zero)
        zero_frames <= zero_frames + 1'b1;
    end

  // FRAME BYTES
  // The FCS bytes are filled in a stage later, once the last pad byte has
  // reached the CRC.
  logic [7:0] byte_value;
  logic       byte_valid, byte_counted, byte_fcs;
  logic [1:0] fcs_index;

  always_comb begin
    byte_value = 8'h00;
    if (position < 7'd7)
      byte_value = 8'h55;
    else if (position == 7'd7)
      byte_value = 8'hD5;
    else if (position < 7'd14)
      byte_value = PAUSE_ADDRESS[8 * (13 - position) +: 8];
    else if (position < 7'd20)
      byte_value = frame_address[8 * (19 - position) +: 8];
    else
      case (position)
        7'd20: byte_value = 8'h88;
        7'd21: byte_value = 8'h08;
        7'd23: byte_value = 8'h01;
        7'd24: byte_value = frame_quanta[15:8];
        7'd25: byte_value = frame_quanta[7:0];
        default: byte_value = 8'h00;
      endcase
  end

  logic [7:0] frame_byte;
  logic [31:0] crc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_byte   <= '0;
      byte_valid   <= 1'b0;
      byte_counted <= 1'b0;
      byte_fcs     <= 1'b0;
      fcs_index    <= '0;
    end else begin
      frame_byte   <= byte_value;
      byte_valid   <= busy && position < 7'(FRAME_BYTES);
      byte_counted <= busy && position >= 7'd8 && position < 7'(FRAME_BYTES - 4);
      byte_fcs     <= busy && position >= 7'(FRAME_BYTES - 4) && position < 7'(FRAME_BYTES);
      fcs_index    <= position[1:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      crc <= '1;
    else if (byte_counted)
      crc <= crc32_byte(crc, frame_byte);
    else if (!byte_valid)
      crc <= '1;

  // RGMII OUTPUT
  // Byte 68 of the frame is the first FCS byte, and 68 is a multiple of 4,
  // so the low position bits index the FCS bytes directly.
  logic [7:0] tx_data;
  logic       tx_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_data   <= '0;
      tx_enable <= 1'b0;
    end else begin
      tx_data   <= byte_fcs ? ~crc[8 * fcs_index +: 8] : byte_valid ? frame_byte : 8'h00;
      tx_enable <= byte_valid;
    end

  // The rising edge carries the low nibble and TX_EN, the falling edge the
  // high nibble and TX_EN xor TX_ER. TX_ER is never set.
  for (genvar i = 0; i < 4; i++) begin : data_pin
    ODDRX1F data_register (
      .SCLK(clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F control_register (
    .SCLK(clk), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl)
  );

  // TXC leaves edge-aligned with the data, and the PHY adds the clock delay.
  ODDRX1F clock_register (
    .SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

endmodule

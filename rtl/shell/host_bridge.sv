// Host bridge: USB FIFO chip, command and refusal crossings, register master.
module host_bridge
  import packer_pkg::*;
(
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic        usb_fifo_rst_n,   // usb ports of both crossings
  input  logic        core_clk,
  input  logic        core_fifo_rst_n,  // core ports of both crossings
  input  logic        core_in_reset,    // any clock

  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  output logic        command_valid,
  output command_t    command,
  input  logic        command_ready,

  input  logic        refusal_valid,
  input  refusal_t    refusal,
  output logic        refusal_ready,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_abort,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [2:0]  reg_status,

  // FLASH ACCESS (usb_clk)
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
  output logic        flash_read_ready,

  // TRACE READ-BACK (usb_clk)
  output logic        readback_request_valid,
  output logic [15:0] readback_request_count,
  input  logic        readback_request_ready,
  input  logic        readback_valid,
  input  logic [7:0]  readback_data,
  output logic        readback_ready
);

  // CORE RESET STATE
  logic core_reset_meta, core_reset_sync;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      core_reset_meta <= 1'b1;
      core_reset_sync <= 1'b1;
    end else begin
      core_reset_meta <= core_in_reset;
      core_reset_sync <= core_reset_meta;
    end

  // PINS
  logic       rx_valid, rx_ready, tx_valid, tx_ready;
  logic [7:0] rx_data, tx_data;

  host_bridge_port port (
    .clk          (usb_clk),
    .rst_n        (usb_rst_n),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_oe  (usb_data_oe),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_ready     (rx_ready),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .tx_ready     (tx_ready)
  );

  // DECODER
  logic        usb_command_valid, usb_command_ready;
  command_t    usb_command;
  logic        response_valid, response_ready, response_hold, response_trace, refusal_sent;
  logic        commands_queued, trace_sending;
  logic [63:0] response;
  logic [3:0]  response_length;

  host_bridge_decoder decoder (
    .clk             (usb_clk),
    .rst_n           (usb_rst_n),
    .core_in_reset   (core_reset_sync),
    .commands_queued (commands_queued),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_ready        (rx_ready),
    .command_valid   (usb_command_valid),
    .command         (usb_command),
    .command_ready   (usb_command_ready),
    .response_valid  (response_valid),
    .response        (response),
    .response_length (response_length),
    .response_trace  (response_trace),
    .response_ready  (response_ready),
    .refusal_sent    (refusal_sent),
    .trace_sending   (trace_sending),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_abort       (reg_abort),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .response_hold,
    .flash_start_valid,
    .flash_write_count,
    .flash_read_count,
    .flash_start_ready,
    .flash_write_valid,
    .flash_write_data,
    .flash_write_ready,
    .flash_done,
    .flash_read_valid,
    .flash_read_data,
    .flash_read_ready
  );

  // ENCODER
  logic     usb_refusal_valid, usb_refusal_ready;
  refusal_t usb_refusal;

  host_bridge_encoder encoder (
    .clk             (usb_clk),
    .rst_n           (usb_rst_n),
    .response_valid  (response_valid),
    .response        (response),
    .response_length (response_length),
    .response_trace  (response_trace),
    .response_ready  (response_ready),
    .response_hold   (response_hold),
    .refusal_valid   (usb_refusal_valid),
    .refusal         (usb_refusal),
    .refusal_ready   (usb_refusal_ready),
    .refusal_sent    (refusal_sent),
    .readback_request_valid (readback_request_valid),
    .readback_request_count (readback_request_count),
    .readback_request_ready (readback_request_ready),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .readback_ready  (readback_ready),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_ready        (tx_ready),
    .trace_sending   (trace_sending)
  );

  // COMMANDS IN FLIGHT
  // The core side counts the commands it accepts and returns the count in
  // Gray code. The FIFO read pointer is not enough, because it moves when a
  // word is fetched from the RAM, before the core accepts it. Ten bits cover
  // the 524 commands that can be in flight, 512 in the RAM, one in its read
  // register, one in the registered output that the core side sees and ten
  // accepted but not yet counted.
  localparam int COUNT_BITS = 10;

  logic [COUNT_BITS-1:0] sent, sent_gray, taken, taken_gray, taken_seen;

  always_ff @(posedge usb_clk or negedge usb_fifo_rst_n)
    if (!usb_fifo_rst_n) begin
      sent      <= '0;
      sent_gray <= '0;
    end else if (usb_command_valid && usb_command_ready) begin
      sent      <= sent + 1'b1;
      sent_gray <= (sent + 1'b1) ^ ((sent + 1'b1) >> 1);
    end

  // A grant's checks end 9 core cycles after the intake accepts it (their
  // decision is written at the eighth edge and seen from the ninth cycle),
  // and only then does an activation see its last frame. The count therefore
  // moves CHECK_CYCLES after the acceptance, so a core register access that
  // waits for it finds every earlier grant decided.
  localparam int CHECK_CYCLES = 10;

  logic [CHECK_CYCLES-1:0] accepted;

  always_ff @(posedge core_clk or negedge core_fifo_rst_n)
    if (!core_fifo_rst_n) begin
      accepted   <= '0;
      taken      <= '0;
      taken_gray <= '0;
    end else begin
      accepted <= {accepted[CHECK_CYCLES-2:0], command_valid && command_ready};
      if (accepted[CHECK_CYCLES-1]) begin
        taken      <= taken + 1'b1;
        taken_gray <= (taken + 1'b1) ^ ((taken + 1'b1) >> 1);
      end
    end

  cdc_sync #(.WIDTH(COUNT_BITS)) taken_sync (
    .clk(usb_clk), .rst_n(usb_fifo_rst_n), .d(taken_gray), .q(taken_seen)
  );

  assign commands_queued = sent_gray != taken_seen;

  // CROSSINGS
  cdc_fifo #(.WIDTH($bits(command_t)), .DEPTH_LOG2(9), .USE_EBR(1)) command_fifo (
    .wr_clk   (usb_clk),
    .wr_rst_n (usb_fifo_rst_n),
    .wr_valid (usb_command_valid),
    .wr_data  (usb_command),
    .wr_ready (usb_command_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (core_fifo_rst_n),
    .rd_valid (command_valid),
    .rd_data  (command),
    .rd_ready (command_ready)
  );

  cdc_fifo #(.WIDTH($bits(refusal_t)), .DEPTH_LOG2(4), .USE_EBR(0)) refusal_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_fifo_rst_n),
    .wr_valid (refusal_valid),
    .wr_data  (refusal),
    .wr_ready (refusal_ready),
    .rd_clk   (usb_clk),
    .rd_rst_n (usb_fifo_rst_n),
    .rd_valid (usb_refusal_valid),
    .rd_data  (usb_refusal),
    .rd_ready (usb_refusal_ready)
  );

endmodule

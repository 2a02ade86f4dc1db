// Clocks, domain resets and crossing flushes for the whole shell.
module clock_reset #(
  parameter int LOSS_CYCLES   = 250,
  parameter int RETURN_CYCLES = 125000,
  parameter int HOLD_CYCLES   = 32,
  parameter int PULSE_CYCLES  = 125
) (
  input  logic        osc_clk,
  input  logic        reset_button_n,
  input  logic        rx0_clk,
  input  logic        rx1_clk,
  input  logic        usb_clk,
  input  logic        usb_reset_ready,  // usb_clk

  output logic        eth_clk,
  output logic        core_clk,
  output logic        link_clk,
  output logic        link_eclk,

  // DOMAIN RESETS
  output logic        control_rst_n,
  output logic        rx0_rst_n,
  output logic        rx1_rst_n,
  output logic        rx0_registers_rst_n,
  output logic        rx1_registers_rst_n,
  output logic        eth_rst_n,
  output logic        core_rst_n,
  output logic        link_rst_n,
  output logic        usb_rst_n,
  output logic        trace_rst_n,
  output logic [6:0]  in_reset,         // rx0, rx1, eth, core, link, usb, trace
  output logic [6:0]  in_reset_mirror,  // same, for logic that samples it

  // CROSSING PORT RESETS
  output logic        mac0_fifo_wr_rst_n,
  output logic        mac0_fifo_rd_rst_n,
  output logic        mac1_fifo_wr_rst_n,
  output logic        mac1_fifo_rd_rst_n,
  output logic        bridge_usb_fifo_rst_n,
  output logic        bridge_core_fifo_rst_n,
  output logic        link_core_fifo_rst_n,
  output logic        link_fifo_rst_n,
  output logic        trace_fifo_rst_n,
  output logic        trace_eth_fifo_rst_n,
  output logic        readback_eth_rst_n,
  output logic        readback_usb_rst_n,
  output logic        readback_trace_rst_n,
  output logic        port_flush [2],   // core_clk

  // CONTROL REGISTERS (eth_clk)
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status
);

  // CLOCKS
  logic pll_locked, eclk_stop, divider_reset;

  clock_reset_pll pll (
    .osc_clk, .eclk_stop, .divider_reset,
    .link_eclk, .link_clk, .eth_clk, .core_clk,
    .locked(pll_locked)
  );

  // CONTROL DOMAIN
  // Only the button and PLL lock reset the control domain.
  logic power_good, control_settle;

  assign power_good = reset_button_n && pll_locked;

  always_ff @(posedge eth_clk or negedge power_good)
    if (!power_good) begin
      control_settle <= 1'b0;
      control_rst_n  <= 1'b0;
    end else begin
      control_settle <= 1'b1;
      control_rst_n  <= control_settle;
    end

  // CLOCK LOSS
  logic rx0_present, rx1_present, usb_present;
  logic rx0_lost_pulse, rx1_lost_pulse, usb_lost_pulse;

  clock_reset_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .RETURN_CYCLES(RETURN_CYCLES)) rx0_monitor (
    .watched_clk(rx0_clk), .clk(eth_clk), .rst_n(control_rst_n),
    .present(rx0_present), .lost_pulse(rx0_lost_pulse)
  );

  clock_reset_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .RETURN_CYCLES(RETURN_CYCLES)) rx1_monitor (
    .watched_clk(rx1_clk), .clk(eth_clk), .rst_n(control_rst_n),
    .present(rx1_present), .lost_pulse(rx1_lost_pulse)
  );

  // The bridge clock is watched only so that a flush never waits on a
  // bridge chip that has stopped its clock.
  clock_reset_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .RETURN_CYCLES(RETURN_CYCLES)) usb_monitor (
    .watched_clk(usb_clk), .clk(eth_clk), .rst_n(control_rst_n),
    .present(usb_present), .lost_pulse(usb_lost_pulse)
  );

  // CONTROLLER
  logic [6:0]  hold;
  logic [1:0]  registers_hold;
  logic [6:0]  domain_rst_n;
  logic [12:0] flush;
  logic [12:0] port_rst_n;

  reset_controller #(.HOLD_CYCLES(HOLD_CYCLES), .PULSE_CYCLES(PULSE_CYCLES)) controller (
    .clk(eth_clk), .rst_n(control_rst_n),
    .pll_locked, .rx0_present, .rx1_present, .usb_present,
    .rx0_lost_pulse, .rx1_lost_pulse, .usb_reset_ready,
    .domain_rst_n, .port_rst_n, .hold, .registers_hold, .flush, .in_reset, .in_reset_mirror,
    .eclk_stop, .divider_reset,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata, .reg_status
  );

  // DOMAINS
  clock_reset_domain #(.PORTS(1)) rx0_domain (
    .clk(rx0_clk), .hold(hold[0]), .flush(flush[0]),
    .rst_n(rx0_rst_n), .port_rst_n(port_rst_n[0])
  );

  clock_reset_domain #(.PORTS(1)) rx1_domain (
    .clk(rx1_clk), .hold(hold[1]), .flush(flush[2]),
    .rst_n(rx1_rst_n), .port_rst_n(port_rst_n[2])
  );

  // The MAC register domains have no crossing port, so their flush is tied
  // off and synthesis drops the port logic.
  logic [1:0] registers_port_rst_n;

  clock_reset_domain #(.PORTS(1)) rx0_registers_domain (
    .clk(rx0_clk), .hold(registers_hold[0]), .flush(1'b0),
    .rst_n(rx0_registers_rst_n), .port_rst_n(registers_port_rst_n[0])
  );

  clock_reset_domain #(.PORTS(1)) rx1_registers_domain (
    .clk(rx1_clk), .hold(registers_hold[1]), .flush(1'b0),
    .rst_n(rx1_registers_rst_n), .port_rst_n(registers_port_rst_n[1])
  );

  clock_reset_domain #(.PORTS(2)) eth_domain (
    .clk(eth_clk), .hold(hold[2]), .flush({flush[10], flush[9]}),
    .rst_n(eth_rst_n), .port_rst_n({port_rst_n[10], port_rst_n[9]})
  );

  clock_reset_domain #(.PORTS(4)) core_domain (
    .clk(core_clk), .hold(hold[3]), .flush({flush[6], flush[5], flush[3], flush[1]}),
    .rst_n(core_rst_n),
    .port_rst_n({port_rst_n[6], port_rst_n[5], port_rst_n[3], port_rst_n[1]})
  );

  clock_reset_domain #(.PORTS(2)) trace_domain (
    .clk(core_clk), .hold(hold[6]), .flush({flush[12], flush[8]}),
    .rst_n(trace_rst_n), .port_rst_n({port_rst_n[12], port_rst_n[8]})
  );

  clock_reset_domain #(.PORTS(1)) link_domain (
    .clk(link_clk), .hold(hold[4]), .flush(flush[7]),
    .rst_n(link_rst_n), .port_rst_n(port_rst_n[7])
  );

  clock_reset_domain #(.PORTS(2)) usb_domain (
    .clk(usb_clk), .hold(hold[5]), .flush({flush[11], flush[4]}),
    .rst_n(usb_rst_n), .port_rst_n({port_rst_n[11], port_rst_n[4]})
  );

  assign domain_rst_n = {trace_rst_n, usb_rst_n, link_rst_n, core_rst_n, eth_rst_n, rx1_rst_n, rx0_rst_n};

  assign mac0_fifo_wr_rst_n     = port_rst_n[0];
  assign mac0_fifo_rd_rst_n     = port_rst_n[1];
  assign mac1_fifo_wr_rst_n     = port_rst_n[2];
  assign mac1_fifo_rd_rst_n     = port_rst_n[3];
  assign bridge_usb_fifo_rst_n  = port_rst_n[4];
  assign bridge_core_fifo_rst_n = port_rst_n[5];
  assign link_core_fifo_rst_n   = port_rst_n[6];
  assign link_fifo_rst_n        = port_rst_n[7];
  assign trace_fifo_rst_n       = port_rst_n[8];
  assign trace_eth_fifo_rst_n   = port_rst_n[9];
  assign readback_eth_rst_n     = port_rst_n[10];
  assign readback_usb_rst_n     = port_rst_n[11];
  assign readback_trace_rst_n   = port_rst_n[12];

  assign port_flush[0] = !mac0_fifo_rd_rst_n;
  assign port_flush[1] = !mac1_fifo_rd_rst_n;

  logic unused;
  assign unused = usb_lost_pulse ^ (^registers_port_rst_n);

endmodule

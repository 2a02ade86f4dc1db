// Domain resets, two-sided crossing flushes and the control registers.
module reset_controller #(
  parameter int HOLD_CYCLES  = 32,
  parameter int PULSE_CYCLES = 125
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pll_locked,
  input  logic        rx0_present,
  input  logic        rx1_present,
  input  logic        usb_present,
  input  logic        rx0_lost_pulse,
  input  logic        rx1_lost_pulse,
  input  logic        usb_reset_ready,  // usb_clk

  input  logic [6:0]  domain_rst_n,     // any clock
  input  logic [12:0] port_rst_n,       // any clock
  output logic [6:0]  hold,
  output logic [1:0]  registers_hold,   // MAC register domains, rx0 and rx1
  output logic [12:0] flush,
  output logic [6:0]  in_reset,
  output logic [6:0]  in_reset_mirror,  // same register twice, see below

  output logic        eclk_stop,
  output logic        divider_reset,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status
);

  // DOMAINS AND PORTS
  // Domains in the order of the reset register bits
  localparam int RX0     = 0;
  localparam int RX1     = 1;
  localparam int ETH     = 2;
  localparam int CORE    = 3;
  localparam int LINK    = 4;
  localparam int USB     = 5;
  localparam int TRACE   = 6;
  localparam int DOMAINS = 7;
  localparam int PORTS   = 13;

  // Each port is one domain's side of a crossing, and the ports of one
  // crossing are flushed together. The MAC FIFOs (write side first), the
  // bridge FIFOs (usb side first), the link packet FIFO (core side first),
  // the trace's command and return FIFOs (trace side first) and the trace
  // read-back path, whose three ports are eth, usb and trace.
  function automatic int port_domain(input int port);
    case (port)
      0:       return RX0;
      2:       return RX1;
      4, 11:   return USB;
      7:       return LINK;
      9, 10:   return ETH;
      8, 12:   return TRACE;
      default: return CORE;
    endcase
  endfunction

  function automatic int port_crossing(input int port);
    return port >= 10 ? 5 : port / 2;
  endfunction

  localparam logic [31:0] IDENTITY = 32'h0FD3_A001;

  // REPORTS
  logic [DOMAINS-1:0] domain_up;
  logic [PORTS-1:0]   port_up;
  logic       locked;

  cdc_sync #(.WIDTH(DOMAINS)) domain_sync (.clk, .rst_n, .d(domain_rst_n), .q(domain_up));
  cdc_sync #(.WIDTH(PORTS)) port_sync (.clk, .rst_n, .d(port_rst_n), .q(port_up));
  cdc_sync lock_sync (.clk, .rst_n, .d(pll_locked), .q(locked));

  // LINK EDGE CLOCK START
  // The divider leaves reset while the edge clock is stopped, so the 125 MHz
  // link clock starts in a known phase of the 250 MHz edge clock.
  logic [5:0] start_count;
  logic       link_clock_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start_count      <= '0;
      eclk_stop        <= 1'b0;
      divider_reset    <= 1'b1;
      link_clock_ready <= 1'b0;
    end else begin
      if (start_count != 6'd63)
        start_count <= start_count + 1'b1;
      eclk_stop        <= start_count >= 6'd16 && start_count < 6'd32;
      divider_reset    <= start_count < 6'd24;
      link_clock_ready <= start_count >= 6'd48;
    end

  // USB RESET PULSE
  // The write that asks for a usb reset arrives through the bridge, so its
  // bit cannot be written back to zero. It arms a pulse instead, and the
  // pulse starts only once the usb side reports that the write's answer has
  // left the bridge.
  localparam int PULSE_BITS = $clog2(PULSE_CYCLES + 1);

  logic                  usb_armed, usb_pulse, usb_ready_seen;
  logic [PULSE_BITS-1:0] pulse_count;

  cdc_sync ready_sync (.clk, .rst_n, .d(usb_reset_ready), .q(usb_ready_seen));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      usb_armed   <= 1'b0;
      usb_pulse   <= 1'b0;
      pulse_count <= '0;
    end else begin
      if (reg_valid && reg_write && reg_addr == 12'h001 && reg_wdata[USB])
        usb_armed <= 1'b1;
      else if (usb_armed && usb_ready_seen) begin
        usb_armed   <= 1'b0;
        usb_pulse   <= 1'b1;
        pulse_count <= '0;
      end else if (in_reset[USB])
        usb_armed <= 1'b0;

      if (usb_pulse) begin
        pulse_count <= pulse_count + 1'b1;
        if (pulse_count == PULSE_BITS'(PULSE_CYCLES - 1))
          usb_pulse <= 1'b0;
      end
    end

  // REQUESTS
  logic [5:0]         reset_bits;       // bits 6 and 4:0 of 0x0001
  logic [DOMAINS-1:0] request;
  logic [DOMAINS-1:0] clock_lost;

  always_comb begin
    clock_lost      = '0;
    clock_lost[RX0] = !rx0_present;
    clock_lost[RX1] = !rx1_present;
    clock_lost[USB] = !usb_present;
    request         = {reset_bits[5], usb_pulse, reset_bits[4:0]} | clock_lost;
    request[LINK]   = request[LINK] || !link_clock_ready;
  end

  // MAC REGISTER HOLDS
  // Only the host's rx reset bits and the control reset hold the MAC
  // registers. A lost receive clock holds the receive domain alone, so the
  // settings are still there when the port rejoins.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      registers_hold <= '1;
    else
      registers_hold <= reset_bits[RX1:RX0];

  // DOMAIN STATES
  typedef enum logic [1:0] {RUN, HOLD, RELEASE} state_e;

  state_e             state [DOMAINS];
  logic [5:0]         timer [DOMAINS];
  logic [DOMAINS-1:0] acknowledged;

  // A domain may leave reset once every far port of its crossings reports
  // that it is in reset, or its clock is lost.
  always_comb
    for (int d = 0; d < DOMAINS; d++) begin
      acknowledged[d] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < PORTS; q++)
          if (port_domain(p) == d && q != p && port_crossing(q) == port_crossing(p) &&
              port_up[q] && !clock_lost[port_domain(q)])
            acknowledged[d] = 1'b0;
    end

  // Flushes are their own registers, because hold is an asynchronous reset
  // in its own domain.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flush <= '1;
    else
      for (int p = 0; p < PORTS; p++) begin
        flush[p] <= 1'b0;
        for (int q = 0; q < PORTS; q++)
          if (q != p && port_crossing(q) == port_crossing(p) && hold[port_domain(q)])
            flush[p] <= 1'b1;
      end

  // HOLD lasts long enough that a report left over from an earlier flush has
  // cleared before it is trusted.
  // in_reset_mirror repeats in_reset in a register of its own, because some
  // receivers use in_reset as an asynchronous set and others sample it.
  for (genvar d = 0; d < DOMAINS; d++) begin : domain
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        state[d]           <= HOLD;
        timer[d]           <= '0;
        hold[d]            <= 1'b1;
        in_reset[d]        <= 1'b1;
        in_reset_mirror[d] <= 1'b1;
      end else begin
        case (state[d])
          RUN:
            if (request[d]) begin
              state[d] <= HOLD;
              timer[d] <= '0;
              hold[d]  <= 1'b1;
            end
          HOLD: begin
            if (timer[d] != 6'(HOLD_CYCLES))
              timer[d] <= timer[d] + 1'b1;
            else if (!request[d] && acknowledged[d]) begin
              state[d] <= RELEASE;
              hold[d]  <= 1'b0;
            end
          end
          default:
            if (clock_lost[d] || (d == LINK && !link_clock_ready)) begin
              state[d] <= HOLD;
              timer[d] <= '0;
              hold[d]  <= 1'b1;
            end else if (domain_up[d])
              state[d] <= RUN;
        endcase
        in_reset[d]        <= state[d] != RUN || request[d];
        in_reset_mirror[d] <= state[d] != RUN || request[d];
      end
  end

  // LOSS COUNTERS
  logic [31:0] rx0_losses, rx1_losses;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx0_losses <= '0;
      rx1_losses <= '0;
    end else begin
      rx0_losses <= rx0_losses + 32'(rx0_lost_pulse);
      rx1_losses <= rx1_losses + 32'(rx1_lost_pulse);
    end

  // REGISTERS
  logic [31:0] value;
  logic [2:0]  status;
  logic        writable;
  logic        unused;

  assign unused = ^reg_wdata[31:7];

  always_comb begin
    value    = '0;
    status   = 3'd0;
    writable = 1'b0;
    case (reg_addr)
      12'h000: value = IDENTITY;
      12'h001: begin
        value    = {25'd0, reset_bits[5], usb_armed || usb_pulse, reset_bits[4:0]};
        writable = 1'b1;
      end
      12'h002: value = {25'd0, in_reset};
      12'h003: value = {29'd0, rx1_present, rx0_present, locked};
      12'h004: value = rx0_losses;
      12'h005: value = rx1_losses;
      default: status = 3'd3;
    endcase
    if (reg_write && status == 3'd0 && !writable)
      status = 3'd4;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_bits <= '0;
      reg_done   <= 1'b0;
      reg_rdata  <= '0;
      reg_status <= '0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_rdata  <= reg_write ? '0 : value;
        reg_status <= status;
        if (reg_write && reg_addr == 12'h001)
          reset_bits <= {reg_wdata[TRACE], reg_wdata[4:0]};
      end
    end

endmodule

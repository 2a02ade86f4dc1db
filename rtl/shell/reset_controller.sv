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

  input  logic [5:0]  domain_rst_n,     // any clock
  input  logic [11:0] port_rst_n,       // any clock
  output logic [5:0]  hold,
  output logic [1:0]  registers_hold,   // MAC register domains, rx0 and rx1
  output logic [11:0] flush,
  output logic [5:0]  in_reset,
  output logic [5:0]  in_reset_mirror,  // same register twice, see below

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
  // Domains in the order of the reset register bits, then usb.
  localparam int RX0  = 0;
  localparam int RX1  = 1;
  localparam int ETH  = 2;
  localparam int CORE = 3;
  localparam int LINK = 4;
  localparam int USB  = 5;

  // Ports come in pairs, the two sides of one crossing FIFO: port 2k writes
  // and port 2k+1 reads. The MAC FIFOs, the bridge FIFOs (usb side first),
  // the link packet FIFO, the trace FIFO and the trace read-back crossing
  // (eth side first).
  function automatic int port_domain(input int port);
    case (port)
      0:       return RX0;
      2:       return RX1;
      4, 11:   return USB;
      7:       return LINK;
      9, 10:   return ETH;
      default: return CORE;
    endcase
  endfunction

  localparam logic [31:0] IDENTITY = 32'h0FD3_A001;

  // REPORTS
  logic [5:0] domain_up;
  logic [11:0] port_up;
  logic       locked;

  cdc_sync #(.WIDTH(6)) domain_sync (.clk, .rst_n, .d(domain_rst_n), .q(domain_up));
  cdc_sync #(.WIDTH(12)) port_sync (.clk, .rst_n, .d(port_rst_n), .q(port_up));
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
  logic [4:0] reset_bits;
  logic [5:0] request;
  logic [5:0] clock_lost;

  always_comb begin
    clock_lost      = '0;
    clock_lost[RX0] = !rx0_present;
    clock_lost[RX1] = !rx1_present;
    clock_lost[USB] = !usb_present;
    request         = {usb_pulse, reset_bits} | clock_lost;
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

  state_e     state [6];
  logic [5:0] timer [6];
  logic [5:0] acknowledged;

  // A domain may leave reset once every far port of its crossings reports
  // that it is in reset, or its clock is lost.
  always_comb
    for (int d = 0; d < 6; d++) begin
      acknowledged[d] = 1'b1;
      for (int p = 0; p < 12; p++)
        if (port_domain(p) == d && port_up[p ^ 1] && !clock_lost[port_domain(p ^ 1)])
          acknowledged[d] = 1'b0;
    end

  // Flushes are their own registers, because hold is an asynchronous reset
  // in its own domain.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flush <= '1;
    else
      for (int p = 0; p < 12; p++)
        flush[p] <= hold[port_domain(p ^ 1)];

  // HOLD lasts long enough that a report left over from an earlier flush has
  // cleared before it is trusted.
  // in_reset_mirror repeats in_reset in a register of its own, because some
  // receivers use in_reset as an asynchronous set and others sample it.
  for (genvar d = 0; d < 6; d++) begin : domain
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

  assign unused = ^reg_wdata[31:6];

  always_comb begin
    value    = '0;
    status   = 3'd0;
    writable = 1'b0;
    case (reg_addr)
      12'h000: value = IDENTITY;
      12'h001: begin
        value    = {26'd0, usb_armed || usb_pulse, reset_bits};
        writable = 1'b1;
      end
      12'h002: value = {26'd0, in_reset};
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
          reset_bits <= reg_wdata[4:0];
      end
    end

endmodule

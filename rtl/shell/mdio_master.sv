// Clause 22 MDIO master for both PHYs, with the link poll and the PHY resets.
module mdio_master #(
  parameter int HALF_PERIOD = 25,       // eth_clk cycles, MDC at 2.5 MHz
  parameter int POLL_CYCLES = 125000    // 1 ms
) (
  input  logic        clk,              // eth_clk
  input  logic        rst_n,
  input  logic        control_rst_n,

  // REGISTERS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  // PINS
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,          // pin, not yet registered

  output logic        phy0_reset_n,
  output logic        phy1_reset_n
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

  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND = 46;       // first bit the master leaves to a reading PHY
  localparam int FIRST_DATA = 48;

  localparam logic [4:0] STATUS_REGISTER = 5'd1;
  localparam int         LINK_BIT        = 2;

  // MDC
  // MDC rises at phase 0 and falls at phase HALF_PERIOD. The master changes
  // MDIO at the falling edge and samples it at the rising edge, where a PHY's
  // read data has had a whole period less 100 ns.
  // The strobes are registered a cycle ahead (high while the phase is
  // HALF_PERIOD - 1 and 2 * HALF_PERIOD - 1, as the comparisons would be),
  // so the frame logic starts from flip-flops and not from the counter.
  logic [$clog2(2 * HALF_PERIOD)-1:0] phase;
  logic                               falling, rising;

  if (HALF_PERIOD < 2) begin : half_period_check
    $error("mdio_master: the registered strobes need HALF_PERIOD of 2 or more");
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      falling <= 1'b0;
      rising  <= 1'b0;
    end else begin
      falling <= phase == ($bits(phase))'(HALF_PERIOD - 2);
      rising  <= phase == ($bits(phase))'(2 * HALF_PERIOD - 2);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= '0;
      mdc   <= 1'b0;
    end else begin
      phase <= rising ? '0 : phase + 1'b1;
      if (rising)
        mdc <= 1'b1;
      else if (falling)
        mdc <= 1'b0;
    end

  logic mdio_sample;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mdio_sample <= 1'b1;
    else
      mdio_sample <= mdio_in;

  // The sample taken at the rising edge is used in the cycle after it.
  logic sampled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sampled <= 1'b0;
    else
      sampled <= rising;

  // REGISTERS
  logic [31:0] command;
  logic        host_pending;        // written, frame not yet begun
  logic        host_active;
  logic        no_answer;
  logic [15:0] read_data;
  logic [1:0]  reset_hold;
  logic        poll_enable;
  logic [4:0]  poll_address [2];
  logic [1:0]  link_up;
  logic        polled;
  logic        host_done;
  logic        host_no_answer;
  logic [15:0] host_data;

  logic [31:0] value;
  logic [2:0]  status;
  logic        busy;

  assign busy = host_pending || host_active;

  always_comb begin
    value  = '0;
    status = 3'd0;
    case (access_addr)
      4'h0: value = command;
      4'h1: value = {busy, 14'd0, no_answer, read_data};
      4'h2: value = {30'd0, reset_hold};
      4'h3: value = {11'd0, poll_address[1], 3'd0, poll_address[0], 7'd0, poll_enable};
      4'h4: value = {polled, 29'd0, link_up};
      default: status = 3'd3;
    endcase
    if (access_write && status == 3'd0 && (access_addr == 4'h1 || access_addr == 4'h4 || (access_addr == 4'h0 && busy)))
      status = 3'd4;
  end

  logic take_command;

  // A write to 0 is refused only while busy, and writes to 2 and 3 are never
  // refused, so the write enables leave out the status decode.
  logic write_poll, write_reset;

  assign take_command = access && access_write && access_addr == 4'h0 && !busy;
  assign write_poll   = access && access_write && access_addr == 4'h3;
  assign write_reset  = access && access_write && access_addr == 4'h2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_done        <= 1'b0;
      reg_rdata       <= '0;
      reg_status      <= '0;
      command         <= '0;
      host_pending    <= 1'b0;
      no_answer       <= 1'b0;
      read_data       <= '0;
      poll_enable     <= 1'b0;
      poll_address[0] <= '0;
      poll_address[1] <= '0;
    end else begin
      reg_done <= access;
      if (access) begin
        reg_rdata  <= access_write ? '0 : value;
        reg_status <= status;
      end

      if (take_command) begin
        command      <= access_data;
        host_pending <= 1'b1;
        no_answer    <= 1'b0;
        read_data    <= '0;
      end else if (host_active)
        host_pending <= 1'b0;

      if (host_done) begin
        no_answer <= host_no_answer;
        read_data <= host_data;
      end

      if (write_poll) begin
        poll_enable     <= access_data[0];
        poll_address[0] <= access_data[12:8];
        poll_address[1] <= access_data[20:16];
      end
    end

  // The resets belong to the control domain, so an eth reset alone leaves
  // the PHYs as the host set them.
  always_ff @(posedge clk or negedge control_rst_n)
    if (!control_rst_n) begin
      reset_hold   <= '0;
      phy0_reset_n <= 1'b0;
      phy1_reset_n <= 1'b0;
    end else begin
      if (write_reset)
        reset_hold <= access_data[1:0];
      phy0_reset_n <= !reset_hold[0];
      phy1_reset_n <= !reset_hold[1];
    end

  // LINK POLL
  // The first poll follows the enable at once, then one every millisecond.
  logic [$clog2(POLL_CYCLES)-1:0] poll_timer;
  logic [1:0]                     poll_pending;
  logic [1:0]                     poll_seen;
  logic                           active;
  logic                           start_host;
  logic [1:0]                     start_poll;

  assign start_host    = falling && !active && host_pending;
  assign start_poll[0] = falling && !active && !host_pending && poll_pending[0];
  assign start_poll[1] = falling && !active && !host_pending && !poll_pending[0] && poll_pending[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      poll_timer   <= '0;
      poll_pending <= '0;
    end else if (!poll_enable) begin
      poll_timer   <= '0;
      poll_pending <= '0;
    end else begin
      poll_timer <= poll_timer == ($bits(poll_timer))'(POLL_CYCLES - 1) ? '0 : poll_timer + 1'b1;
      if (poll_timer == '0)
        poll_pending <= '1;
      else if (start_poll[0])
        poll_pending[0] <= 1'b0;
      else if (start_poll[1])
        poll_pending[1] <= 1'b0;
    end

  // FRAME
  // Each bit runs from one falling edge of MDC to the next. A read leaves
  // MDIO to the PHY from the turnaround on, and a PHY that answers drives the
  // turnaround's second bit low.
  logic        reading;
  logic [5:0]  bit_index;
  logic [63:0] frame, first_frame;
  logic [15:0] data_in;
  logic        turnaround_low;
  logic [1:0]  owner;               // 0 host, 1 poll of PHY 0, 2 poll of PHY 1
  logic        last_bit;

  function automatic logic [63:0] frame_bits(input logic read, input logic [4:0] phy, input logic [4:0] register,
                                             input logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register, 2'b10, data};
  endfunction

  assign first_frame = start_host ? frame_bits(command[31], command[25:21], command[20:16], command[15:0])
                     :              frame_bits(1'b1, poll_address[start_poll[1]], STATUS_REGISTER, 16'd0);
  assign last_bit    = bit_index == 6'(FRAME_BITS - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active         <= 1'b0;
      reading        <= 1'b0;
      bit_index      <= '0;
      frame          <= '0;
      owner          <= '0;
      mdio_out       <= 1'b1;
      mdio_drive     <= 1'b0;
      data_in        <= '0;
      turnaround_low <= 1'b0;
      host_active    <= 1'b0;
    end else begin
      if (start_host || start_poll != 2'b00) begin
        active      <= 1'b1;
        reading     <= start_host ? command[31] : 1'b1;
        bit_index   <= '0;
        owner       <= start_host ? 2'd0 : start_poll[0] ? 2'd1 : 2'd2;
        host_active <= start_host;
        frame       <= first_frame;
        mdio_out    <= first_frame[63];
        mdio_drive  <= 1'b1;
      end else if (falling && active && last_bit) begin
        active      <= 1'b0;
        host_active <= 1'b0;
        mdio_out    <= 1'b1;
        mdio_drive  <= 1'b0;
      end else if (falling && active) begin
        bit_index  <= bit_index + 1'b1;
        frame      <= frame << 1;
        mdio_out   <= frame[62];
        mdio_drive <= !(reading && bit_index + 1'b1 >= 6'(TURNAROUND));
      end

      if (sampled && active && reading) begin
        if (bit_index == 6'(TURNAROUND + 1))
          turnaround_low <= !mdio_sample;
        if (bit_index >= 6'(FIRST_DATA))
          data_in <= {data_in[14:0], mdio_sample};
      end
    end

  // RESULTS
  logic frame_end;

  assign frame_end      = falling && active && last_bit;
  assign host_done      = frame_end && owner == 2'd0;
  assign host_no_answer = reading && !turnaround_low;
  assign host_data      = reading ? data_in : 16'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_up   <= '0;
      poll_seen <= '0;
      polled    <= 1'b0;
    end else if (!poll_enable) begin
      link_up   <= '0;
      poll_seen <= '0;
      polled    <= 1'b0;
    end else if (frame_end && owner != 2'd0) begin
      link_up[owner[1]]   <= turnaround_low && data_in[LINK_BIT];
      poll_seen[owner[1]] <= 1'b1;
      if (poll_seen[!owner[1]])
        polled <= 1'b1;
    end

endmodule

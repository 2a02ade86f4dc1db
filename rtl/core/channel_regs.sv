// Register target of one channel: geometry, timebase, activation and counters.
module channel_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic [2:0]  reg_status,

  output logic        enable,
  output logic        q16,
  output logic [5:0]  symbols,
  output logic [8:0]  minislots,

  output logic [23:0] period,
  output logic [55:0] start_time,
  output logic [15:0] start_frame,
  output logic        arm,
  output logic [19:0] lead,
  output logic [23:0] window,

  output logic        activate_valid,
  output logic [15:0] activate_frame,
  input  logic        activate_done,
  input  logic        activate_refused,

  input  logic        armed,
  input  logic        active_bank,
  input  logic        activation_pending,
  input  logic        deriving,
  input  logic [15:0] current_frame,
  input  logic [31:0] accepted_count,
  input  logic [31:0] refused_count,
  input  logic        part_released,
  input  logic        late_codeword,
  input  logic        reorder_breach
);

  // ADDRESSES
  localparam logic [11:0] CONTROL     = 12'h000;
  localparam logic [11:0] PERIOD      = 12'h001;
  localparam logic [11:0] START_LOW   = 12'h002;
  localparam logic [11:0] START_HIGH  = 12'h003;
  localparam logic [11:0] START_FRAME = 12'h004;
  localparam logic [11:0] LEAD        = 12'h005;
  localparam logic [11:0] WINDOW      = 12'h006;
  localparam logic [11:0] ACTIVATE    = 12'h007;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] ACCEPTED    = 12'h009;
  localparam logic [11:0] REFUSED     = 12'h00A;
  localparam logic [11:0] RELEASED    = 12'h00B;
  localparam logic [11:0] LATE        = 12'h00C;
  localparam logic [11:0] REORDER     = 12'h00E;

  localparam logic [2:0] STATUS_DONE    = 3'd0;
  localparam logic [2:0] STATUS_MISSING = 3'd3;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;

  // WRITE CHECKS
  logic [15:0] geometry;
  logic [15:0] new_geometry;
  logic [5:0]  new_symbols;
  logic [8:0]  new_minislots;
  logic [31:0] window_fraction;
  logic [31:0] new_window_fraction;
  logic        control_refused;
  logic        write_refused;
  logic [31:0] read_value;
  logic [2:0]  read_status;

  assign geometry            = {minislots, symbols, q16};
  assign new_geometry        = reg_wdata[16:1];
  assign new_symbols         = reg_wdata[7:2];
  assign new_minislots       = reg_wdata[16:8];
  assign window_fraction     = {window, 8'd0};
  assign new_window_fraction = {reg_wdata[23:0], 8'd0};

  // A write that only clears enable is allowed, so a running channel can be stopped.
  always_comb begin
    control_refused = 1'b0;
    if (enable && new_geometry != geometry)
      control_refused = 1'b1;
    // K above 18 at 25 kHz would let a frame hold more short codewords than
    // the planner's FIFO takes as one part.
    if (reg_wdata[0] && (new_symbols < 6'd6 || new_symbols > (reg_wdata[1] ? 6'd18 : 6'd36) ||
                         new_minislots < 9'd16 || new_minislots > 9'd256 ||
                         period == 24'd0 || window_fraction < 32'(period)))
      control_refused = 1'b1;
  end

  always_comb begin
    write_refused = 1'b0;
    case (reg_addr)
      CONTROL:     write_refused = control_refused;
      PERIOD:      write_refused = enable;
      START_LOW,
      START_HIGH,
      START_FRAME,
      LEAD:        write_refused = enable;
      WINDOW:      write_refused = enable || new_window_fraction < 32'(period);
      default:     write_refused = 1'b1;
    endcase
  end

  // READ DECODE
  logic [15:0] activated_frame;
  logic [31:0] released_count;
  logic [31:0] late_count;
  logic [31:0] reorder_count;

  always_comb begin
    read_value  = '0;
    read_status = STATUS_DONE;
    case (reg_addr)
      CONTROL:     read_value = {15'd0, geometry, enable};
      PERIOD:      read_value = {8'd0, period};
      START_LOW:   read_value = start_time[31:0];
      START_HIGH:  read_value = {8'd0, start_time[55:32]};
      START_FRAME: read_value = {16'd0, start_frame};
      LEAD:        read_value = {12'd0, lead};
      WINDOW:      read_value = {8'd0, window};
      ACTIVATE:    read_value = {16'd0, activated_frame};
      STATUS:      read_value = {current_frame, 12'd0, armed, deriving, activation_pending, active_bank};
      ACCEPTED:    read_value = accepted_count;
      REFUSED:     read_value = refused_count;
      RELEASED:    read_value = released_count;
      LATE:        read_value = late_count;
      REORDER:     read_value = reorder_count;
      default:     read_status = STATUS_MISSING;
    endcase
  end

  // ACCESS
  logic activating;
  logic known;

  assign known = reg_addr <= REORDER && reg_addr != 12'h00D;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_done        <= 1'b0;
      reg_rdata       <= '0;
      reg_status      <= STATUS_DONE;
      enable          <= 1'b0;
      q16             <= 1'b0;
      symbols         <= '0;
      minislots       <= '0;
      period          <= '0;
      start_time      <= '0;
      start_frame     <= '0;
      arm             <= 1'b0;
      lead            <= '0;
      window          <= '0;
      activate_valid  <= 1'b0;
      activate_frame  <= '0;
      activated_frame <= '0;
      activating      <= 1'b0;
    end else begin
      reg_done       <= 1'b0;
      arm            <= 1'b0;
      activate_valid <= 1'b0;

      if (activating) begin
        if (activate_done) begin
          activating <= 1'b0;
          reg_done   <= 1'b1;
          reg_status <= activate_refused ? STATUS_REFUSED : STATUS_DONE;
          if (!activate_refused)
            activated_frame <= activate_frame;
        end
      end else if (reg_valid && !reg_write) begin
        reg_done   <= 1'b1;
        reg_rdata  <= read_value;
        reg_status <= read_status;
      end else if (reg_valid && reg_addr == ACTIVATE) begin
        activate_valid <= 1'b1;
        activate_frame <= reg_wdata[15:0];
        activating     <= 1'b1;
        reg_rdata      <= '0;
      end else if (reg_valid) begin
        reg_done   <= 1'b1;
        reg_rdata  <= '0;
        reg_status <= !known ? STATUS_MISSING : write_refused ? STATUS_REFUSED : STATUS_DONE;
        if (known && !write_refused)
          case (reg_addr)
            CONTROL: begin
              enable    <= reg_wdata[0];
              q16       <= reg_wdata[1];
              symbols   <= reg_wdata[7:2];
              minislots <= reg_wdata[16:8];
            end
            PERIOD:      period <= reg_wdata[23:0];
            START_LOW: begin
              start_time[31:0] <= reg_wdata;
              arm              <= 1'b1;
            end
            START_HIGH: begin
              start_time[55:32] <= reg_wdata[23:0];
              arm               <= 1'b1;
            end
            START_FRAME: start_frame <= reg_wdata[15:0];
            LEAD:        lead <= reg_wdata[19:0];
            WINDOW:      window <= reg_wdata[23:0];
            default: ;
          endcase
      end
    end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      released_count  <= '0;
      late_count      <= '0;
      reorder_count   <= '0;
    end else begin
      if (part_released)
        released_count <= released_count + 32'd1;
      if (late_codeword)
        late_count <= late_count + 32'd1;
      if (reorder_breach)
        reorder_count <= reorder_count + 32'd1;
    end

endmodule

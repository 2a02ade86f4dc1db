// Behavioural model of the ECP5 block RAM for netlist simulation only.
//
// FPGA Libraries Reference Guide (DP16KD) and the ECP5 and ECP5-5G Memory Usage
// Guide (sysMEM): a port of width 4, 9, 18 or 36 addresses its words with
// AD[13:2], AD[13:3], AD[13:4] or AD[13:5]. At 18 bits AD[1:0] are the byte
// write enables, and at 36 bits port A writes with ADA[3:0] as byte enables
// and data DIB:DIA while port B reads onto DOB:DOA. CE, the chip select
// decode and WE gate each port, a read lands in the output latch at the clock
// edge (NOREG; this model moves it 1 ps after the edge, see ARRAY below), and
// RST clears that latch. Only what synthesis of this design
// uses is modelled: both ports of one width, NOREG, no initial content and
// uninverted clocks. Anything else stops the simulation.
`timescale 1ps / 1ps

// The primitive keeps the parameters that the netlist passes, used or not, and
// both ports write the array from their own clocks.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter string INIT_DATA = "STATIC"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // SHAPE
  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer LOW = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : 2;
  localparam integer DEPTH = 1 << (14 - LOW);
  localparam integer LANES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
  localparam integer LANE = WIDTH / LANES;

  localparam bit INITIALIZED = |{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  function automatic logic [2:0] chip_select(input string decode);
    return {decode[2] == "1", decode[3] == "1", decode[4] == "1"};
  endfunction

  initial begin
    if (DATA_WIDTH_B != WIDTH || (WIDTH != 4 && WIDTH != 9 && WIDTH != 18 && WIDTH != 36))
      $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: only NOREG is modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: inverted clocks are not modelled");
    if (INITIALIZED)
      $fatal(1, "DP16KD model: initial content is not modelled");
  end

  // PINS
  // Index 0 is port A and 1 is port B. At 36 bits port A only writes, with
  // DIB:DIA, and port B only reads.
  wire [13:0] address [2];
  wire [17:0] data [2];

  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  wire [1:0] reset = {RSTB, RSTA};
  wire [1:0] clear = RESETMODE == "ASYNC" ? reset : 2'b00;
  wire [1:0] write = {WEB && WIDTH != 36, WEA};
  wire [1:0] enable = {CEB && {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B),
                        CEA && {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A)};

  wire [35:0]      wide [2];
  wire [WIDTH-1:0] word [2];

  assign wide[0] = {data[1], data[0]};
  assign wide[1] = {18'd0, data[1]};
  assign word[0] = wide[0][WIDTH-1:0];
  assign word[1] = wide[1][WIDTH-1:0];

  // ARRAY
  // A write lands in the array at once, because Verilator keeps the flag of
  // a nonblocking array write in a region that a second clock edge at the
  // same instant clears, and the write was lost. The output latch changes
  // 1 ps after the edge, so the registers that take it on that edge still
  // see the old word. The design reads no word on one port at the instant
  // the other port writes it.
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] out [2];

  initial begin
    for (int i = 0; i < DEPTH; i++)
      memory[i] = '0;
    out[0] = '0;
    out[1] = '0;
  end

  function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] value,
                                             input logic [LANES-1:0] enables);
    logic [WIDTH-1:0] merged;
    merged = old;
    for (int lane = 0; lane < LANES; lane++)
      if (enables[lane])
        merged[lane * LANE +: LANE] = value[lane * LANE +: LANE];
    return merged;
  endfunction

  // PORTS
  // Each port is clocked by its own pin.
  wire [13-LOW:0]  row [2];
  wire [LANES-1:0] bytes [2];

  for (genvar p = 0; p < 2; p++) begin : port
    assign row[p]   = address[p][13:LOW];
    assign bytes[p] = LANES == 1 ? LANES'(1) : address[p][LANES-1:0];
  end

`define DP16KD_PORT(p, MODE) \
      if (clear[p] || reset[p]) \
        out[p] <= #1 '0; \
      else if (enable[p]) begin \
        logic [WIDTH-1:0] old; \
        old = memory[row[p]]; \
        if (write[p]) begin \
          memory[row[p]] = merge(old, word[p], bytes[p]); \
          if (MODE == "WRITETHROUGH") \
            out[p] <= #1 merge(old, word[p], bytes[p]); \
          else if (MODE == "READBEFOREWRITE") \
            out[p] <= #1 old; \
        end else \
          out[p] <= #1 old; \
      end

  always @(posedge CLKA or posedge clear[0])
    `DP16KD_PORT(0, WRITEMODE_A)

  always @(posedge CLKB or posedge clear[1])
    `DP16KD_PORT(1, WRITEMODE_B)

`undef DP16KD_PORT

  // OUTPUTS
  wire [35:0] shown = WIDTH == 36 ? 36'(out[1]) : {18'(out[1]), 18'(out[0])};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = shown[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = shown[35:18];

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

// Behavioural model of the ECP5 PLL for simulation only.
//
// Frequencies follow the FPGA Libraries Reference Guide (EHXPLLL) and the
// ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide (PLL divider
// equations): the feedback output runs at CLKI / CLKI_DIV * CLKFB_DIV, the VCO
// at that times the feedback output's divider, and each output at the VCO
// divided by its own divider. The model measures CLKI, so a drifting reference
// moves every output with it. Dynamic phase, standby, trim and the loss of a
// running reference are not modelled.
`timescale 1ps / 1ps

// The primitive keeps its whole interface, so unused parameters and inputs are waived.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Lock is declared after this many reference cycles of steady input, far
  // shorter than the silicon's lock time, to keep simulations short.
  localparam integer LOCK_CYCLES = 32;

  // FEEDBACK DIVIDER
  // Settings are decoded with case and != only, because Icarus aborts on an ==
  // between string constants of different lengths.
  function automatic integer feedback_divider();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return CLKOP_DIV;
    endcase
  endfunction

  function automatic bit external_feedback();
    case (FEEDBK_PATH)
      "CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "USERCLOCK": return 1'b1;
      default:                                          return 1'b0;
    endcase
  endfunction

  function automatic integer internal_feedback();
    case (FEEDBK_PATH)
      "INT_OS":  return 1;
      "INT_OS2": return 2;
      "INT_OS3": return 3;
      default:   return 0;
    endcase
  endfunction

  localparam bit EXTERNAL_FEEDBACK = external_feedback();
  localparam integer INTERNAL_FEEDBACK = internal_feedback();

  // REFERENCE MEASUREMENT
  realtime last_edge;
  realtime reference_period;
  integer steady_cycles;
  integer feedback_edges;
  logic running;
  logic locked;
  integer generation;

  initial begin
    last_edge = 0;
    reference_period = 0;
    steady_cycles = 0;
    feedback_edges = 0;
    running = 1'b0;
    locked = 1'b0;
    generation = 0;
  end

  always @(posedge CLKFB)
    feedback_edges <= feedback_edges + 1;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running <= 1'b0;
      locked <= 1'b0;
      steady_cycles <= 0;
      last_edge <= 0;
      reference_period <= 0;
    end else begin
      if (last_edge > 0) begin
        if (reference_period > 0 &&
            ($realtime - last_edge > reference_period * 1.01 ||
             $realtime - last_edge < reference_period * 0.99)) begin
          steady_cycles <= 0;
          running <= 1'b0;
          locked <= 1'b0;
        end else if (steady_cycles < LOCK_CYCLES) begin
          steady_cycles <= steady_cycles + 1;
        end
        reference_period <= $realtime - last_edge;
      end
      last_edge <= $realtime;

      if (steady_cycles == 4 && !running) begin
        running <= 1'b1;
        generation <= generation + 1;
      end
      if (steady_cycles == LOCK_CYCLES - 1 && running)
        locked <= !EXTERNAL_FEEDBACK || feedback_edges > 0;
    end
  end

  // OUTPUT PERIODS
  function automatic realtime vco_period();
    return reference_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
  endfunction

  function automatic realtime phase_offset(input integer divider, input integer cphase,
                                           input integer fphase);
    return vco_period() * ((cphase - (divider - 1)) + fphase / 8.0);
  endfunction

  logic op, os, os2, os3;

  initial begin
    op = 1'b0;
    os = 1'b0;
    os2 = 1'b0;
    os3 = 1'b0;
  end

  task automatic run_output(input integer divider, input integer cphase, input integer fphase,
                            input integer which);
    realtime start, half, offset;
    longint edges;
    integer my_generation;
    forever begin
      wait (running);
      my_generation = generation;
      half = vco_period() * divider / 2.0;
      offset = phase_offset(divider, cphase, fphase);
      while (offset < 0)
        offset = offset + 2 * half;

      // Every output starts together one reference period on, so outputs
      // without a phase shift rise together as the silicon's do.
      start = $realtime + reference_period + offset;
      edges = 0;
      while (running && generation == my_generation) begin
        // The next edge always lies ahead, so this delay is never zero.
        /* verilator lint_off ZERODLY */
        #(start + edges * half - $realtime);
        /* verilator lint_on ZERODLY */
        if (!running || generation != my_generation)
          break;
        case (which)
          0: op = (edges % 2) == 0;
          1: os = (edges % 2) == 0;
          2: os2 = (edges % 2) == 0;
          default: os3 = (edges % 2) == 0;
        endcase
        edges = edges + 1;
      end
      case (which)
        0: op = 1'b0;
        1: os = 1'b0;
        2: os2 = 1'b0;
        default: os3 = 1'b0;
      endcase
      wait (!running || generation != my_generation);
    end
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  initial run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

  // OUTPUTS
  assign CLKOP = CLKOP_ENABLE != "ENABLED" ? 1'b0 : op;
  assign CLKOS = CLKOS_ENABLE != "ENABLED" ? 1'b0 : os;
  assign CLKOS2 = CLKOS2_ENABLE != "ENABLED" ? 1'b0 : os2;
  assign CLKOS3 = CLKOS3_ENABLE != "ENABLED" ? 1'b0 : os3;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = INTERNAL_FEEDBACK == 1 ? os :
                    INTERNAL_FEEDBACK == 2 ? os2 :
                    INTERNAL_FEEDBACK == 3 ? os3 : op;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

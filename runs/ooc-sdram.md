# Out-of-context timing of the SDRAM controller

`sdram_ctrl` runs on the 125 MHz `eth_clk`, so it must close at 166 MHz on its own. Its logic is all in `sdram_ctrl_sequencer`. The wrapper `sdram_ctrl` adds only the pin cells (the I/O cell registers, `ODDRX1F` for the clock and `BB` for DQ), which need pin sites that an out-of-context run does not have. We therefore time the sequencer alone, on four seeds side by side, from commit 20a2196:

```
FREQ=166 SEED=1 scripts/ooc.sh OUT sdram_ctrl_sequencer rtl/shell/sdram_ctrl_sequencer.sv
```

Seeds 2, 3 and 4 are the same command with `SEED` changed.

## Result

| Block | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sdram_ctrl_sequencer` | 166 | 229.4 | 241.8 | 245.7 | 224.3 |

Every seed met at the first try. The worst path of seed 4 runs from a sequencer register through four LUTs of the command decision to the clock enable of the address register in the command stage:

```
Info: Max frequency for clock 'clk': 224.32 MHz (PASS at 166.00 MHz)
Info: 1.12 ns logic, 3.34 ns routing
```

The sequencer takes 188 LUT4s (142 logic and 23 carry cells) and 176 flip-flops, and no block RAM.

## Pin registers

The first version put `syn_useioff` on the pin registers in the sequencer. A pack of `sdram_ctrl` on the SDRAM sites of `constraints/top.lpf` failed, because synthesis merged the four identical DQM registers, and likewise the 32 tristate registers, into one register that cannot sit in several I/O cells:

```
ERROR: Failed to pack flipflop 'sdram_dqm_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

A `keep` attribute on the registers did not stop the merge. The pin registers are now explicit `OFS1P3DX`, `OFS1P3BX` and `IFS1P3DX` cells in `sdram_ctrl`, declared for synthesis in `rtl/shell/sdram_ctrl_cells.sv`. We placed and routed `sdram_ctrl` with a stand-in request source (a counter, not kept) on those sites with a 125 MHz clock. Every one of the 57 pins then had its registers in its I/O cell, and each DQ cell held an input, an output and a tristate register:

```
Info:             SIOLOGIC:      57/    141    40%
enum: IOLOGICA.FF.INREGMODE FF
enum: IOLOGICA.TSREG.OUTREGMODE FF
Info: Max frequency for clock '$glbnet$clk_25m$TRELLIS_IO_IN': 201.78 MHz (PASS at 125.00 MHz)
```

`sdram_ctrl` as a whole synthesizes to 142 LUT4s, 23 carry cells, 296 flip-flops (120 of them in the I/O cells), one `ODDRX1F` and no block RAM.

## Registered counter tests

In the complete design of commit 32f39f1 the sequencer's command decision was the worst eth_clk path of seed 2, 9 LUTs with 1.65 ns of logic and 8.32 ns of routing. The decision waited for the zero tests of `wait_count` (14 bits), the open bank's `bank_wait`, `turnaround` and `remaining`. From commit f29d7a6 on, each test is a register (`wait_done`, `bank_free`, `turnaround_done` and `last`), set from the value that its counter takes in the same cycle, so the decision starts from flip-flops. The commands at the pins are unchanged cycle for cycle. A simulation assertion compares each register with the expression it replaces. In scratch copies we planted each register one count off, and every copy stopped the `sdram_ctrl` bench on its assertion:

```
%Error: sdram_ctrl_sequencer.sv:258: Assertion failed in TOP.sdram_ctrl_bench.dut.sequencer: sdram sequencer: wait done 1 with wait count 1
%Error: sdram_ctrl_sequencer.sv:265: Assertion failed in TOP.sdram_ctrl_bench.dut.sequencer: sdram sequencer: turnaround done 0 at 2
```

We timed the sequencer against a stricter 200 MHz, seeds 1 and 2 side by side, with `FREQ=200` in the command above. The levels are the most LUT4s between two flip-flops in the synthesized netlist. A carry chain counts once where it is entered and not along its carry.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | LUT levels | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| 40eb76d, before | 229.4 | 241.8 | 4 | 142 | 23 | 176 |
| f29d7a6, registered tests | 261.4 | 263.2 | 3 | 151 | 23 | 183 |

The worst path is now a counter's carry chain:

```
Info: Max frequency for clock 'clk': 261.44 MHz (PASS at 200.00 MHz)
Info: 1.77 ns logic, 2.05 ns routing
```

Out of context the request comes from ports, so the path through the trace ring's request into the command decision cannot be seen there. We therefore also walked the netlist of the complete design's synthesis (the flow of `make synth`) with a one-off script that is not part of the flow. The deepest path into the sequencer's command registers fell from 9 LUT levels on 40eb76d to 7 on 68311bd and stays at 7 on e3551f4. Both commits also hold the trace changes described in "Out-of-context timing of the trace capture's eth side". No place and route of the complete design has run with these changes.

## Not checked here

* nextpnr reports no hold analysis.
* The pin timing (clock forwarding, command setup and hold at the part, the read window at the input registers) is outside nextpnr's analysis. It is the budget in the specification's SDRAM section, with assumed board and part figures.
* No full place and route includes the controller yet. A synthesis and pack-only run of the whole design, on the working tree after commit fe3906a with the trace capture's top level (not yet committed) that instantiates `sdram`, packed all 57 SDRAM pin registers into I/O cells (`SIOLOGIC: 57/141`).
* At e3551f4 the `sdram_ctrl` bench passes in `make unit` and the short set passes 63 of 63. Seeds 3 and 4 were not run at 200 MHz.

The changes of commits 68311bd, e3551f4 and f29d7a6 were taken out of the design again after the place and route of the complete design in `pnr-full-12.md`, which routed two seeds of four with no eth_clk gain.

# RGMII input delay, flash clock beside USRMCLK, registered sequence end

Commit 4edff9d (RTL of commit 92f14cc) gives the RGMII inputs 68 steps of
`DELAYG` in `USER_DEFINED` mode, keeps the flash clock's register beside
`USRMCLK` and registers the end of the trace chunk builder's part sequence.
A box for the SDRAM sequencer and the trace ring near the command pins was
tried first (commit bd52267 with the two fixes, stopped after 60 router2
iterations with 4,500 to 5,600 overused wires and rising on all four seeds)
and taken out again. The run packs 59,781 LUTs, 35,905 flip-flops and 181
EBRs. We ran `make seeds` from 03:48. All four seeds routed, after 101 to
154 router2 iterations, and `scripts/routed_margins.py` ran on each.

## Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | `pnr-full-10.md`, best seed |
|---|---|---|---|---|---|---|
| core_clk | 50 | 52.6 | 54.6 | 51.6 | 54.5 | 56.8 |
| eth_clk | 125 | 101.2, missed | 103.1, missed | 112.6, missed | 103.9, missed | 112.9, missed |
| usb_clk | 60 | 69.9 | 65.4 | 64.1 | 61.8 | 72.4 |
| rx0_clk | 125 | 137.4 | 167.5 | 163.3 | 145.5 | 162.5 |
| rx1_clk | 125 | 156.0 | 160.1 | 156.5 | 150.4 | 159.8 |
| link_clk | 125 | 169.1 | 148.0 | 138.2 | 136.2 | 141.3 |

## Routed margins

```
seed 1: input setup 0.669, input hold 0.679, reset recovery -1.339, reset removal 0.558, crossing data 12.934; 4 failed
seed 2: input setup 0.669, input hold 0.679, reset recovery -1.515, reset removal 0.720, crossing data 13.097; 2 failed
seed 3: input setup 0.669, input hold 0.679, reset recovery -0.425, reset removal 0.753, crossing data 12.285; 2 failed
seed 4: input setup 0.669, input hold 0.679, reset recovery -1.479, reset removal 0.695, crossing data 11.571; 3 failed
```

Every input capture now holds: the RGMII inputs have 0.669 ns of setup and
0.679 ns of hold on every seed (they had -1.021 ns of hold), and MOSI at the
flash 2.94 to 3.62 ns of hold (it had -1.14 to -2.22 ns). The failures left
are eth_clk reset recoveries, from the trace chunk builder's stage (2,257
flip-flops), the ring's stage (499), the SDRAM controller's stage (232) and
the read-back FIFO's eth reset (88).

## Critical paths of eth_clk

```
seed 1  trace ring writer CE, from a register the synthesis named in trace.toggle_sync     1.48 ns logic, 8.41 ns routing
seed 2  trace.chunks starting -> trace.toggle_sync                                        1.84 ns logic, 7.87 ns routing
seed 3  trace.toggle_sync -> trace.chunks queue entry CE                                  1.65 ns logic, 7.22 ns routing
seed 4  trace.toggle_sync -> trace.ring fetch CE                                          1.65 ns logic, 7.97 ns routing
```

The eth_clk paths now run between the chunk builder, the ring and the
read-back, through shared logic that synthesis merged and named after the
read-back's request synchronizer, with about three quarters of each path in
wire along the SDRAM strip. Commit f72ee5c registers the chunk queue's
valid, the part sequence's consume decision and the SDRAM sequencer's
counter tests, which leaves no eth_clk path deeper than nine LUTs after
synthesis.

`pnr-full-11-seed3.png` shows seed 3.

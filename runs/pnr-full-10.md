# Scheduler box, Ethernet box and the flash pins pipelined

Commit 32f39f1 answers the paths of `pnr-full-9.md`: the link scheduler gets
a box beside the link, the transmitters and the MDIO master join the RGMII
pins, and the flash's select, MOSI, clock and clock enable pass a register
stage on the way to the lower left corner while MISO passes two on the way
back. It packs into 59,738 LUTs, 35,904 flip-flops and 181 EBRs. We ran
`make seeds` from 02:48.

All four seeds placed and routed, in 120 to 156 router2 iterations, and the
annealing stall of `pnr-full-9.md` did not recur.

## Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | `pnr-full-9.md`, seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 53.2 | 52.5 | 56.8 | 51.2 | 50.2 |
| eth_clk | 125 | 109.5, missed | 100.3, missed | 112.9, missed | 102.7, missed | 101.7, missed |
| usb_clk | 60 | 62.7 | 73.3 | 72.4 | 68.4 | 57.5, missed |
| rx0_clk | 125 | 154.4 | 150.7 | 162.5 | 159.3 | 140.8 |
| rx1_clk | 125 | 154.8 | 174.9 | 159.8 | 160.6 | 156.4 |
| link_clk | 125 | 147.6 | 134.7 | 141.3 | 161.2 | 131.9 |

Every clock but eth_clk meets on all four seeds.

## Critical paths of eth_clk

```
seed 1  trace.chunks sequence loss -> step compare -> consume -> op_next     2.38 ns logic, 6.76 ns routing, 12 LUTs
seed 2  sdram.sequencer command -> command, cells from x 6 to 37            1.65 ns logic, 8.32 ns routing
seed 3  trace.chunks sequence loss -> starting                              2.56 ns logic, 6.30 ns routing
seed 4  trace.ring value -> toggle_sync -> ring fetch CE, (35,5) to (65,21) 1.65 ns logic, 8.08 ns routing
```

The chunk builder's path is local (x 72 to 74, y 17 to 19) but twelve LUTs
deep, where out of context it met 166 MHz with shorter hops. Commit bd52267
registers the end of a part's sequence with the step it follows, which takes
the step compare off the consume decision. The SDRAM sequencer and the trace
ring spread along the SDRAM strip, and they now get a box of their own near
the command pins.

## Routed margins

`scripts/routed_margins.py` joined the flow after this run. Run on its SDF
files it reports:

| Seed | Input setup | Input hold | Reset recovery | Reset removal | Crossing data |
|---|---|---|---|---|---|
| 1 | 0.927 | -2.224 | -0.360 | 0.695 | 13.335 |
| 2 | 0.927 | -1.657 | -1.121 | 0.517 | 12.345 |
| 3 | 0.927 | -1.140 | 0.243 | 0.716 | 13.197 |
| 4 | 0.927 | -1.557 | 0.020 | 0.728 | 12.902 |

The input hold misses are the RGMII inputs at -1.021 ns on every seed and
the flash's MOSI at the flash. The RGMII inputs had no delay at all, because
synthesis passed `DELAYG`'s default value of 0 along with `SCLK_CENTERED`, so
commit 92f14cc gives them 68 steps in `USER_DEFINED` mode. The flash clock's
register was free and routed 5 to 6.6 ns to `USRMCLK`, which adds to the
clock's delay at the flash, so it now sits in a box beside `USRMCLK`. The
reset recovery misses on seeds 1 and 2 are eth_clk paths that also miss its
setup.

`pnr-full-10-seed3.png` shows seed 3.

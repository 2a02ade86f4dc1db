# Complete design with fewer LUTs, reset stages and the bridge box

Commit 80e1b96 joins the register files moved into distributed RAM
(`lut-savings.md`) with the scheduler's registered handshake, the reset
stages of the trace and the eth units, the refused read pointer and the
regions of `pnr-full-8.md` (the bridge box with the LUT and flip-flop pair
rule, the trace back in the SDRAM strip). It packs into 59,738 LUTs, 35,879
flip-flops and 181 EBRs. We ran `make seeds` from 02:23.

Seeds 3 and 4 placed in about 11 minutes and routed after 153 and 115
router2 iterations. Seeds 1 and 2 stopped printing in the simulated-annealing
refinement, at its iterations 5 and 1, and we stopped them after 15 minutes
when seeds 3 and 4 had ended. Their figures are not known.

## Clocks

| Clock | Target MHz | Seed 3 | Seed 4 | `pnr-full-8.md`, run E seed 2 |
|---|---|---|---|---|
| core_clk | 50 | 49.2, missed | 50.2 | 52.4 |
| eth_clk | 125 | 110.1, missed | 101.7, missed | 76.9, missed |
| usb_clk | 60 | 62.1 | 57.5, missed | 62.0 |
| rx0_clk | 125 | 145.6 | 140.8 | 159.8 |
| rx1_clk | 125 | 152.2 | 156.4 | 137.9 |
| link_clk | 125 | 154.1 | 131.9 | 123.3, missed |

```
hold: 0 violation(s) reported by nextpnr after routing
67 synchronizers, 0 with a problem
```

## Critical paths

```
seed 3  core_clk: core.scheduler.slot[2] -> deadline compare -> pick registers   4.07 ns logic, 16.27 ns routing
seed 3  eth_clk:  trace.chunks taking -> release_channel                         2.02 ns logic, 7.07 ns routing
seed 3  usb_clk:  bridge.decoder.reg_addr -> bridge.decoder response CE          2.19 ns logic, 13.92 ns routing
seed 4  core_clk: core.scheduler.slot[1] -> pick registers                       3.78 ns logic, 16.13 ns routing
seed 4  eth_clk:  management.rising -> management.first_frame                    1.65 ns logic, 8.18 ns routing
seed 4  usb_clk:  bridge.decoder.fields -> flash_cs_n I/O register CE            2.44 ns logic, 14.95 ns routing
```

The eth resets no longer appear. The scheduler's pick is now its own worst
path: its cells spread from x 2 to 113 and y 2 to 56, because the holding
registers are pulled toward the four segmenters. The flash's select register
sits in its I/O cell at the lower left (X15/Y95, with `USRMCLK` at X0/Y95)
while the flash access is in the bridge box at the right edge, and its clock
enable came through the flash state machine from the decoder. The MDIO master
had no region and spread between the eth target and its pins. The chunk
builder is dense rather than spread (80% of its cells within x 57 to 93 and y
3 to 18).

The next run (commit 32f39f1) gives the link scheduler a box beside the link,
puts the transmitters and the MDIO master with the RGMII pins, and passes the
flash's pins through register stages on the way (two cycles out, two back).

`pnr-full-9-seed4.png` shows seed 4.

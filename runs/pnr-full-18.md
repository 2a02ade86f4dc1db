# Place and route run 18: the RTL of f90fa9d on eight seeds

The mends of design review rows S-23 to S-27 (commit f90fa9d) add a few
registers and gates to the grant intake, the release arbiter, the timebase,
the core's command port, the trace ring's status and the MAC's header count.
Every RTL change moves the router's congestion from seed to seed, so seeds 1
to 8 were placed and routed side by side on this RTL, with release 2.1's
floorplan and constraints, to pick the committed seed before the release.
The netlist was synthesized before one comment in `grant_intake.sv` was
reworded on the same number of lines, and the release run's synthesis of
f57d280 is byte for byte the same `top.json`.

Synthesis took 5 minutes and the eight seeds routed or diverged within 30
minutes of it. Seeds 1, 2 and 7 were stopped after their router's overuse
had grown again for 20 to 60 iterations (4,359, 3,345 and 6,589 overused
wires at iterations 79, 125 and 49).

| Seed | core_clk | eth_clk | link_clk | usb_clk | rgmii0_rxc | rgmii1_rxc | Worst reset recovery ns | Routed margins |
|---|---|---|---|---|---|---|---|---|
| 1 | diverged | | | | | | | |
| 2 | diverged | | | | | | | |
| 3 | 53.2 | 125.2 | 150.8 | 76.8 | 152.0 | 150.0 | -0.285 | 1 failed |
| 4 | 59.2 | 132.9 | 156.0 | 83.3 | 144.2 | 132.2 | 0.547 | 0 failed |
| 5 | 57.2 | 133.9 | 142.6 | 87.7 | 153.4 | 140.3 | 1.039 | 0 failed |
| 6 | 55.4 | 114.5, missed | 155.0 | 83.8 | 144.3 | 142.7 | -1.036 | 1 failed |
| 7 | diverged | | | | | | | |
| 8 | 57.1 | 130.4 | 133.4 | 87.8 | 125.6 | 150.4 | 0.033 | 0 failed |

Targets are 50 MHz for core_clk, 60 MHz for usb_clk and 125 MHz for the
others. Utilization is the same on every seed: 66,427 of 83,640 LUTs, 179
EBRs.

The one failed margin on seeds 3 and 6 is the recovery of the eth domain's
reset, `clocks.eth_domain.rst_n` with 99 sinks. On seed 6 the same register
starts the worst eth_clk path:

```
Info:   clk-to-q  0.40  0.40 Source clocks.eth_domain.rst_n_TRELLIS_FF_Q.Q
Info:    routing  3.16  3.56 Net eth_rst_n (20,85) -> (43,50)
```

It sits at the bottom of the `resets` box, as in release 2.1's misses.

Seed 4 meets every clock with no routed margin failing and is the committed
seed from commit f57d280 on. Among the release's seeds 1 to 4 only seed 3
meets the bar beside it, and only with eth_clk waived, because of its reset
recovery. `make flash-image SEED=4` passed on this build, the fallback image
meeting timing on seed 4.

Not done: no heat map was taken of the diverged seeds, and seeds above 8
were not tried.

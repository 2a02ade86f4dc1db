# Full place and route, runs 13 to 16

These runs act on the reports of runs 10 A and 12 (`runs/pnr-full-16.md`).
Each placed and routed seeds 1 to 4 side by side with `scripts/pnr.sh`, the
settings of `make seeds` (`--placer static`, router2), from one synthesis.
Up to sixteen runs shared the machine, which made each run
slower than alone; the 45-minute limit of `scripts/pnr.sh` held for runs 13
to 15 and was raised to 90 minutes for run 16. A floorplan whose seeds
diverged was stopped by hand once its overuse had risen for twenty or more
iterations. nextpnr gives the same result for the same netlist and
seed: run 13 A repeated run 10 A's three routed seeds to the last digit.

Before and after, against release 2.0 (`runs/release-1768805.md`):

| Clock | Target MHz | Release 2.0, seeds 1 / 2 / 3 / 4 | Run 15, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| core_clk | 50 | 53.2 / 55.5 / 54.9 / 55.2 | 51.8 / 49.2, missed / 55.3 / 55.6 |
| eth_clk | 125 | 120.3, missed / 126.1 / 121.2, missed / 125.5 | 136.7 / 122.4, missed / 116.8, missed / 116.6, missed |
| link_clk | 125 | 155.8 / 152.8 / 148.5 / 146.1 | 156.5 / 149.3 / 137.6 / 148.7 |
| rgmii0_rxc | 125 | 158.6 / 154.8 / 144.2 / 125.7 | 134.1 / 158.8 / 158.8 / 152.4 |
| rgmii1_rxc | 125 | 161.6 / 145.5 / 164.3 / 148.4 | 157.8 / 163.6 / 161.0 / 146.6 |
| usb_clkout | 60 | 79.1 / 79.6 / 66.3 / 86.2 | 85.7 / 91.0 / 78.4 / 81.3 |
| reset recovery, worst ns | | -0.580 / 1.239 / 0.777 / -0.035 | 0.506 / -0.182 / -0.356 / 0.007 |

Run 15 is the RTL of commit f2a4e56 on release 2.0's floorplan with the
reset stage boxes, which is what commit 8a69854 releases with seed 1
committed.

Every seed of every run, as eth_clk and core_clk in MHz and the worst reset
recovery in ns where it routed, or why it stopped:

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 13 A | 107.9 missed, 57.7, -0.749 | 112.2 missed, 55.9, -0.552 | 107.3 missed, 54.3, -0.688 | diverged, 974 at iteration 41 |
| 13 M | 130.2, 55.1, 0.022 | diverged, 1,235 at 54 | diverged, 1,999 at 31 | diverged, 2,317 at 60 |
| 14 R | stopped in the placer | stopped in the legaliser | stopped in the placer | stopped in the placer |
| 14 S | diverged, 2,441 at 29 | diverged, 2,045 at 49 | 35 overused at 144, time limit | diverged, 1,852 at 54 |
| 15 M | 136.7, 51.8, 0.506 | 122.4 missed, 49.2 missed, -0.182 | 116.8 missed, 55.3, -0.356 | 116.6 missed, 55.6, 0.007 |
| 15 S | stopped in routing, 1,102 at 37 | stopped, 254 at 51 | stopped, 2,304 at 24 | stopped, 1,502 at 60 |
| 16 B | 122.2 missed, 56.4, 0.514 | diverged, 3,811 at 71 | 819 overused at 160, stopped | diverged, 3,340 at 70 |
| 16 C | legaliser did not finish | legaliser did not finish | legaliser did not finish | legaliser did not finish |

## Run 13, commit e1ace5a: run 10 A again, and release 2.0's floorplan

The RTL of run 10 (b312a5a) with a comment changed.

* A, the scheduler's box above the strip (x 27 to 56, y 33 to 67): seeds 1
  to 3 gave run 10 A's figures exactly (eth_clk 107.85, 112.22 and 107.25
  MHz). Seed 4 diverged again (974 overused wires at iteration 41) and was
  stopped.
* M, release 2.0's floorplan as on main: seed 1 met every clock (core_clk
  55.1, eth_clk 130.2 MHz) with no routed margin failing, the worst being the
  trace's eth port reset at 0.022 ns. Seeds 2 to 4 diverged (1,235, 1,999 and
  2,317 overused wires at iterations 54, 31 and 60) and were stopped.

Run 10 A's worst eth_clk path, read again on seed 1, is not the buffer's
address but the writer's move decision: from the writer's move state at x
114 (beside the SDRAM sequencer) through a LUT at x 100 and 3.59 ns of wire
to x 39, then four LUTs into the pair register at x 36, which the placer put
beside the chunk buffer's 128 data outputs. 1.29 ns of logic and 7.98 ns of
wire. The writer's control and its word registers are pulled apart by the
sequencer on one side and the buffer on the other.

Router2's heat map was taken on A's seed 4 only; the seeds of M, of run 14
S and of run 16 B that diverged have their overuse counts above and no map.
The heat map of A's seed 4 (iterations 10 to 41) put half of the
overuse in x 36 to 51, y 32 to 47, at the bottom of the scheduler's box, on
general wires of every span. The nets with most overuse were the scheduler's
`gather_state` and the four segmenters' builder outputs into it
(`core.channel[*].builder`), then the queue's data. Wherever the box goes,
the scheduler's gather of the four channels is where router2 runs short.

The reset recoveries that failed on A (`clocks.control_rst_n`,
`clocks.eth_domain.rst_n`, `clocks.link_domain.rst_n`) start from registers
that the placer put at y 83 to 86, the bottom of the `resets` box, with the
scheduler's box taking the rows above them. Their sinks sit at x 30 to 101,
y 6 to 50.

## Run 14: the chunk buffer's address register, and `-cmp2softlogic`

The chunk buffer's read address registered beside each bank, alone, with
the A floorplan (`R`), and with `synth_ecp5 -cmp2softlogic` as well (`S`),
which maps comparisons with a constant to LUTs instead of carry chains: 458
fewer `CCU2C` and 250 fewer LUT4s, about 1,170 LUTs of the device in all.
R's placer ran more slowly than the others, and R was stopped to make room
for run 15 before it routed. S diverged on seeds 1, 2 and 4 (least overuse
1,611, 557 and 293 wires, rising to about 2,000), and seed 3 held between 9
and 35 overused wires from iteration 87 until the time limit stopped it at
iteration 144.

## Run 15, commit f2a4e56: the writer's word loads decided a cycle ahead

Run 13's eth_clk path put into the RTL: the writer decides in registers of
their own, a cycle ahead, whether its word registers load the header, take
the next pair or shift. The chunk buffer's address register of run 14 is
kept. Release 2.0's floorplan (`M`), and the same with `-cmp2softlogic`.

On M all four seeds routed, in 9.6 to 13.5 minutes of router2. Seed 1 meets
every clock with no routed margin failing (table above). Seed 4 meets every
clock but eth_clk. Seeds 2 and 3 fail a reset recovery each, and seed 2
misses core_clk.

```
seed 1: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.506, reset removal 0.256, crossing data 12.505, hold inside clocks 0.017, block RAM ports 12.104; 0 failed
seed 2: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery -0.182, reset removal 0.411, crossing data 12.630, hold inside clocks 0.017, block RAM ports 12.104; 1 failed
seed 3: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery -0.356, reset removal 0.428, crossing data 11.992, hold inside clocks 0.017, block RAM ports 12.104; 1 failed
seed 4: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.007, reset removal 0.471, crossing data 11.530, hold inside clocks 0.017, block RAM ports 12.104; 0 failed
seed 2: clocks.eth_domain.rst_n_TRELLIS_FF_Q                     eth_clk        99      -0.182      2.412  FAIL negative margin
seed 3: clocks.control_rst_n_TRELLIS_FF_Q                        eth_clk       403      -0.356      2.016  FAIL negative margin
```

The eth_clk paths that miss are each in a different unit, and each is long
in wire, not in logic:

* seed 2 (122.4 MHz): the MDIO master in the `ethernet` box, six LUTs, 1.48
  ns of logic and 6.69 ns of wire;
* seed 3 (116.8 MHz): the trace's command FIFO, from its read pointer at x
  122, y 6 to its LUT RAM at x 116, y 17, 6.35 ns of wire for 17 tiles, a
  detour around the crowded corner by the SDRAM command pins;
* seed 4 (116.6 MHz): the transmitter `tx0`'s byte selection in the
  `ethernet` box, with a carry chain.

core_clk's worst path on every seed is the trace's chunk builder, 2.65 to
3.23 ns of logic and 14.7 to 17.2 ns of wire. The recovery failures start
from `clocks.eth_domain.rst_n` at x 26, y 86 on seed 2, at the bottom of the
`resets` box again, and from `clocks.control_rst_n` on seed 3, whose sinks
in the control register crossing span x 32 to 64.

With `-cmp2softlogic`, the placer's estimate of core_clk fell to 36.9 to
37.3 MHz on all four seeds, against 50.5 to 56.9 without it: the constant
comparisons of the core are on its critical paths, where a carry chain is
faster than the LUTs that replace it. The four seeds were stopped in
routing, and the option is not used.

Utilization on seed 1: 66,306 of 83,640 LUTs, 38,295 flip-flops, 179 of 208
block RAMs. The release run on 8a69854 placed the same netlist the same way, and its picture `runs/release-8a69854-seed1.png` is this seed's.

## Run 16: reset relays, and a smaller `resets` box

Two changes on run 15, each acting on its recovery failures:

* B: the SDRAM controller's and the trace's eth domain reset and the trace's
  eth port reset each pass a relay stage in a box mid-way, x 60 to 80, y 28
  to 40, because their sources in the `resets` box lie about 120 tiles from
  the far corner. Seed 1 routed and missed eth_clk at 122.2 MHz, in the
  SDRAM sequencer's command decision by its pins (ten LUTs, 2.02 ns of logic
  and 6.17 ns of wire), with every reset in hand (worst recovery 0.514 ns).
  Seeds 2 and 4 diverged (least overuse 228 and 248 wires, rising past
  3,300), and seed 3 held between 14 and 819 overused wires up to iteration
  160. They were stopped, and the relays are not kept.
* C: B with the `resets` box cut to y 43 to 60, so that the controller's
  registers cannot go to the bottom rows. The placer's strict legaliser did
  not finish in 20 minutes on any seed, and the run was stopped.

## What is released

Run 15 M is the only floorplan and RTL of these runs with two seeds that
meet the bar with eth_clk waived: seed 1 meets every clock with no routed
margin failing, and seed 4 meets every clock but eth_clk with no routed
margin failing. Seed 3 meets it too, because the waiver passes over
eth_clk's routed margin failures as well. Commit 8a69854 makes seed 1 the
committed seed, and `make release WAIVE=eth_clk` ran on it
(`runs/release-8a69854.md`). Its synthesis gave a netlist byte for byte
equal to run 15's, and its four seeds gave run 15's figures.

What stops the bar without a waiver:

* Router2 runs short where the four channels' builder outputs converge on
  the link scheduler's gather state, wherever its box goes. Every change of
  RTL moves that congestion from seed to seed: run 15 routed all four seeds,
  run 16 B, with two more flip-flops, one of four.
* The eth_clk paths that miss are each in a different unit (MDIO master,
  transmitter, command FIFO, SDRAM sequencer), so no one RTL change removes
  the miss; on the seeds that miss, wire delay in crowded corners takes 6 to
  8 ns of the 8 ns cycle.
* The reset controller's registers go to the bottom of the `resets` box on
  some seeds, and a box small enough to stop that left the legaliser stuck.

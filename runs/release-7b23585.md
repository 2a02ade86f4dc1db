# Release of commit 7b23585

We ran `make release` (`SEED=3`, `WAIVE=eth_clk`) on commit 7b23585 from an empty build folder. The release failed at seeds. The steps took 51 min 21 s of wall time in all.

| Step | Command | Result | Wall time | Record |
|---|---|---|---|---|
| test | `make test JOBS=12` | pass | 6 min 20 s | `build/release/test.log` |
| seeds | `make seeds` | FAIL, exit 1 | 45 min 1 s | `build/pnr-1` to `build/pnr-4`, `build/release/seeds.log` |
| rate | | not run | | |
| rate-drift | | not run | | |
| sim-long | | not run | | |
| coverage | | not run | | |
| netlist-smoke | | not run | | |
| four-state | | not run | | |
| model | | not run | | |
| flash-image | | not run | | |

## Place and route

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.0 | none | none | 48.5, missed | 52.4 |
| eth_clk | 125.0 | none | none | 125.9 | 100.5, missed |
| link_clk | 125.0 | none | none | 151.4 | 157.2 |
| rgmii0_rxc | 125.0 | none | none | 134.5 | 147.3 |
| rgmii1_rxc | 125.0 | none | none | 150.5 | 144.4 |
| usb_clkout | 60.0 | none | none | 73.0 | 73.8 |

Routed margins, worst of each seed (`build/pnr-<seed>/margins.txt`):

```
seed 1: none, no routed report, no routed margins, no crossing delays
seed 2: none, no routed report, no routed margins, no crossing delays
seed 3: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 1.160, reset removal 0.272, crossing data 12.340, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
seed 4: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.853, reset removal 0.253, crossing data 12.640, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
```

```
seed 1: not met: no routed report, no routed margins, no crossing delays
seed 2: not met: no routed report, no routed margins, no crossing delays
seed 3 (committed): not met: core_clk missed
seed 4: met but for the waived eth_clk
release bar (seed 3 and one other, waiving eth_clk): NOT MET, other seeds meeting it: 4
```

The release went on past eth_clk only because `WAIVE` named it. It is not met, with the figures above, as the README's known issues list.

Utilization on seed 3:

| Cell | Used | Available |
|---|---|---|
| TRELLIS_COMB | 60,089 | 83,640 |
| TRELLIS_FF | 36,235 | 83,640 |
| DP16KD | 181 | 208 |
| MULT18X18D | 28 | 156 |
| TRELLIS_IO | 116 | 365 |

## CI set

```
documents: 9 passed, 0 failed
reference model unit tests: 78 passed, 0 failed
planted faults: 11 passed, 0 failed
short set: 67 passed, 0 failed
unit testbenches: 15 passed, 0 failed
```

## Failed at seeds

```
Info:     iter=334 wires=1235379 overused=8878 overuse=8991 archfail=NA
make[3]: *** [Makefile:85: pnr] Error 1
make[3]: Leaving directory '/work/rel'
make[2]: *** [Makefile:93: pnr-seed-1] Error 2
make[2]: Leaving directory '/work/rel'
make[1]: *** [Makefile:90: seeds] Error 2
make[1]: Leaving directory '/work/rel'
make seeds exit 2
```

Not run: rate, rate-drift, sim-long, coverage, netlist-smoke, four-state, model, flash-image.

## Why the seeds step failed

The committed seed missed core_clk by 3%, and seed 4, which met it, missed
eth_clk (waived). Seeds 1 and 2 were stopped by the 45-minute limit: seed 1's
router2 came down to 58 overused wires at iteration 166 and then diverged
(8,878 at iteration 334), and seed 2's placer stopped improving in its
refinement after iteration 5.

The worst core_clk path of seed 3 is the link scheduler's earliest-deadline
pick, from a holding register of channel 3 through the deadline comparison
and the chosen descriptor into the deadline register, 3.79 ns of logic and
16.84 ns of wire:

```
clk-to-q 0.40 0.40 Source core.scheduler.slot[3]_TRELLIS_FF_Q_88.Q
routing  5.71 6.10 Net core.scheduler.due[4] (50,26) -> (51,26)
routing  3.33 12.96 Net core.scheduler.winner_..._A1 (54,24) ->
routing  3.56 19.57 Net core.scheduler.chosen[187] (51,33) ->
setup    0.00 20.64 Source core.scheduler.deadline_TRELLIS_FF_Q_10.DI
```

The same path met at 50.3 to 51.6 MHz on the three seeds of the release run
on 6fdd84a, whose core RTL differs from this commit's only in the channel
register decode of offset 0x00D. It is a placement spread, not a new path.
eth_clk met on seed 3 for the first time (125.9 MHz); its worst path on seed
4 is again the trace chunk builder, 2.02 ns of logic and 7.94 ns of wire.

Every routed margin held on seeds 3 and 4. The placement picture of seed 3 is
`runs/release-7b23585-seed3.png`.

The other steps were then run on the same commit with `make release
STEPS="rate rate-drift sim-long coverage netlist-smoke four-state model
flash-image" SEED=4 WAIVE=eth_clk`, which is no release. Its summary is in
`runs/release-7b23585-steps.md`. The flash image step used seed 4's routed
configuration from the seeds step above, copied back into the emptied build
folder.

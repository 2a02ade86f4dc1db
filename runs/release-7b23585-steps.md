# Steps after the seeds, commit 7b23585

We ran `make release` (`SEED=4`, `WAIVE=eth_clk`) on commit 7b23585 from an empty build folder. The release passed the steps it ran, which is no release. The steps took 1 h 17 min of wall time in all.

| Step | Command | Result | Wall time | Record |
|---|---|---|---|---|
| rate | `make rate JOBS=12 RECORDS=/work/rel/build/release/rate` | pass | 11 min 34 s | `build/release/rate/rate-*.md` |
| rate-drift | `make rate-drift JOBS=12` | pass | 12 min 22 s | `build/release/rate-drift.log` |
| sim-long | `make sim-long JOBS=12` | pass | 2 min 51 s | `build/release/sim-long.log` |
| coverage | `make coverage JOBS=12` | pass | 2 min 12 s | `build/release/coverage.log` |
| netlist-smoke | `make netlist-smoke` | pass | 36 min 45 s | `build/release/netlist-smoke.log` |
| four-state | `make four-state` | pass | 6 min 12 s | `build/release/four-state.log` |
| model | `make model` | pass | 4 min 33 s | `build/release/model.log` |
| flash-image | `make flash-image SEED=4` | pass | 1 min 3 s | `build/release/flash-image.log` |

## Rate runs

| Run | Verdict | Testbench result |
|---|---|---|
| dr6-50k | PASS all checks | PASS dr6-50k: 119.426 ms in 624 s, checked, 20608 packets, 26165888 payload bytes, 30462 frames rebuilt, 109.620 us to spare at the pins, 0 of 1 segments ahead |
| dr6-25k | PASS all checks | PASS dr6-25k: 119.488 ms in 629 s, checked, 37440 packets, 26187840 payload bytes, 30554 frames rebuilt, 67.424 us to spare at the pins, 0 of 1 segments ahead |
| dr10 | PASS all checks | PASS dr10: 119.921 ms in 652 s, checked, 349872 packets, 26187120 payload bytes, 30584 frames rebuilt, 35.244 us to spare at the pins, 0 of 98 segments ahead |
| dr4 | PASS all checks | PASS dr4: 117.670 ms in 620 s, checked, 76295 packets, 25704115 payload bytes, 30052 frames rebuilt, 20.704 us to spare at the pins, 1 of 7 segments ahead |
| r1 | PASS all checks | PASS r1: 119.145 ms in 624 s, checked, 15687 packets, 26142510 payload bytes, 30380 frames rebuilt, 106.084 us to spare at the pins, 0 of 1 segments ahead |
| overload | PASS as expected | FAIL overload: flow 16 port 0 frame due at 6301.744 us was dropped or never rebuilt (2 failures, 25.084 ms in 113 s) |

The overload run must fail, and its verdict says whether it did. The records stay in the build folder and are not committed by the release.

## Drift run

```
PASS drift K=9 Ncp=128 Nfft=2048: 100002 frame starts, 100002 packets, far-end distance spread 180 units (0.70 core cycles)
PASS skewed period caught: drift K=9 Ncp=128 Nfft=2048: 202 frame starts, 202 packets, far-end distance spread 308 units (1.20 core cycles)
30 passed, 0 failed
```

## Long set

```
12 passed, 0 failed
```

## Coverage

```
96.3% (5021 of 5212 lines)
```

## Netlist smoke test

```
PASS short_frames: 1.812 ms in 244 s, checked, 36 packets, 24108 payload bytes, 300 frames rebuilt, 130.444 us to spare at the pins, 0 of 3 segments ahead
```

## Four-state run

```
reset ended at 1002.076 us
PASS four_state: no unknown output from 1002.076 to 1062.076 us, 15076 checks, 4 frames per port, 25 host response bytes (334 s)
```

## Murphi models

```
messages: 19,996,990 states, 89,691,363 rules fired, 60 s of search, 60 s in all
flow_queue: 953,277 states, 2,043,837 rules fired, 15 s of search, 15 s in all
13 planted faults caught
```

## Flash image

```
main           at 0x000000: 2347279 bytes, 9 rewritten, next 0x300000
fallback       at 0x300000: 1930039 bytes, 9 rewritten, next 0x600000
fallback copy  at 0x600000: 1930039 bytes, 3 rewritten, next 0x000000
jump command   at 0xffff00: golden image at 0x300000
flash_layout: build/flash/flash.img matches the layout
```

Not run here: test and seeds, which the release run on the same commit ran
(`runs/release-7b23585.md`). That run stopped at the seeds, and this one
emptied the build folder again before its first step. The flash image step
found seed 4's routed configuration because it was copied back from the
seeds step into the emptied folder; seed 4 misses eth_clk (waived) and meets
every other clock. The netlist smoke test took 36 min on a machine shared
with the other steps and a CI run.

# Release of commit d1963a1

We ran `make release` (`SEED=3`, `WAIVE=eth_clk`) on commit d1963a1 from an empty build folder. The release passed, with eth_clk waived as missed. The steps took 1 h 38 min of wall time in all.

| Step | Command | Result | Wall time | Record |
|---|---|---|---|---|
| test | `make test JOBS=12` | pass | 6 min 19 s | `build/release/test.log` |
| seeds | `make seeds` | pass | 13 min 47 s | `build/pnr-1` to `build/pnr-4`, `build/release/seeds.log` |
| rate | `make rate JOBS=12 RECORDS=build/release/rate` | pass | 11 min 39 s | `build/release/rate/rate-*.md` |
| rate-drift | `make rate-drift JOBS=12` | pass | 14 min 39 s | `build/release/rate-drift.log` |
| sim-long | `make sim-long JOBS=12` | pass | 3 min 3 s | `build/release/sim-long.log` |
| coverage | `make coverage JOBS=12` | pass | 2 min 23 s | `build/release/coverage.log` |
| netlist-smoke | `make netlist-smoke` | pass | 35 min 59 s | `build/release/netlist-smoke.log` |
| four-state | `make four-state` | pass | 5 min 15 s | `build/release/four-state.log` |
| model | `make model` | pass | 4 min 44 s | `build/release/model.log` |
| flash-image | `make flash-image SEED=3` | pass | 1 min 7 s | `build/release/flash-image.log` |

## Place and route

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.0 | 59.2 | 58.9 | 61.8 | 53.5 |
| eth_clk | 125.0 | 109.5, missed | 115.9, missed | 112.4, missed | 97.7, missed |
| link_clk | 125.0 | 152.9 | 146.2 | 146.2 | 134.6 |
| rgmii0_rxc | 125.0 | 155.2 | 151.4 | 138.5 | 154.7 |
| rgmii1_rxc | 125.0 | 157.9 | 131.9 | 163.3 | 144.4 |
| usb_clkout | 60.0 | 71.3 | 70.3 | 74.2 | 74.0 |

Routed margins, worst of each seed (`build/pnr-<seed>/margins.txt`):

```
seed 1: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.249, reset removal 0.256, crossing data 11.987, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
seed 2: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.843, reset removal 0.421, crossing data 12.134, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
seed 3: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 1.285, reset removal 0.419, crossing data 12.776, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
seed 4: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.726, reset removal 0.285, crossing data 12.548, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
```

```
seed 1: met but for the waived eth_clk
seed 2: met but for the waived eth_clk
seed 3 (committed): met but for the waived eth_clk
seed 4: met but for the waived eth_clk
release bar (seed 3 and one other, waiving eth_clk): met, other seeds meeting it: 1, 2, 4
```

The release went on past eth_clk only because `WAIVE` named it. It is not met, with the figures above, as the README's known issues list.

Utilization on seed 3:

| Cell | Used | Available |
|---|---|---|
| TRELLIS_COMB | 60,205 | 83,640 |
| TRELLIS_FF | 36,458 | 83,640 |
| DP16KD | 181 | 208 |
| MULT18X18D | 28 | 156 |
| TRELLIS_IO | 116 | 365 |

## Rate runs

| Run | Verdict | Testbench result |
|---|---|---|
| dr6-50k | PASS all checks | PASS dr6-50k: 119.426 ms in 669 s, checked, 20608 packets, 26165888 payload bytes, 30462 frames rebuilt, 109.620 us to spare at the pins, 0 of 1 segments ahead |
| dr6-25k | PASS all checks | PASS dr6-25k: 119.488 ms in 680 s, checked, 37440 packets, 26187840 payload bytes, 30554 frames rebuilt, 67.424 us to spare at the pins, 0 of 1 segments ahead |
| dr10 | PASS all checks | PASS dr10: 119.921 ms in 681 s, checked, 349872 packets, 26187120 payload bytes, 30584 frames rebuilt, 35.244 us to spare at the pins, 0 of 98 segments ahead |
| dr4 | PASS all checks | PASS dr4: 117.670 ms in 678 s, checked, 76295 packets, 25704115 payload bytes, 30052 frames rebuilt, 20.704 us to spare at the pins, 1 of 7 segments ahead |
| r1 | PASS all checks | PASS r1: 119.145 ms in 652 s, checked, 15687 packets, 26142510 payload bytes, 30380 frames rebuilt, 106.084 us to spare at the pins, 0 of 1 segments ahead |
| overload | PASS as expected | FAIL overload: flow 16 port 0 frame due at 6301.744 us was dropped or never rebuilt (2 failures, 25.084 ms in 98 s) |

The overload run must fail, and its verdict says whether it did. The records stay in the build folder and are not committed by the release.

## CI set

```
documents: 9 passed, 0 failed
reference model unit tests: 78 passed, 0 failed
planted faults: 11 passed, 0 failed
short set: 67 passed, 0 failed
unit testbenches: 15 passed, 0 failed
```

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
96.4% (5057 of 5248 lines)
```

## Netlist smoke test

```
PASS short_frames: 1.812 ms in 199 s, checked, 36 packets, 24108 payload bytes, 300 frames rebuilt, 130.444 us to spare at the pins, 0 of 3 segments ahead
```

## Four-state run

```
reset ended at 1002.076 us
PASS four_state: no unknown output from 1002.076 to 1062.076 us, 15076 checks, 4 frames per port, 25 host response bytes (287 s)
```

## Murphi models

```
messages: 19,996,990 states, 89,691,363 rules fired, 58 s of search, 59 s in all
flow_queue: 953,277 states, 2,043,837 rules fired, 14 s of search, 14 s in all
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

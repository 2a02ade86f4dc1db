# Release of commit 4f789b7

We ran `make release` (`SEED=2`) on commit 4f789b7 from an empty build folder. The release passed. The steps took 2 h 6 min of wall time in all.

| Step | Command | Result | Wall time | Record |
|---|---|---|---|---|
| test | `make test JOBS=12` | pass | 10 min 48 s | `build/release/test.log` |
| seeds | `make seeds` | pass | 23 min 7 s | `build/pnr-1` to `build/pnr-4`, `build/release/seeds.log` |
| rate | `make rate JOBS=12 RECORDS=build/release/rate` | pass | 18 min 19 s | `build/release/rate/rate-*.md` |
| rate-drift | `make rate-drift JOBS=12` | pass | 14 min 15 s | `build/release/rate-drift.log` |
| sim-long | `make sim-long JOBS=12` | pass | 4 min 2 s | `build/release/sim-long.log` |
| coverage | `make coverage JOBS=12` | pass | 3 min 58 s | `build/release/coverage.log` |
| netlist-smoke | `make netlist-smoke` | pass | 34 min 50 s | `build/release/netlist-smoke.log` |
| four-state | `make four-state` | pass | 9 min 59 s | `build/release/four-state.log` |
| model | `make model` | pass | 5 min 41 s | `build/release/model.log` |
| flash-image | `make flash-image SEED=2` | pass | 1 min 17 s | `build/release/flash-image.log` |

## Place and route

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.0 | 68.4 | 65.4 | 64.0 | 69.1 |
| eth_clk | 125.0 | 130.7 | 152.6 | 143.0 | 126.4 |
| link_clk | 125.0 | 172.7 | 186.5 | 185.8 | 183.5 |
| rgmii0_rxc | 125.0 | 189.1 | 166.5 | 184.6 | 185.6 |
| rgmii1_rxc | 125.0 | 188.6 | 179.6 | 178.0 | 179.3 |
| usb_clkout | 60.0 | 95.5 | 98.0 | 88.9 | 87.7 |

Routed margins, worst of each seed (`build/pnr-<seed>/margins.txt`):

```
seed 1: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.049, reset removal 0.438, crossing data 12.372, hold inside clocks 0.059, block RAM ports 12.104; 0 failed
seed 2: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 1.149, reset removal 0.256, crossing data 12.424, hold inside clocks 0.017, block RAM ports 12.104; 0 failed
seed 3: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery 0.966, reset removal 0.272, crossing data 12.311, hold inside clocks 0.017, block RAM ports 12.104; 0 failed
seed 4: worst margins in ns: input setup 0.669, input hold 0.679, reset recovery -0.129, reset removal 0.421, crossing data 12.407, hold inside clocks 0.059, block RAM ports 12.104; 1 failed
```

Routed margin failures:

```
seed 4: clocks.eth_domain.rst_n_TRELLIS_FF_Q                     eth_clk        99      -0.129      2.466  FAIL negative margin
```

```
seed 1: every clock met, no routed margin failed
seed 2 (committed): every clock met, no routed margin failed
seed 3: every clock met, no routed margin failed
seed 4: not met: 1 routed margin failures
release bar (seed 2 and one other): met, other seeds meeting it: 1, 3
```

Utilization on seed 2:

| Cell | Used | Available |
|---|---|---|
| TRELLIS_COMB | 66,577 | 83,640 |
| TRELLIS_FF | 38,311 | 83,640 |
| DP16KD | 179 | 208 |
| MULT18X18D | 28 | 156 |
| TRELLIS_IO | 116 | 365 |

## Rate runs

| Run | Verdict | Testbench result |
|---|---|---|
| dr6-50k | PASS all checks | PASS dr6-50k: 120.052 ms in 1051 s, checked, 20608 packets, 26165888 payload bytes, 30462 frames rebuilt, 109.620 us to spare at the pins, 0 of 1 segments ahead |
| dr6-25k | PASS all checks | PASS dr6-25k: 120.088 ms in 1036 s, checked, 37440 packets, 26187840 payload bytes, 30554 frames rebuilt, 67.424 us to spare at the pins, 0 of 1 segments ahead |
| dr10 | PASS all checks | PASS dr10: 120.531 ms in 1073 s, checked, 349872 packets, 26187120 payload bytes, 30584 frames rebuilt, 35.248 us to spare at the pins, 0 of 98 segments ahead |
| profile-mix | PASS all checks | PASS profile-mix: 120.995 ms in 1079 s, checked, 351648 packets, 26167584 payload bytes, 30584 frames rebuilt, 37.308 us to spare at the pins, 0 of 99 segments ahead |
| dr4 | PASS all checks | PASS dr4: 118.231 ms in 1045 s, checked, 76295 packets, 25704115 payload bytes, 30052 frames rebuilt, 20.704 us to spare at the pins, 1 of 7 segments ahead |
| r1 | PASS all checks | PASS r1: 119.761 ms in 1063 s, checked, 15687 packets, 26142510 payload bytes, 30380 frames rebuilt, 106.084 us to spare at the pins, 0 of 1 segments ahead |
| trace-105 | PASS all checks | PASS trace-105: 120.511 ms in 1070 s, checked, 250000 packets, 26250000 payload bytes, 30502 frames rebuilt, 72.300 us to spare at the pins, 0 of 125 segments ahead |
| trace-75 | PASS all checks | PASS trace-75: 120.360 ms in 1074 s, checked, 348768 packets, 26157600 payload bytes, 30552 frames rebuilt, 31.012 us to spare at the pins, 0 of 125 segments ahead |
| overload | PASS as expected | FAIL overload: flow 16 port 0 frame due at 6358.596 us was dropped or never rebuilt (2 failures, 25.660 ms in 161 s) |

The overload run must fail, and its verdict says whether it did. The records stay in the build folder and are not committed by the release.

## CI set

```
documents: 9 passed, 0 failed
reference model unit tests: 87 passed, 0 failed
planted faults: 18 passed, 0 failed
short set: 96 passed, 0 failed
unit testbenches: 17 passed, 0 failed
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
96.5% (5083 of 5266 lines)
```

## Netlist smoke test

```
PASS short_frames: 1.833 ms in 249 s, checked, 36 packets, 24108 payload bytes, 300 frames rebuilt, 130.460 us to spare at the pins, 0 of 3 segments ahead
```

## Four-state run

```
reset ended at 1002.076 us
PASS four_state: no unknown output from 1002.076 to 1062.076 us, 15076 checks, 4 frames per port, 25 host response bytes (426 s)
```

## Murphi models

```
messages: 19,996,990 states, 89,691,363 rules fired, 58 s of search, 59 s in all
flow_queue: 953,277 states, 2,043,837 rules fired, 15 s of search, 15 s in all
13 planted faults caught
```

## Flash image

```
main           at 0x000000: 2342643 bytes, 9 rewritten, next 0x300000
fallback       at 0x300000: 1930039 bytes, 9 rewritten, next 0x600000
fallback copy  at 0x600000: 1930039 bytes, 3 rewritten, next 0x000000
jump command   at 0xffff00: golden image at 0x300000
flash_layout: build/flash/flash.img matches the layout
```

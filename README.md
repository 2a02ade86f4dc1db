# ilsan-ofdma upstream minislot packer

A DOCSIS 3.1/4.0 cable-modem upstream minislot packer, built as a pre-silicon
prototype on an LFE5U-85F-8BG381. Two RGMII gigabit ports feed 64 service
flows. The host writes grants and tables over a USB FIFO bridge, and the
packer fills each grant with exactly its capacity, as segments cut into LDPC
codeword payloads, which leave on a seven-pair LVDS link. A trace of every
part's packing plan and output goes into a 512-Mbit SDR SDRAM, which the host
reads back over the bridge. The ports send PAUSE when the queue fills, an MDIO
master reaches the PHYs, and the host can rewrite the configuration flash,
which also holds a fallback image. The packer core is ASIC RTL in
SystemVerilog that also builds for the FPGA.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | units, rates, sizes, table set, special cases, what a domain reset does, hold analysis, flash layout, ASIC build |
| `doc/interface.rst` | formats, host protocol, tables, registers, trace records, where requests meet |
| `doc/pins.rst` | pin, bank and I/O standard of every port, interface timing budgets |
| `doc/clocks.rst` | clock plan (sources, PLL settings, networks, insertion delays, relations), reset plan (power-up, release order, reset tree, routed recovery and removal), every clock crossing with its synchronizer and routed bound |
| `doc/floorplan.rst` | regions and why each sits where it does, utilization by region and for the device, placement picture |
| `doc/design_review.rst` | faults found in the plan and while building, fixes and their tests |
| `doc/cases.rst` | the case-file format of `tests/cases/` |
| `doc/models.rst` | the Murphi models |
| `doc/testbench.rst` | the top-level testbench, its models and checks, the rate runs |

## Build and test

The test command, which CI runs, is

    make test

It checks the documents, the generated tables of the hand-off documents, the
pin plan, and the register map and ports of the RTL against the interface,
runs the reference model's unit tests, the tests of the timing
parser, of the routed margin check, of the hand-off table writer and of the
release summary writer, and the hold probe, lints the core in the FPGA and
ASIC builds and the whole top
level, runs seventeen unit testbenches
and the short top-level set in Verilator against the reference model,
synthesizes and packs the whole design and the fallback image, synthesizes
the core generically with the ASIC wrappers, and plants the faults of
`tests/faults/table.csv` to see each caught. Other targets, run outside CI:

| Target | Does |
|---|---|
| `make pnr SEED=n`, `make seeds` | full place and route on one seed (2, the committed seed, unless given), or on seeds 1 to 4 side by side, each with its routed delay checks |
| `make ooc` | out-of-context timing of the core units |
| `make sim-long` | the long testbench set |
| `make coverage` | RTL line coverage of the short set |
| `make rate` | the full-length rate runs, each writing `runs/rate-<name>.md` |
| `make rate-drift` | the 100,000-frame drift run of the timebase and framer |
| `make model` | the Murphi models (Debian package `rumur`) |
| `make flash-image SEED=n` | both bitstreams and the combined flash image, with its layout check |
| `make order-fault` | the earliest-deadline-first check against a planted fault |
| `make netlist-smoke` | `short_frames` of the top-level testbench on the synthesized netlist |
| `make four-state` | the whole RTL in Icarus with X kept and host traffic through the bridge, no control output unknown after reset |
| `make handoff-tables SEED=n PICTURE=runs/<record>-seed<n>.png` | the run-dependent tables of `doc/clocks.rst` and `doc/floorplan.rst` (`doc/generated/`) from `build/pnr-<n>` |
| `make release` | every run that a release needs, from an empty build folder, with its summary |

`build/` holds every output and can be a link to a cache folder.

## Release

A release needs the full-size runs from a clean checkout. `make release`
(`scripts/release.sh`) empties the build folder and runs, in this order:
`make test`, `make seeds`, `make rate`, `make rate-drift`, `make sim-long`,
`make coverage` (at least 90% of the RTL lines), `make netlist-smoke`,
`make four-state`, `make model` and `make flash-image` on the committed
seed. It stops at the first step that fails. The four seeds are placed and
routed side by side, and a seed that misses timing does not stop the others.
The seeds pass when every clock meets and no routed margin fails on the
committed seed and on at least one of the other three.

`scripts/release_summary.py` then writes `runs/release-<commit>.md` with each
step's result, wall time and key figures: the Fmax of every clock on every
seed, the worst routed margins, the utilization, the rate run verdicts, the
long set's counts, the coverage, the netlist smoke and four-state results,
the Murphi state counts and times and the flash layout check. The step logs
stay in `build/release/`, and so do the rate run records, because the
release must leave the checkout as it found it. The writer fails on a step
output that it cannot parse, and `make release-test` tries it on stub
outputs, among them a damaged copy of each.

A checkout with local changes is refused unless `FORCE=1` is given, and the
summary then names the commit "plus local changes". A clock that the known
issues below list as missed fails the release unless it is waived by name
(`WAIVE=<clock>`, as releases 1.0 to 2.2 waived eth_clk), which also passes
over that clock's routed margin failures. A clock that the known issues do
not list cannot be waived. The summary then states the miss with its
figures.
Every other failure stops the release. `DRY_RUN=1` prints the commands, and
`STEPS="test four-state"` runs a subset, whose summary goes to
`build/release/summary.md` because it is no release.

## Status

Release 2.3 is commit 4f789b7, the latest release. `make release` ran on it
from a clean checkout, with no clock waived, and passed every step in
2 h 6 min (`runs/release-4f789b7.md`, placement picture
`runs/release-4f789b7-seed2.png`). Every clock meets on all four seeds. The
committed seed 2 and seeds 1 and 3 have no routed margin failing, with
eth_clk at 152.6, 130.7 and 143.0 MHz and core_clk at 65.4, 68.4 and 64.0
MHz. Seed 4 fails the eth domain reset's recovery by 0.129 ns. The release
bar without a waiver is met, which no earlier release did.

Release 2.3 mends the stop-mode trace admission, which counted a chunk being
written both against the ring's room and as a busy slot of the capture
buffer (design review row S-28, `runs/design-fault-abfc8ff.md`). A
stop-mode ring of N chunks now takes N - 1 chunks before it loses a part,
with no part lost early. The design was placed and routed anew, so there is
no ECO script or patch. On the new netlist router2 diverged on seven of
eight seeds, so `scripts/pnr.sh` now routes with router1, which routed the
same placements of seeds 1 to 4 in 8 to 10 minutes each
(`runs/pnr-full-19.md`). The committed seed is 2 (`SEED` in the
`Makefile`). It was 4 in release 2.2, 1 in release 2.1, 2 in release 2.0
and 3 up to release 1.0. `.ci/run` on a clean clone of 4f789b7 with an empty
HOME passed in 10 min 40 s while the release ran beside it.

Release 2.2 (commit f57d280) is the previous release, made with eth_clk
waived. It mended five faults of release 2.1's RTL, each with a test that
fails on the old RTL (design review rows S-23 to S-27,
`runs/design-faults-f90fa9d.md`). A channel that had no grant for 32,768
frames no longer refuses every grant and ACTIVATE for the next 32,768, the
core's command port takes nothing in reset, bit 1 of 0xB007 shows a
stop-mode ring that can take no more parts, the frame header's count
survives a lost receive clock, and a part that waits through a re-arm
takes the new timebase's deadline. The design was placed and routed anew
for them, so there is no ECO script or patch. The documents also state the core's
register handshake and twelve other points that they had left open.

Release 2.1 (commit 8a69854) added to release
2.0 every memory of the core behind a wrapper, the chunk buffer's output and
address registers, the trace writer's word loads decided a cycle ahead, and
the SDRAM sequencer's and the trace's eth port resets split into two stages
each beside their flip-flops. In the checks it added the testbench's bridge
chip at the specification's 35 MB/s, the reference model's flush at a core
reset, the check of every chunk's first record offset read back after a
lap, and a seed-independent drain session in the channel pipeline bench
(design review rows S-15 to S-22).

Release 2 moves every decision of the trace onto `core_clk`, in a reset
domain of its own with register target 0xB, and leaves the eth side only
writing chunks and serving reads in the ring's order. Every grant names one
of two profiles per IUC through a banked row map. A re-enabled channel
refuses grants until it has a start time, the MAC settings survive a lost
receive clock, the bridge queues register answers behind a pending
TRACE_DATA so that the grants behind them go on, and the core's reset
reaches its flip-flops on a global network. Release 2.0 (commit 1768805)
and release 1.0 (commit d1963a1) came before release 2.1.

### Release 2.3, commit 4f789b7 (the latest release)

| Step | Result | Figure |
|---|---|---|
| `make test` | pass | documents 9, model unit tests 87, register map 248 addresses and 116 port bits, planted faults 18 active rows caught (10 more recorded as equivalent), short set 96, unit testbenches 17, all passed |
| `make seeds` | pass, no clock waived | every clock met on seeds 1 to 4; seed 2 (committed) and seeds 1 and 3 with no routed margin failing; core_clk 64.0 to 69.1 MHz, eth_clk 126.4 to 152.6 MHz; seed 4 fails `clocks.eth_domain.rst_n` recovery by 0.129 ns |
| `make rate` | pass | dr6-50k, dr6-25k, dr10, profile-mix, dr4, r1, trace-105 and trace-75 pass every check with the bridge chip at 35 MB/s, every chunk written checked against the model (dr10: 65,845 chunks, 349,872 records, 35.248 us to spare at the pins); the overload run fails as it must |
| DR2-1, trace buffer peak | pass | 391 words at 105-byte parts and 406 at 75-byte parts, admission limit 1,014, no trace part lost (`trace-105`, `trace-75`) |
| `make rate-drift` | pass | spread 0.70 core cycles over 100,002 frames; a skewed period is caught |
| `make sim-long` | pass | 12 of 12 |
| `make coverage` | pass | 96.5% (5,083 of 5,266 lines), bar 90% |
| `make netlist-smoke` | pass | `short_frames` on the netlist with the RTL's figures (130.460 us to spare at the pins) |
| `make four-state` | pass | no control output unknown for 60 us after reset, 15,076 checks, 4 frames per port, 25 host response bytes |
| `make model` | pass | 19,996,990 and 953,277 states without error, 13 planted faults caught |
| `make flash-image SEED=2` | pass | main image, fallback and its copy at 0x000000, 0x300000 and 0x600000, jump command at 0xFFFF00; the layout check passes |

Utilization on seed 2: 66,577 of 83,640 LUTs (80%), 38,311 flip-flops,
179 of 208 EBRs, 28 multipliers, 116 I/O. The hand-off tables
(`doc/generated/`) come from seed 2 of this run, and the committed rate
records (`runs/rate-*.md`) are this run's.

### Release 2.2, commit f57d280 (the previous release)

| Step | Result | Figure |
|---|---|---|
| `make test` | pass | documents 9, model unit tests 87, register map 248 addresses and 116 port bits, planted faults 18 active rows caught (10 more recorded as equivalent), short set 94, unit testbenches 17, all passed |
| `make seeds` | pass, eth_clk waived | seed 4 (committed) meets every clock with no routed margin failing; core_clk 53.2 and 59.2 MHz and eth_clk 125.2 and 132.9 MHz on seeds 3 and 4; seed 3 fails `clocks.eth_domain.rst_n` recovery by 0.285 ns; seeds 1 and 2 diverged in the router and were stopped by hand |
| `make rate` | pass | dr6-50k, dr6-25k, dr10, profile-mix, dr4, r1, trace-105 and trace-75 pass every check with the bridge chip at 35 MB/s, every chunk written checked against the model (dr10: 65,845 chunks, 349,872 records, 35.248 us to spare at the pins); the overload run fails as it must |
| DR2-1, trace buffer peak | pass | 391 words at 105-byte parts and 406 at 75-byte parts, admission limit 1,014, no trace part lost (`trace-105`, `trace-75`) |
| `make rate-drift` | pass | spread 0.70 core cycles over 100,002 frames; a skewed period is caught |
| `make sim-long` | pass | 12 of 12 |
| `make coverage` | pass | 96.5% (5,066 of 5,249 lines), bar 90% |
| `make netlist-smoke` | pass | `short_frames` on the netlist with the RTL's figures (130.460 us to spare at the pins) |
| `make four-state` | pass | no control output unknown for 60 us after reset, 15,076 checks, 4 frames per port, 25 host response bytes |
| `make model` | pass | 19,996,990 and 953,277 states without error, 13 planted faults caught |
| `make flash-image SEED=4` | pass | main image, fallback and its copy at 0x000000, 0x300000 and 0x600000, jump command at 0xFFFF00; the layout check passes |

Utilization on seed 4: 66,427 of 83,640 LUTs (79%), 38,293 flip-flops,
179 of 208 EBRs, 28 multipliers, 116 I/O. The hand-off tables and the
committed rate records were this run's until release 2.3.

### Release 2.1, commit 8a69854

| Step | Result | Figure |
|---|---|---|
| `make test` | pass | documents 9, model unit tests 86, register map 248 addresses and 116 port bits, planted faults 18 active rows caught (10 more recorded as equivalent), short set 90, unit testbenches 16, all passed |
| `make seeds` | pass, eth_clk waived | seed 1 (committed) meets every clock with no routed margin failing; core_clk 51.8, 49.2 (missed), 55.3 and 55.6 MHz on seeds 1 to 4; eth_clk 136.7, 122.4 (missed), 116.8 (missed) and 116.6 (missed) MHz; reset recovery fails on seed 2 (`clocks.eth_domain.rst_n`, -0.182 ns) and seed 3 (`clocks.control_rst_n`, -0.356 ns) |
| `make rate` | pass | dr6-50k, dr6-25k, dr10, profile-mix, dr4, r1, trace-105 and trace-75 pass every check with the bridge chip at 35 MB/s, every chunk written checked against the model (dr10: 65,845 chunks, 349,872 records, 35.248 us to spare at the pins); the overload run fails as it must |
| DR2-1, trace buffer peak | pass | 391 words at 105-byte parts and 406 at 75-byte parts, admission limit 1,014, no trace part lost (`trace-105`, `trace-75`) |
| `make rate-drift` | pass | spread 0.70 core cycles over 100,002 frames; a skewed period is caught |
| `make sim-long` | pass | 12 of 12 |
| `make coverage` | pass | 96.5% (5,054 of 5,237 lines), bar 90% |
| `make netlist-smoke` | pass | `short_frames` on the netlist with the RTL's figures (130.460 us to spare at the pins) |
| `make four-state` | pass | no control output unknown for 60 us after reset, 15,076 checks, 4 frames per port, 25 host response bytes |
| `make model` | pass | 19,996,990 and 953,277 states without error, 13 planted faults caught |
| `make flash-image SEED=1` | pass | main image, fallback and its copy at 0x000000, 0x300000 and 0x600000, jump command at 0xFFFF00; the layout check passes |

Utilization on seed 1: 66,306 of 83,640 LUTs (79%), 38,295 flip-flops,
179 of 208 EBRs, 28 multipliers, 116 I/O. The hand-off tables
(`doc/generated/`) and the committed rate records (`runs/rate-*.md`) came
from this run until release 2.2.

### Release 2.0, commit 1768805

| Step | Result | Figure |
|---|---|---|
| `make test` | pass | documents 9, model unit tests 85, register map 248 addresses and 116 port bits, planted faults 18 active rows caught (10 more recorded as equivalent), short set 83, unit testbenches 16, all passed |
| `make seeds` | pass, eth_clk waived | seed 2 (committed) meets every clock with no routed margin failing; core_clk 53.2, 55.5, 54.9 and 55.2 MHz on seeds 1 to 4; eth_clk 120.3 (missed), 126.1, 121.2 (missed) and 125.5 MHz; eth_clk reset recovery fails on seed 1 (-0.580 ns) and seed 4 (-0.035 ns) |
| `make rate` | pass | dr6-50k, dr6-25k, dr10, profile-mix, dr4, r1, trace-105 and trace-75 pass every check, every chunk written checked against the model; the overload run fails as it must |
| DR2-1, trace buffer peak | pass | 391 words at 105-byte parts (derived 400) and 406 at 75-byte parts (derived 412), admission limit 1,014, no trace part lost (`trace-105`, `trace-75`) |
| `make rate-drift` | pass | spread 0.70 core cycles over 100,002 frames; a skewed period is caught |
| `make sim-long` | pass | 12 of 12 |
| `make coverage` | pass | 96.5% (5,045 of 5,227 lines), bar 90% |
| `make netlist-smoke` | pass | `short_frames` on the netlist with the RTL's figures (130.460 us to spare at the pins) |
| `make four-state` | pass | no control output unknown for 60 us after reset, 15,076 checks, 4 frames per port, 25 host response bytes |
| `make model` | pass | 19,996,990 and 953,277 states without error, 13 planted faults caught |
| `make flash-image SEED=2` | pass | main image, fallback and its copy at 0x000000, 0x300000 and 0x600000, jump command at 0xFFFF00; the layout check passes |

Utilization on seed 2: 66,834 of 83,640 LUTs (80%), 38,118 flip-flops,
179 of 208 EBRs, 28 multipliers, 116 I/O, against 60,205 LUTs and 181 EBRs
in release 1.0. The hand-off tables (`doc/generated/`) came from seed 2 of
this run until release 2.1. The rate records stayed in the release's build
folder.

Release 2 figures outside the release run:

| Item | Figure | From |
|---|---|---|
| Growth of the capacity engines and their tables with the second profile | 2.7% LUTs, 0.4% flip-flops, no EBR, 11% distributed RAM cells (3.6% counting a cell as four LUTs) | `runs/ooc-profile.md`, commit 9f890d9 |
| Changed core units out of context at 66.7 MHz | `channel_pipeline` 88.5 to 91.5 MHz, `grant_intake` 105.6 to 109.6 MHz, seeds 1 to 4 | `runs/ooc-profile.md`, commit 9f890d9 |
| Trace out of context | core side 68.9 to 70.5 MHz against 66.7, eth side 186.5 to 202.8 MHz against 166.7, seeds 1 to 4 | `runs/ooc-trace-core.md`, commit 19bc284 |
| Trace core side out of context, after the release | 75.41 to 76.58 MHz on seeds 1 to 4 against 66.7 (66.33 to 74.34 on 1633c47); the aim of 80 MHz, the room of the least other core unit, is not reached | `runs/ooc-trace-core.md`, rounds 14 and 15, commit 00225e6 |
| Trace eth side out of context, with the chunk buffer's output register | 214.13 to 231.64 MHz on seeds 1 to 4 against 166.7 (189.9 to 196.6 on 1633c47) | `runs/ooc-eth-timing.md`, commit 9ec0c3b |
| Generic ASIC synthesis of the core, every memory through a wrapper | 125,662 cells, 24,936 flip-flops, 37 register-file macros, 109 simple and 16 true dual-port macros (165,772 cells and 37,784 flip-flops before the wrappers, same flow) | `runs/asic-wrappers.md`, commit 7e65cd2 |
| Bridge chip model at 35 MB/s | short and long sets and all nine rate runs pass; the busiest millisecond of dr10, profile-mix and trace-75 at 35.0 to 35.3 MB/s | `runs/bridge-rate.md`, commits fd417dd to 2238ef0 |
| Planted faults with a second seed | every seeded row caught with seed 2, row 20 with seeds 1 to 4 | `runs/fault-seeds.md`, commit dc4aff5 |
| MDIO master out of context at 166.7 MHz | 230.7 to 251.6 MHz, seeds 1 to 4 (196.0 to 209.3 before) | `runs/ooc-ethtx.md`, commit 7fc55d8 |
| Bridge out of context at 80 MHz | usb_clk 131.5 and 127.6 MHz, seeds 1 and 2 | `runs/trace-105-refusals.md`, commit 15162f1 |
| Trace size | 10,382 LUT4s, 4,933 flip-flops, 5 EBRs, 57 RAM cells, against 5,120, 3,598, 7 and 20 before | specification, Trace resources (commits aed0dba and 19bc284) |
| CI on a clean clone with an empty HOME | passed in 7 min 17 s | `.ci/run` on commit 139be75 |
| CI on a clean clone with an empty HOME, after the release | passed in 8 min 23 s | `.ci/run` on commit a8cee65 |

### Release 1.0, commit d1963a1

| Step | Result | Figure |
|---|---|---|
| `make test` | pass | documents 9, model unit tests 78, register map 247 addresses and 116 port bits, planted faults 11, short set 67, unit testbenches 15, all passed |
| `make seeds` | pass, eth_clk waived | every clock but eth_clk met on seeds 1 to 4, core_clk at 59.2, 58.9, 61.8 and 53.5 MHz; eth_clk missed at 109.5, 115.9, 112.4 and 97.7 MHz; no routed margin fails on any seed |
| `make rate` | pass | DR-6 at 50 and 25 kHz, DR-10, DR-4 and R-1 pass every check; the overload run fails as it must |
| `make rate-drift` | pass | spread 0.70 core cycles over 100,002 frames; a skewed period is caught |
| `make sim-long` | pass | 12 of 12 |
| `make coverage` | pass | 96.4% (5,057 of 5,248 lines), bar 90% |
| `make netlist-smoke` | pass | `short_frames` on the netlist with the RTL's figures (130.444 us to spare at the pins) |
| `make four-state` | pass | no control output unknown for 60 us after reset, 15,076 checks, 4 frames per port, 25 host response bytes |
| `make model` | pass | 19,996,990 and 953,277 states without error, 13 planted faults caught |
| `make flash-image SEED=3` | pass | main image, fallback and its copy at 0x000000, 0x300000 and 0x600000, jump command at 0xFFFF00; the layout check passes |

The whole release took 1 h 38 min of wall time. Commit d1963a1 changed the
link scheduler after the release attempt on 7b23585, whose committed seed
missed core_clk at 48.5 MHz: its deadline comparisons are made a cycle ahead
of the pick and its trace gather a cycle behind the packet state
(`runs/ooc-scheduler-pick.md`).

### Met

The rows below are release 1.0's. The release 2.0 run on 1768805, the
release 2.1 run on 8a69854, the release 2.2 run on f57d280 and the release
2.3 run on 4f789b7 each repeated
every row that names the release run on d1963a1, with the figures of their
tables above. Rows that name an earlier commit than d1963a1 were not
repeated on its RTL.

| Item | Figure | From |
|---|---|---|
| Every unit at full size, in the top level on its pins: main path, trace capture and SDRAM controller, PAUSE transmit, MDIO, flash access | 64 flows, 2,048 blocks, 4 channels, 16M x 32 SDRAM ring | RTL |
| Reference model unit tests | 78 passed, 0 failed | `make test`, release run on d1963a1 |
| Unit testbenches | 15 passed, 0 failed | `make test`, release run on d1963a1 |
| Top-level testbench, short set (CI) | 67 passed, 0 failed, among them damaged cases that must be caught | `make test`, release run on d1963a1 |
| Register map and ports of the RTL against the interface | 247 addresses and 116 port bits, no mismatch; the checker fails on 22 damaged copies | `make test`, release run on d1963a1 |
| Netlist smoke test | `short_frames` on the synthesized netlist passes with the RTL's figures | `make netlist-smoke`, release run on d1963a1 |
| Planted faults caught | 11 of 11 active rows | `make test`, release run on d1963a1 |
| Top-level testbench, long set | 12 passed, 0 failed | `make sim-long`, release run on d1963a1 |
| RTL line coverage of the short set | 96.4% (5,057 of 5,248 lines), bar 90% | `make coverage`, release run on d1963a1 |
| Full-length rate runs, both ports at line rate with clocks 100 ppm apart, grants at 2.1 Gb/s, trace capturing and read back, PAUSE on | DR-6 at 50 kHz (109.6 us to spare at the pins) and 25 kHz (67.4 us), DR-10 (349,872 parts, 35.2 us to spare), DR-4 (20.7 us) and R-1 (106.1 us): no drop, no PAUSE, no late codeword, no part off capacity, no scoreboard failure; the overload run fails as it must | `make rate`, release run on d1963a1 (the records stayed in its build folder; `runs/rate-*.md` are those of commits 6447ff3 and f24d829) |
| Every trace chunk written checked against the model | DR-6 at 50 kHz and DR-10 check every chunk that the SDRAM controller writes; DR-10 checked 65,845 chunks and all 349,872 plan records with no failure | `make rate`, release run on d1963a1 |
| Drift of the frame count over 100,000 frames (DR-9), timebase and framer | spread 0.70 core cycles, not growing; a skewed period is caught | `make rate-drift`, release run on d1963a1 |
| Deadline at the pins | every codeword checked against its deadline plus the derived link latency | short set, `tests/unit/link_latency` |
| Earliest-deadline-first order | assertion on the link scheduler's holding registers and a port-level check in its unit testbench, each caught on a planted fault | `make order-fault` (2 of 2 caught, on the tree of commit d1963a1), `tests/unit/link_scheduler` |
| Far end's reorder window | set to the bound the specification derives for each case | short set, `reorder_depth` |
| Core units out of context at their clock plus a third | 9 of 9, `flow_queue` with the early free 87.9 to 96.9 MHz; after the LUT savings `channel_pipeline` 90.2 and 94.2 MHz, `flow_queue` 92.1 and 94.7 MHz on seeds 1 and 2; `link_scheduler` with the registered pick 81.2 to 84.9 MHz on seeds 1 to 4 (commit d1963a1) | `runs/ooc-all.md` (commit 4b593be), `runs/ooc-flow_queue.md`, `runs/lut-savings.md`, `runs/ooc-scheduler-pick.md` |
| New shell units out of context at their clock plus a third | SDRAM controller, transmitters, MDIO, flash access, trace ring, trace chunk builder (171.8 to 175.7 MHz on seeds 1 to 4, commit d59010c) | `runs/ooc-sdram.md`, `runs/ooc-ethtx.md`, `runs/ooc-flash.md`, `runs/ooc-trace.md` |
| Murphi models, messages and `flow_queue` pipeline with the early free | no error, 20.0 million and 953,277 states (270 s and 69 s on 3 threads), 22 of 22 pipeline covers hit, 13 of 13 planted faults caught | `make model THREADS=3 TIMEOUT=900`, `runs/murphi.md`, on commit 4f4d0a5 |
| Murphi models run again | no error, 19,996,990 and 953,277 states (58 s and 14 s of search), 13 of 13 planted faults caught; the make target took 4 min 44 s | `make model`, release run on d1963a1, whose models are those of 4f4d0a5 |
| Combined flash image with its layout check | main image at 0x000000, fallback at 0x300000 and its copy at 0x600000, jump command at 0xFFFF00; the check also fails on a damaged image | `make flash-image SEED=3`, release run on d1963a1 (seed 3 misses the waived eth_clk) |
| Whole design placed | 60,205 LUTs (72%), 36,458 flip-flops, 181 of 208 EBRs, 28 multipliers, 116 I/O; synthesis 38,759 LUT4, 6,907 CCU2C, 701 distributed RAMs, 36,591 flip-flops | `make seeds`, release run on d1963a1, seed 3 |
| Fallback image synthesizes and packs | passes; 785 LUT4, 137 CCU2C and 1 EBR | `make test`, release run on d1963a1 |
| Pins checked against the device database | 116 ports | `make test` |
| Input captures in the routed delays | RGMII 0.669 ns setup and 0.679 ns hold, bridge, SDRAM read data and flash positive on all four seeds | `scripts/routed_margins.py`, release run on d1963a1 |
| Resets and crossings in the routed delays | reset recovery 0.249 ns or more, removal 0.256 ns or more, crossing data 11.987 ns or more in hand on all four seeds | `scripts/crossing_delays.py`, `scripts/routed_margins.py`, release run on d1963a1 |
| Hold inside each clock, block RAM ports and MDIO read in the routed delays | 0.017 ns or more inside a clock, 3.437 ns or more between block RAM ports, on all four seeds | `scripts/routed_margins.py`, `runs/hold-method.md`, release run on d1963a1 |
| Four-state run of the whole RTL in Icarus, with host traffic through the bridge | no control output unknown from the end of reset (1,002.076 us) to 60 us after it, 15,076 checks, 4 frames per port, 25 host response bytes | `make four-state`, release run on d1963a1 |
| CI on a clean clone with an empty HOME | passed in 6 min 13 s | `.ci/run` on commit b4d97bd (RTL of d1963a1) |

### Design review rows

Every row of the design review (`doc/design_review.rst`) with its state.
Rows DR-1 to S-11 were found before release 1.0, and "pass" there means that
every test the row names passed in the release run on commit d1963a1
(`runs/release-d1963a1.md`). Rows S-12 to S-14 and DR2-1 to DR2-5 belong to
release 2, and "pass" there means that the tests passed in the release run
on commit 1768805 (`runs/release-1768805.md`). Rows S-15 to S-22 were found
after release 2.0, and "pass" there means that the tests the row names
passed in the release run on commit 8a69854 (`runs/release-8a69854.md`),
except where the row says otherwise. Rows S-23 to S-27 were found in
release 2.1's RTL, and "pass" there means that the tests the row names
failed on that RTL and passed in the release run on commit f57d280
(`runs/design-faults-f90fa9d.md`, `runs/release-f57d280.md`). Row S-28 was
found in release 2.2's RTL, and "pass" there means that the tests it names
failed on that RTL and passed in the release run on commit 4f789b7
(`runs/design-fault-abfc8ff.md`, `runs/release-4f789b7.md`).

| Row | State | Tests and runs |
|---|---|---|
| DR-1 | fixed, pass | `receive_clock_loss`, `domain_resets`, `core_reset` (short set; the first two also in the long set with the clocks drifting the other way) |
| DR-2 | fixed, pass | `small_grants`, `grant_below_four_bytes`, `grant_without_codeword`, Murphi message model |
| DR-3 | fixed, pass | `bank_change_pending`, `bank_activation_mid_grant`, `tests/unit/channel_pipeline` |
| DR-4 | fixed, pass | `long_grant_deadlines`, `long_grant_deadlines_full` (long set), rate run `dr4` |
| DR-5 | fixed, pass | `trace_full_load`, `trace_stop_loss`, `trace_zero_fill` |
| DR-6 | fixed, pass; the 128 KiB queue (64 EBRs) exceeds the requirements' 40 RAMs, as the specification records | `numerologies_long` (long set), rate runs `dr6-50k` and `dr6-25k` |
| DR-7 | recorded, both readings in the specification; rate runs report both | every rate run |
| DR-8 | fixed, pass | `host_stalls`, `trace_readback_grant_rate`, `tests/unit/host_bridge` |
| DR-9 | fixed, pass | `numerologies`, `numerologies_long`, `make rate-drift` |
| DR-10 | fixed, pass | `line_rate_short_grants`, `line_rate_short_grants_long` (long set), rate run `dr10` |
| R-1 | fixed, pass | `spanning_grant_rate`, `grant_across_frames`, rate run `r1` |
| R-2 | fixed, pass | `core_reset_port_silent` |
| R-3 | fixed, pass | `pad_tail` |
| R-4 | fixed, pass | `flow_limit`, `tests/unit/flow_queue` |
| R-5 | fixed, pass | `activation_refused` |
| R-6 | fixed, pass | `trace_interleaved`, `trace_overwrite_lap`, `trace_registers` |
| S-1 | no change needed; arithmetic only | `trace_smallest_parts` |
| S-2 | no change needed; arithmetic only | none |
| S-3 | fixed, pass | `full_frame_short_codewords` |
| S-4 | fixed, pass | `tests/unit/host_bridge` |
| S-5 | fixed; bounded on assumed chip timing and clock insertion, not measured on a board | routed margins of every seed |
| S-6 | fixed, pass | `tests/unit/flow_queue` |
| S-7 | fixed, pass | `ticket_before_deadline` |
| S-8 | fixed, pass; the pipeline model's planted faults for the merge are caught only by the unit testbench | `reorder_long_frames`, `tests/unit/flow_queue` |
| S-9 | fixed, pass | `early_free_whole_frames`, `tests/unit/flow_queue`, rate run `r1`, Murphi pipeline model |
| S-10 | fixed; no case reaches the window | `activation_refused` and the short set run with the delay |
| S-11 | fixed, pass; the assertion checks the rule, a zero-delay simulation cannot tear a pointer | assertion in `cdc_pointers` in every top-level simulation, `tests/unit/rgmii_mac`, `tests/unit/cdc_fifo` |
| S-12 | fixed, pass | `channel_reenable_no_start`, model unit test `grant_refused_until_start_time_after_enable` |
| S-13 | fixed, pass | `receive_clock_loss` (reads the settings back after the rejoin), `tests/unit/clock_reset`, `tests/unit/rgmii_mac` |
| S-14 | fixed, pass | rate run `trace-105`, `trace_read_register_poll`, `tests/unit/host_bridge` |
| DR2-1 | fixed, pass; the 75-byte run uses the longest frame that carries 2.1 Gb/s of such parts (288.75 us), because a channel carries at most 256 parts a frame | rate runs `trace-105` and `trace-75` |
| DR2-2 | fixed, pass | `trace_eth_reset_stop`, `trace_eth_reset_overwrite` |
| DR2-3 | fixed, pass | `trace_core_reset_capture`, `trace_reset` |
| DR2-4 | fixed, pass | `trace_ring_order_stop`, `trace_ring_order_overwrite` |
| DR2-5 | fixed, pass | `dr2_5_row_missing`, with `profile_two_grants`, `profile_all_channels`, `profile_activation_span`, `profile_bank_refusals` and `profile_seen` |
| S-15 | no fault; the case is the proof, pass | `bank_queued_activation` (short set); `bank_late_queue_activation` is late by construction, run by hand and not run on 8a69854 |
| S-16 | fixed in the testbench and the specification's bridge budget, pass | short and long sets, host-rule cases and every rate run at 35 MB/s (`runs/bridge-rate.md`) |
| S-17 | fixed, pass | `make lint`, `tests/unit/wrap`, `make asic-synth` with its macro checks |
| S-18 | fixed, pass | `core_reset`, `core_reset_port_silent`, `trace_core_reset`, `trace_core_reset_capture`, model unit test |
| S-19 | fixed in the testbench, pass; the design needed no change | `trace_lap_read_overwrite`, `trace_lap_read_stop`, `trace_pointer_lapped_stop`, `trace_pointer_lapped_overwrite`, `trace_core_reset_buffer` |
| S-20 | fixed, pass with the bench's own seed; seeds 1 to 4 were run on dc4aff5, not on 8a69854 | `tests/unit/channel_pipeline`, `runs/fault-seeds.md` |
| S-21 | fixed; the four split stages hold recovery by 2.889 to 5.409 ns on all four seeds of the release run, where other reset recoveries fail on seeds 2 and 3 (known issues) | routed reset margins |
| S-22 | fixed; eth_clk meets at 136.7 MHz on the committed seed and misses on seeds 2 to 4 on paths in other units (known issues) | the writer's two assertions in every top-level simulation, planted fault row 23, routed eth_clk (`runs/pnr-full-17.md`) |
| S-23 | fixed, pass | `check4_after_idle`, `activate_after_idle` |
| S-24 | fixed, pass | `tests/unit/core_reset` |
| S-25 | fixed, pass | `trace_stop_ring_full` |
| S-26 | fixed, pass | `tests/unit/rgmii_mac` |
| S-27 | fixed, pass; the fault's own sequence passes on the old RTL too, and the case fails there on its second channel | `rearm_deadlines`, model unit test `parts_wait_for_the_new_timebase` |
| S-28 | fixed, pass | `trace_stop_chunks_in_flight`, `trace_stop_chunks_in_flight_8`, `trace_stop_ring_full`, `tests/unit/trace_ring` |

### Full place and route

Release 2.3, the release run on commit 4f789b7 (`runs/release-4f789b7.md`,
placement picture `runs/release-4f789b7-seed2.png`), routed with router1.
Its synthesis is byte for byte that of runs 19 to 21 of
`runs/pnr-full-19.md`, and its four seeds gave run 21's figures. They
routed in 23 minutes side by side. The hand-off tables (`doc/generated/`)
come from seed 2.

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 68.4 | 65.4 | 64.0 | 69.1 |
| eth_clk | 125 | 130.7 | 152.6 | 143.0 | 126.4 |
| usb_clk | 60 | 95.5 | 98.0 | 88.9 | 87.7 |
| rx0_clk | 125 | 189.1 | 166.5 | 184.6 | 185.6 |
| rx1_clk | 125 | 188.6 | 179.6 | 178.0 | 179.3 |
| link_clk | 125 | 172.7 | 186.5 | 185.8 | 183.5 |
| reset recovery, worst (ns) | | 0.049 | 1.149 | 0.966 | -0.129 |

With router2, run 19 on the same netlist routed only seed 5 of eight, which
missed eth_clk at 118.9 MHz, and two scheduler boxes tried in run 20
routed no seed. Release 2.2's two routed seeds had core_clk at 53.2 and 59.2
MHz and eth_clk at 125.2 and 132.9 MHz.

Release 2.2, the release run on commit f57d280 (`runs/release-f57d280.md`,
placement picture `runs/release-f57d280-seed4.png`). Seeds 3 and 4 routed
with the same figures as run 18 of `runs/pnr-full-18.md`, from the same
netlist, and seeds 1 and 2 diverged in the router as they had there. The
hand-off tables came from seed 4 until release 2.3.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|---|
| core_clk | 50 | diverged | diverged | 53.2 | 59.2 |
| eth_clk | 125 | diverged | diverged | 125.2 | 132.9 |
| usb_clk | 60 | diverged | diverged | 76.8 | 83.3 |
| rx0_clk | 125 | diverged | diverged | 152.0 | 144.2 |
| rx1_clk | 125 | diverged | diverged | 150.0 | 132.2 |
| link_clk | 125 | diverged | diverged | 150.8 | 156.0 |
| reset recovery, worst (ns) | | | | -0.285 | 0.547 |

Run 18 also routed seeds 5, 6 and 8 of the same netlist. Seeds 5 and 8 meet
every clock with no routed margin failing (eth_clk 133.9 and 130.4 MHz),
and seed 6 misses eth_clk at 114.5 MHz on a path from the eth domain's
reset register. Against release 2.1, eth_clk met on four of the five seeds
that routed in run 18, where it had met on one of four.

Release 2.1, the release run on commit 8a69854 (`runs/release-8a69854.md`,
placement picture `runs/release-8a69854-seed1.png`). All four seeds routed,
in 36 min 55 s side by side, with the same figures as run 15 of
`runs/pnr-full-17.md`, from the same netlist. The hand-off tables came from
seed 1 until release 2.2.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 51.8 | 49.2, missed | 55.3 | 55.6 |
| eth_clk | 125 | 136.7 | 122.4, missed | 116.8, missed | 116.6, missed |
| usb_clk | 60 | 85.7 | 91.0 | 78.4 | 81.3 |
| rx0_clk | 125 | 134.1 | 158.8 | 158.8 | 152.4 |
| rx1_clk | 125 | 157.8 | 163.6 | 161.0 | 146.6 |
| link_clk | 125 | 156.5 | 149.3 | 137.6 | 148.7 |
| reset recovery, worst (ns) | | 0.506 | -0.182 | -0.356 | 0.007 |

Against release 2.0: eth_clk 116.6 to 136.7 MHz against 120.3 to 126.1,
core_clk 49.2 to 55.6 against 53.2 to 55.5. The runs before the release
(`runs/pnr-full-16.md`, runs 8 to 12, and `runs/pnr-full-17.md`, runs 13 to
16) tried eight floorplans and six rounds of RTL or synthesis changes; only run 15, released here,
routed all four seeds.

Release 2.0, the release run on commit 1768805 (`runs/release-1768805.md`,
placement picture `runs/release-1768805-seed2.png`). All four seeds routed,
in 17 min 32 s side by side, with the same figures as run 6 of
`runs/pnr-full-15.md` on the same RTL. The hand-off tables
(`doc/generated/`) come from seed 2.

| Clock | Target MHz | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 53.2 | 55.5 | 54.9 | 55.2 |
| eth_clk | 125 | 120.3, missed | 126.1 | 121.2, missed | 125.5 |
| usb_clk | 60 | 79.1 | 79.6 | 66.3 | 86.2 |
| rx0_clk | 125 | 158.6 | 154.8 | 144.2 | 125.7 |
| rx1_clk | 125 | 161.6 | 145.5 | 164.3 | 148.4 |
| link_clk | 125 | 155.8 | 152.8 | 148.5 | 146.1 |
| reset recovery, worst (ns) | | -0.580 | 1.239 | 0.777 | -0.035 |

Against release 1.0 (`runs/release-d1963a1.md`): core_clk 53.2 to 55.5 MHz
against 53.5 to 61.8, eth_clk 120.3 to 126.1 against 97.7 to 115.9, usb_clk
66.3 to 86.2 against 70.3 to 74.2.

The runs before the release (`runs/pnr-full-15.md`): run 1 on 546df06 left
the trace's core side free and was stopped with router2 diverging; run 2 on
0387cf5 put the whole trace into the SDRAM strip and routed seeds 2 and 4;
run 3 on f77245a, with the trace's port resets staged, diverged on all
four seeds; run 4 (strip up to y 32) routed seeds 1 and 3; run 5 on 7fc55d8
(MDIO master, kept register stages, register answer) routed seed 1; run 6
on feb4883 (the core's reset on a global network) routed all four; run 7 on
35556ba met eth_clk on its two routed seeds but missed core_clk and was
taken out again.

| Clock | Target MHz | Run 2 seed 2 | Run 2 seed 4 | Run 3, best placement estimate |
|---|---|---|---|---|
| core_clk | 50 | 42.3, missed | 47.2, missed | 54.1 (seed 3), not routed |
| eth_clk | 125 | 113.0, missed | 104.0, missed | 120.5 (seed 1), not routed |
| usb_clk | 60 | 61.2 | 60.8 | 65.6, not routed |
| rx0_clk | 125 | 147.1 | 162.4 | not routed |
| rx1_clk | 125 | 132.5 | 158.3 | not routed |
| link_clk | 125 | 149.2 | 136.2 | 141.5, not routed |
| reset recovery, worst (ns) | | -1.149 | -0.228 | not routed |

Release 1.0:

The release run on commit d1963a1 (`runs/release-d1963a1.md`, placement
picture `runs/release-d1963a1-seed3.png`). All four seeds routed, in
13 min 47 s side by side, and meet every clock but eth_clk, with no routed
margin failing.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 59.2 | 58.9 | 61.8 | 53.5 |
| eth_clk | 125 | 109.5, missed | 115.9, missed | 112.4, missed | 97.7, missed |
| usb_clk | 60 | 71.3 | 70.3 | 74.2 | 74.0 |
| rx0_clk | 125 | 155.2 | 151.4 | 138.5 | 154.7 |
| rx1_clk | 125 | 157.9 | 131.9 | 163.3 | 144.4 |
| link_clk | 125 | 152.9 | 146.2 | 146.2 | 134.6 |
| reset recovery, worst (ns) | | 0.249 | 0.843 | 1.285 | 0.726 |

The release attempt on commit 7b23585 (`runs/release-7b23585.md`, placement
picture `runs/release-7b23585-seed3.png`) failed at the seeds: seed 3 missed
core_clk on the link scheduler's pick, seed 4 met every clock but eth_clk,
and seeds 1 and 2 were stopped by `scripts/pnr.sh` after 45 minutes, seed 1
when router2 diverged and seed 2 in the placer's refinement. Its other steps
ran on the same commit afterwards and passed (`runs/release-7b23585-steps.md`).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | none | none | 48.5, missed | 52.4 |
| eth_clk | 125 | none | none | 125.9 | 100.5, missed |
| usb_clk | 60 | none | none | 73.0 | 73.8 |
| rx0_clk | 125 | none | none | 134.5 | 147.3 |
| rx1_clk | 125 | none | none | 150.5 | 144.4 |
| link_clk | 125 | none | none | 151.4 | 157.2 |
| reset recovery, worst (ns) | | none | none | 1.160 | 0.853 |

The release run on commit 6fdd84a (`runs/release-6fdd84a.md`) met every
clock but eth_clk on seeds 1, 3 and 4:

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 50.3 | none | 50.4 | 51.6 |
| eth_clk | 125 | 113.0, missed | none | 109.5, missed | 114.6, missed |
| usb_clk | 60 | 76.9 | none | 67.6 | 61.9 |
| rx0_clk | 125 | 140.1 | none | 148.2 | 159.6 |
| rx1_clk | 125 | 148.7 | none | 132.3 | 167.2 |
| link_clk | 125 | 159.8 | none | 160.5 | 150.8 |
| reset recovery, worst (ns) | | 0.673 | none | 1.442 | 0.843 |

Against `runs/pnr-full-11.md` (commit 4edff9d), the eth_clk resets went
from failing recovery by up to 1.5 ns to 0.673 ns or more in hand on
6fdd84a. `runs/pnr-full-13.md` and `runs/pnr-full-14.md` record the runs
between, and `runs/release-attempts.md` the release tries that stopped
early.

Earlier runs, best seed of each:

| Clock | Target MHz | Commit 32f39f1 (`pnr-full-10.md`) | Commit 80e1b96 (`pnr-full-9.md`) | Commit c60bb25 (`pnr-full-7.md`) | Commit 6dc7ecf, main path alone (`pnr-full-5.md`) | Commit 4edff9d (`pnr-full-11.md`) |
|---|---|---|---|---|---|---|
| core_clk | 50 | 56.8 | 50.2 | 39.0, missed | 54.6 | 54.6 |
| eth_clk | 125 | 112.9, missed | 110.1, missed | 87.8, missed | 162.6 | 112.6, missed |
| usb_clk | 60 | 73.3 | 62.1 | 53.1, missed | 76.7 | 69.9 |
| rx0_clk | 125 | 162.5 | 145.6 | 153.7 | 148.9 | 167.5 |
| rx1_clk | 125 | 174.9 | 156.4 | 142.7 | 150.8 | 160.1 |
| link_clk | 125 | 161.2 | 154.1 | 134.5 | 132.8 | 169.1 |

`runs/pnr-full-8.md` records the region fault that stalled the placer, and
`runs/pnr-full-12.md` a try at shallower eth_clk logic that routed two seeds
of four with no gain and was taken out again.

### Known issues

- **The eth domain's reset recovery fails on one seed of four.** In release
  2.3 every clock meets on all four seeds, but seed 4 fails
  `clocks.eth_domain.rst_n` recovery by 0.129 ns, as seed 3 of release 2.2
  (0.285 ns) and seed 5 of run 19 (0.262 ns) did. The reset controller's
  registers can go to the bottom rows of the `resets` box, 80 to 120 tiles
  from the eth domain's far sinks, and a box small enough to stop that left
  the placer's legaliser stuck (`runs/pnr-full-17.md`). eth_clk itself
  missed on most seeds of releases 1.0 to 2.2, which routed with router2,
  on paths in a different unit on each seed. Routed with router1, it holds
  1.4 to 27.6 MHz in hand on release 2.3's seeds. Tried for eth_clk since
  release 2.0, in runs 8 to 16: the chunk buffer's output and address
  registers, the writer's registered compare and word loads, reset stages
  per group, the scheduler's box moved out of the strip or taken away, the
  trace in a box of its own or its eth side in one, relays for the far
  corner's resets, a smaller `resets` box and `-cmp2softlogic`
  (`runs/pnr-full-16.md`, `runs/pnr-full-17.md`). Next: a reset stage for
  the eth domain's far sinks, and a narrower gather of the four channels in
  the link scheduler, where the heat maps put the router's congestion.
- **The trace's core side has less room out of context than the other core
  units.** It reaches 74.0 to 79.4 MHz at a 66.7 MHz target on seeds 1 to 6
  (commit abfc8ff, `runs/design-fault-abfc8ff.md`), against 81 MHz or more for every
  other core unit. Its worst paths are still 15 LUTs deep, and the gain of
  rounds 14 and 15 came from wire. Next: the counts after a write as
  candidates picked by the bank grants, the lost-part count off admission,
  and the ring's register decode.
- **The placer or router stalls on some seeds.** Router2 diverged on two
  seeds of four or more in runs 1 to 5 and 7 of `runs/pnr-full-15.md`, and
  earlier on about one seed in four (seed 2 of `pnr-full-13.md`, seeds 1
  and 4 of the second try in `release-attempts.md`, seed 2 of the release
  run on 6fdd84a, seeds 1 and 2 of the release attempt on 7b23585, seeds 1
  and 3 of both trees in `runs/eth-trace-stages.md`). The core's reset on
  its 21,045 flip-flops led the congestion (run 4); with it on a global
  network all four seeds of run 6 routed, in 15 to 20 minutes, but two of
  four still diverged in run 7. After release 2.0 it diverged on 23 of the
  28 seeds started in runs 8 to 12 of `runs/pnr-full-16.md`, where 4 routed
  and one was stopped in the placer, and the heat maps are summarized
  there. In runs 13 to 16 of `runs/pnr-full-17.md` 9 of 32 seeds routed,
  among them all four of run 15, which release 2.1 repeats; 12 diverged,
  three held tens to hundreds of overused wires until they were stopped,
  and 8 were stopped before routing, four of them (run 16 C) in a
  legaliser that had not finished in 20 minutes. In run 18 on the RTL of
  release 2.2, 3 of 8 seeds diverged (1, 2 and 7), and the release run's
  seeds 1 and 2 diverged the same way and were stopped by hand. On the RTL
  of release 2.3 router2 diverged on 7 of 8 seeds of run 19, after seeds 3
  and 6 had come within 4 and 8 overused wires, and on all 6 seeds of run 20
  that reached the router (`runs/pnr-full-19.md`). `scripts/pnr.sh` now
  routes with router1, which routed all four seeds of run 21 in 8 to 10
  minutes. Router1 has been run on this one netlist only, so whether it
  routes later netlists as well is not known, and the congestion at the
  scheduler's gather is still there. `scripts/pnr.sh` stops a seed after
  45 minutes (`PNR_TIMEOUT`), and the seed counts as failed.
- **nextpnr's hold count says nothing, and hold rests partly on assumed
  figures.** nextpnr 0.11.1 runs a hold analysis on the ECP5 but applies the
  clock offset with the wrong sign between related clocks and has no clock
  term inside one clock (`runs/hold-method.md`, `make hold-probe`). After
  each place and route, `scripts/crossing_delays.py` bounds the synchronizer
  first stages and Gray-bus skew of every crossing, and
  `scripts/routed_margins.py` bounds the input captures against the pin
  plan's budgets, the MDIO read sample, reset recovery and removal, the data
  of every crossing, the hold of every path inside each clock and the time
  between the two ports of every block RAM. In the release 2.3 run none of
  them fails on the committed seed 2 or on seeds 1 and 3, and seed 4 fails
  one eth_clk reset recovery (known issue above). Hold inside a clock keeps only 0.017 ns, and
  all of it rests on the assumed 0.30 ns of skew on a global clock, whose insertion
  nextpnr gives as 0 ns. The block RAM bound assumes that a write is
  complete one least EBR cycle (3.684 ns) after its edge and a read once its
  output is valid, because no cross-port time is given for the block.
- **The bridge decoder can spread outside its box.** Cells that share a LUT
  and flip-flop pair with another unit are left free of regions
  (`scripts/regions.py`, 768 cells on the netlist of commit 92f14cc). Some
  of the bridge decoder's are among them, and on one seed of
  `pnr-full-12.md` a decoder path took 15.4 ns of wire and missed usb_clk.
  On the release run's seeds usb_clk holds 1.9 MHz or more in hand.
- **Per-unit budgets are exceeded** where the requirements' table sets them,
  while the device still has room: the whole design places 60,205 LUTs
  (release run on d1963a1, seed 3) against the table's 51,100 and 181 EBRs
  against 126, 66,834 LUTs and 179 EBRs in release 2.0 (release run on
  1768805, seed 2), 66,306 LUTs and 179 EBRs in release 2.1 (release
  run on 8a69854, seed 1), 66,427 LUTs and 179 EBRs in release 2.2
  (release run on f57d280, seed 4), and 66,577 LUTs and 179 EBRs in release
  2.3 (release run on 4f789b7, seed 2). The queue manager's
  memory is twice the table's (derived in the specification), the trace is
  four streams with their own state and a 1,024-word buffer in the link
  scheduler (about 8,300 LUT4s and 11 EBRs against 3,500 and 8 in release
  1.0, and a core side that writes two words a cycle has doubled it to
  10,382 LUT4s in `trace_capture`, as the specification's trace resources
  give), and the early free grew
  `flow_queue` by about 1,040 LUT4s. The generic ASIC synthesis of the core,
  with every memory through a wrapper and each macro counted at its own
  size, is 125,662 cells and 24,936 flip-flops, against 165,772 and 37,784
  with the same flow before the wrappers (`runs/asic-wrappers.md`). The
  figures of `runs/lut-savings.md` and `runs/early-free.md` came from a flow
  that gave every macro the ports of one instance and lost 77 of 109
  simple dual-port macros, so they are understated.
- **The envelope's margin is the PAUSE headroom.** The PAUSE marks need 194
  free blocks for both ports, which replaced the envelope's 8 KiB margin, so
  full load is specified up to 454 us frames. DR-6 at 446.25 us ran without
  PAUSE (peak 1,649 blocks against the mark at 1,760), 111 blocks clear.
- **Figures from earlier RTL:** the out-of-context figures come from the
  commits their records name, and of the core units only the trace's core
  side was taken again on the RTL of release 2.3. The committed rate
  records (`runs/rate-*.md`) are those of the release run on 4f789b7; the rate runs of the releases on d1963a1 and
  1768805 left their records in their build folders, and their results are
  in `runs/release-d1963a1.md` and `runs/release-1768805.md`.
- **Retirement of a merged record** is not caught by the Murphi pipeline
  model when its rules are broken: four candidate faults went uncaught and
  were replaced (`runs/murphi.md`). Only the `flow_queue` unit testbench
  checks them. The pipeline model was cut to 953,277 states (69 s on 3
  threads) by leaving out a 1-byte frame and a flush on port 0, reservation
  maxima of 0 bytes and split stalls. It has not been run on 15 threads or
  under heavy load, and five stalls of `flow_queue` are reached at neither
  size (`doc/models.rst`). The message model needs more than 300 s on 3
  threads.
- **Reorder bound against the sequence space.** The far end's reorder bound
  can exceed the 2,048 that a 12-bit sequence number can order when a flow
  has many parts per frame and windows above one period. The interface makes
  the host keep it below 2,048. The design does not refuse the grants that
  break it, because the bound depends on grants not yet sent, but the link
  scheduler counts every segment that starts 2,048 or more sequence numbers
  ahead of an unfinished segment of its flow (channel register 0x00E). The
  count can also rise for a segment that ends after the older one, which the
  far end still orders.
- **Bridge sharing rules on the host.** A FLASH command holds the decoder
  for up to 223 us, so the host sends grants at least 250 us before their
  release and at full grant load issues at most one page program or read per
  0.8 ms. The host also keeps one TRACE_READ outstanding. What the design
  detects of each rule:
  - The grant lead itself is not checked, since the design never sees when
    the host sent a grant or how long it waited in the bridge chip. What a
    short lead leads to is reported. A grant that reaches its channel after
    its first frame's release instant is refused with reason 3
    (GRANT_REFUSED, counted in the channel's refused count 0x00A), and a
    codeword that still leaves late is counted in the channel's late
    codeword register 0x00C. A grant that passes check 3 yet whose parts are
    planned after their release instant is released at once and is not
    counted by itself. A count of such parts (0x00D) was taken out in
    commit cd406eb, because under load the later parts of a busy frame are
    planned after their release instant however early the host sends them.
  - The FLASH rate is not checked. Its breach shows only as a short grant
    lead, with the outcomes above.
  - A TRACE_READ that the decoder takes while an earlier TRACE_DATA is
    still being sent is counted (register 0xA003) and still answered. One
    sent early but reached after the earlier answer has left holds nothing
    up and is not counted.

  The unit testbenches of the link scheduler and the host bridge check 0x00E
  and 0xA003 against their own models. In every top-level case the testbench
  compares every GRANT_REFUSED with the model's reason, 0xA003 with the
  TRACE_READs that the host sent with another outstanding and, unless a core
  or link reset ran, 0x00E with the segments that the link shows starting
  2,048 or more ahead of an unfinished one and 0x00C with 0.
  `reorder_bound_breach`, `flash_grant_lead` and `trace_read_pair` each break
  one rule and state the counts they expect.
- **Trace checks still open.** Every chunk that the SDRAM controller writes
  is checked against the model in every case that captures and in all eight
  rate runs, and every chunk read back is compared with the chunk written
  with the same count, its first record offset included. DR-10 still reads
  back only part of its chunks, because the read-back gets only what the
  grants leave of the bridge. A loss record's time is held to its admission
  cycle only through harness probes, so the netlist smoke test keeps the
  window alone, and the netlist build has no trace port probe, so its core
  reset check stays looser. A part whose record a core reset catches in the
  trace buffer cannot be named at the pins, because its link words are still
  in the link FIFO, so `trace_core_reset_buffer` requires a buffer fill
  instead.
- **Register answers behind a TRACE_DATA.** Since 15162f1 the bridge queues
  up to eight answers behind a TRACE_DATA, and `trace-105` passes
  (`runs/trace-105-refusals.md`). A ninth command with a response still
  holds the grants behind it until the TRACE_DATA has left, which the
  specification's bridge budget bounds. `trace_core_reset_capture` queues 15
  register accesses behind one TRACE_READ during its core reset. No planted
  fault row covers the bridge.
- **Grant tags in the testbench.** The testbench tells grants of one channel
  that share a tag apart by frame (`runs/trace-tag-wrap.md`), so a case must
  not use a tag twice in one frame of a channel. A GRANT_REFUSED names only
  the channel and tag, and the scoreboard matches it to every grant with that
  tag.
- **Assumed I/O figures:** the DELAYG step of the bridge and RGMII inputs,
  the clock insertion delays, the RGMII PHY's data window, the SDRAM's tAC,
  tOH and board round trip, the PHY latencies and cable delay behind the
  PAUSE marks and the flash's timing are assumed and marked (a) in the pin
  plan and the specification. The routed margins of the input captures rest
  on them.
- **Needs a board, not checked:** that the device boots the fallback image
  when the main image fails its check, the flash's size and type (the layout
  assumes 128 Mbit), and the fallback with a real bridge chip.
- **The netlist and four-state checks are narrow.** The netlist smoke test
  runs one case with zero delays and two-state values. Its block RAM model
  writes at once and returns the new word to a read on the other port at
  the same instant, which the block leaves undefined and the design never
  does; the netlist run does not check that rule (`runs/netlist-smoke.md`). The four-state run
  sends the host's commands only as far as a register write and read-back
  and a refused grant, and checks nothing before reset has ended. Because
  the RTL's processes take the else branch of an `if` on X, X on a control
  pin shows only where it changes what the run checks (a floating RXF# now
  fails through the missing responses). The top-level testbench document
  describes both in its sections Netlist smoke test and Four-state run.
- **Register check limits.** `scripts/check_registers.py` compares
  addresses, access types and ports, not bit fields, reset values, refusal
  limits or status codes. A reading of the RTL against the interface found
  one status code wrong (a write to channel offset 0x00D answered 4, not 3),
  fixed in commit 0bc1d28 and now probed by the testbench.
- **Gray pointers are checked by rule.** The MAC frame FIFO's write pointer
  had jumped a whole frame in Gray code (design review S-11, fixed in commit
  0bc1d28). A zero-delay simulation cannot show a torn pointer, so the fix
  rests on the assertion in `cdc_pointers` that every pointer moves at most
  one bit per edge.
- **Host rules that the design does not check.** Frame numbers are 16 bits
  and compared as signed differences, so a re-arm that moves the start
  frame 32,768 frames or more from parts, grants or an ACTIVATE still
  waiting on the channel leaves them waiting until the numbers come round,
  and a grant accepted while the old bank is still held can then get the
  wrong bank. A change of K or Q reaches the bank's derived D only with the
  next activation, where the reference model uses the current K and Q, and
  a change of M applies to grants already queued. The interface makes the
  host avoid all of these, but the design refuses none of them and no test
  drives one (`runs/design-faults-f90fa9d.md`).
- **Weaknesses found by reading or by the checks, not mended:** the
  command readies of the trace writer and the read-back path and the
  refusal ready of the bridge encoder read 1 while their own units are in
  reset, which no transfer meets in the top level because their producers
  share those resets. Cells
  outside every box are not shown by region in the hand-off tables, and the
  oscillator and bridge clock tolerances are assumed. A MAC register write
  in flight when a receive clock stops may still land when the clock
  returns, as the interface says, and a receive clock that slows rather
  than stops has not been analysed. The model frees a bank at the deadline
  of its grants' last parts and the design when their last codeword goes to
  the link, so with late grants the two disagree on a table write, which is
  why `bank_late_queue_activation` is run by hand and in no list, and only
  that case reaches an old bank freed too early. No register shows that an
  old bank is still locked. The reference model works out intake times with
  commands crossing the bridge at 60 MB/s, and keeps tables and timebases
  through a core reset as the testbench's host sets them up again. The
  bridge chip model gives its USB-side credit to whichever side the FIFO
  handshake reaches first. The channel pipeline bench's stall watchdog
  counts table writes and refusals as progress (`runs/fault-seeds.md`).
  The generic ASIC cell count moves by about 0.2% with the order of yosys's
  passes (`runs/asic-wrappers.md`).
- **Repeated code not mended:** the near-identical input and output register
  models in `tb/primitives`, the SDRAM model self-test's repeated timing
  cases, the region code of `scripts/handoff_tables.py`, which repeats
  that of `scripts/regions.py`, the per-unit register readers of
  `scripts/check_registers.py`, which share one shape, and the write and read
  pointer assertions of `cdc_pointers`, the FPGA and ASIC bodies of `ram_regfile`, which the two builds
  choose between by file, the case generators of `tb/cases.py` for the
  trace lap and reset cases, and the drain checks of the channel pipeline
  bench, which share their shape with its stall checks.

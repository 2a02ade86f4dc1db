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
| `doc/specification.rst` | units, rates, sizes, table set, special cases, resets, crossings, timing, flash layout, ASIC build |
| `doc/interface.rst` | formats, host protocol, tables, registers, trace records, where requests meet |
| `doc/pins.rst` | pin, bank and I/O standard of every port, interface timing budgets |
| `doc/design_review.rst` | faults found in the plan and while building, fixes and their tests |
| `doc/cases.rst` | the case-file format of `tests/cases/` |
| `doc/models.rst` | the Murphi models |
| `doc/testbench.rst` | the top-level testbench, its models and checks, the rate runs |

## Build and test

The test command, which CI runs, is

    make test

It checks the documents and the pin plan, runs the reference model's unit
tests, the tests of the timing parser and of the routed margin check, and the
hold probe, lints the core in the
FPGA and ASIC builds and the whole top level, runs fifteen unit testbenches
and the short top-level set in Verilator against the reference model,
synthesizes and packs the whole design and the fallback image, synthesizes
the core generically with the ASIC wrappers, and plants the faults of
`tests/faults/table.csv` to see each caught. Other targets, run outside CI:

| Target | Does |
|---|---|
| `make pnr SEED=n`, `make seeds` | full place and route on one seed, or on seeds 1 to 4 side by side |
| `make ooc` | out-of-context timing of the core units |
| `make sim-long` | the long testbench set |
| `make coverage` | RTL line coverage of the short set |
| `make rate` | the full-length rate runs, each writing `runs/rate-<name>.md` |
| `make rate-drift` | the 100,000-frame drift run of the timebase and framer |
| `make model` | the Murphi models (Debian package `rumur`) |
| `make flash-image SEED=n` | both bitstreams and the combined flash image, with its layout check |
| `make order-fault` | the earliest-deadline-first check against a planted fault |
| `make netlist-smoke` | `short_frames` of the top-level testbench on the synthesized netlist |
| `make four-state` | the whole RTL in Icarus with X kept, no control output unknown after reset |

`build/` holds every output and can be a link to a cache folder.

## Status

The figures below come from the commits their rows name. Run records are in
`runs/`. The last place and route below ran on commit c60bb25. Commit
75e1cfc, the first complete design, differs from it only in the three timing
changes that `runs/pnr-full-6.md` asks for. Since c60bb25 the flash access
reads its buffer through an answer queue and the trace chunk builder
registers its chunk queue's entry (`runs/ooc-flash.md`,
`runs/ooc-trace.md`), and no place and route has run on that RTL.

### Met

| Item | Figure | From |
|---|---|---|
| Every unit at full size, in the top level on its pins: main path, trace capture and SDRAM controller, PAUSE transmit, MDIO, flash access | 64 flows, 2,048 blocks, 4 channels, 16M x 32 SDRAM ring | RTL |
| Reference model unit tests | 73 passed, 0 failed | `make model-test`, on commit ab1bce6 |
| Unit testbenches | 15 passed, 0 failed | `make unit`, on commit c092e1f |
| Top-level testbench, short set (CI) | 61 passed, four of them damaged cases that must be caught, and 2 failed (the read pointer cases under known issues) | `make sim-short`, on commit c092e1f |
| Top-level testbench, long set | 12 passed, 0 failed | `make sim-long`, on commit 116680e |
| Netlist smoke test | `short_frames` passes on the synthesized netlist of the whole design as on the RTL (1.804 ms, 36 packets, 130.664 us to spare at the pins) | `make netlist-smoke`, `runs/netlist-smoke.md`, on commit 0d3fac0 |
| Four-state run of the whole RTL in Icarus | no control output unknown from the end of reset (1,002.076 us) to 60 us after it, 15,001 checks | `make four-state`, `runs/four-state.md`, on commit 7ac11c3 |
| RTL line coverage of the short set | 95.9% (4,874 of 5,080 lines) | `make coverage`, on commit 116680e |
| Planted faults caught | 11 of 11 active rows (17 drawn, 6 shown equivalent) | `make faults`, on commits 722381c and 1cad492 |
| Full-length rate runs, both ports at line rate, grants at 2.1 Gb/s, trace capturing and read back, PAUSE on | DR-6 (446.25 and 277.5 us frames), DR-4 and R-1: no drop, no PAUSE, no late codeword, no part off capacity, no trace part lost | `make rate`, `runs/rate-*.md`, on commit 60d1d4b |
| DR-10 rate run at full length, 75-byte mean parts | port rates, grants at 2.097 Gb/s, no drop, no PAUSE, no late codeword, no part off capacity, no trace part lost, no scoreboard or trace failure | `make rate` (dr10), `runs/rate-dr10.md`, on commit 41c4eac |
| Drift of the frame count over 100,000 frames (DR-9), timebase and framer | spread 0.70 core cycles, not growing; every cyclic prefix timed alone | `make rate-drift`, `runs/rate-dr9.md`, on commits 1bcf61d and 1301ace |
| Deadline at the pins | every codeword checked against its deadline plus the derived link latency | short set, `tests/unit/link_latency` |
| Earliest-deadline-first order | assertion at the link scheduler, caught on a planted fault | `make order-fault` |
| Far end's reorder window | set to the bound the specification derives for each case | short set, `reorder_depth` |
| Core units out of context at their clock plus a third | 9 of 9, `flow_queue` with the early free 87.9 to 96.9 MHz; after the LUT savings `channel_pipeline` 90.2 and 94.2 MHz, `flow_queue` 92.1 and 94.7 MHz on seeds 1 and 2 | `runs/ooc-all.md` (commit 4b593be), `runs/ooc-flow_queue.md`, `runs/lut-savings.md` |
| New shell units out of context at their clock plus a third | SDRAM controller, transmitters, MDIO, flash access, trace ring, trace chunk builder (171.8 to 175.7 MHz on seeds 1 to 4, commit d59010c) | `runs/ooc-sdram.md`, `runs/ooc-ethtx.md`, `runs/ooc-flash.md`, `runs/ooc-trace.md` |
| Murphi models, messages and `flow_queue` pipeline with the early free | no error, 20.0 and 3.8 million states, 13 of 13 planted faults caught | `make model`, `runs/murphi.md`, on branch commit 21c9871 |
| Whole design and fallback image synthesize and pack | 60,441 LUT4, 36,379 flip-flops and 181 EBRs placed (commit 1cad492, 67,032 LUT4 on c60bb25), fallback 1,003 LUT4 and 1 EBR | `make pack`, `make fallback`, `runs/lut-savings.md` |
| Pins checked against the device database | 116 ports | `make pins` |
| CI on a clean clone with an empty HOME | passed in 11 minutes | `.ci/run` on commit 722381c |

### Full place and route

| Clock | Target MHz | Commit 1cad492, seed 1 | Commit c60bb25, seed 1 | Commit 75e1cfc, seed 4 | Commit 6dc7ecf, worst of seeds 1 to 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 51.8 | 39.0, missed | 47.0, missed | 54.6 |
| eth_clk | 125 | 80.8, missed | 87.8, missed | 68.4, missed | 162.6 |
| usb_clk | 60 | 66.4 | 53.1, missed | 56.6, missed | 76.7 |
| rx0_clk | 125 | 144.1 | 153.7 | 146.7 | 148.9 |
| rx1_clk | 125 | 154.2 | 142.7 | 159.5 | 150.8 |
| link_clk | 125 | 147.3 | 134.5 | 144.1 | 132.8 |

Commit 75e1cfc is the complete design (`runs/pnr-full-6.md`): 66,775 LUT4,
50,648 flip-flops, 181 of 208 EBRs and 116 I/O. Seed 4 routed, and seeds 1
to 3 were stopped in router2 with their overuse rising. Commit c60bb25 makes
the three changes its critical paths asked for (`runs/pnr-full-7.md`).
Its seed 1 routed after about 220 router2 iterations, and seeds 2 to 4 were
stopped when the design was landed. Commit 1cad492 is c60bb25 with about
6,600 fewer LUTs in the channel pipelines and the queue manager
(`runs/lut-savings.md`); its seed 1 routed after 103 iterations and seed 2
was stopped at iteration 214. Commit 6dc7ecf is the main path alone, before the trace,
SDRAM, transmit, MDIO and flash units, and met every clock on all four seeds
(`runs/pnr-full-5.md`). Earlier runs are in `runs/pnr-full-1.md` to
`runs/pnr-full-4.md`.

### Known issues

- **The complete design misses clocks.** On commit 75e1cfc, seed 4,
  core_clk reaches 47.0 MHz, eth_clk 68.4 and usb_clk 56.6
  (`runs/pnr-full-6.md`). Each path crosses the die between units that meet
  their clocks out of context: the eth reset shared one inverter between the
  SDRAM's I/O registers and the trace's chunk registers, the link scheduler
  wrote its trace buffer's RAM straight from a carry chain, and the bridge
  encoder took read-back bytes in the same cycle as the pins' ready. Commit
  c60bb25 gives the trace and the SDRAM local reset stages, the buffer a
  registered write port and the encoder a holding register, and on its seed
  1 (`runs/pnr-full-7.md`) those paths are gone but core_clk reaches 39.0
  MHz, eth_clk 87.8 and usb_clk 53.1 on new paths that are again routing
  across a congested die: 67,032 LUT4s, 80% of the device, about 15,000 more
  than the main path alone. Commits 42ef200 and d59010c take the decoder's
  ready off the flash read buffer's enable and register the trace chunk
  queue's write, the usb_clk and eth_clk paths of that run, with no place and
  route yet.
  The next steps are regions for the segmenters and the link scheduler
  together and for the flash access with the bridge, a register stage on the
  scheduler's pop, and fewer LUTs in the trace and the queue manager. The
  other seeds of both runs were stopped with router2's overuse rising, so no
  four-seed run of the complete design is done.
  Commit 1cad492 takes the design to 60,441 LUT4s and 36,379 flip-flops
  (`runs/lut-savings.md`). Its seed 1 routed after 103 router2 iterations
  and meets core_clk (51.8 MHz) and usb_clk (66.4 MHz), but eth_clk reaches
  80.8 MHz on a routing path in the trace chunk builder, and its seed 2 was
  stopped at iteration 214 with overuse rising.
- **Three routed margins are negative, and hold rests partly on assumed
  figures.** nextpnr 0.11.1 runs a hold analysis on the ECP5 but applies the
  clock offset with the wrong sign between related clocks and has no clock
  term inside one clock, so its count says nothing (`runs/hold-method.md`,
  `make hold-probe`). After each place and route, `scripts/crossing_delays.py`
  bounds the synchronizer first stages and Gray-bus skew of every crossing,
  and `scripts/routed_margins.py` bounds the input captures against the pin
  plan's budgets, reset recovery and removal and the data of every crossing.
  On the four seeds of commit 80e1b96 the RGMII captures miss hold by 1.02 ns,
  because the front end hands nextpnr the cell library's `DEL_VALUE` of 0 with
  `SCLK_CENTERED` and the inputs get no delay. They need 41 to 94 delay steps
  in `USER_DEFINED` mode (68 balance the margins), an RTL change. The flash
  clock's route from its fabric register to `USRMCLK` (5.0 to 6.6 ns) makes
  MOSI miss its hold at the flash by up to 2.22 ns. A register kept next to
  `USRMCLK` would turn that route into a timed usb_clk path. The eth_clk
  resets miss recovery by 0.36 and 1.12 ns on seeds 1 and 2, which is part of
  that clock's miss. Until these are fixed `make pnr` fails on every seed. The
  clock insertion of the global clocks stays assumed (nextpnr gives it 0 ns),
  and the block RAMs' cross-port timing and the MDIO sample are not bounded.
- **Per-unit budgets are exceeded** where the requirements' table sets them,
  while the device still has room: the whole design takes 60,441 LUT4s
  against the table's 51,100 and 181 EBRs against 126. The queue
  manager's memory is twice the table's (derived in the specification), the
  trace is four streams with their own state and a 1,024-word buffer in the
  link scheduler (about 8,300 LUT4s and 11 EBRs against 3,500 and 8, derived
  in the specification's trace resources), and the early free grew
  `flow_queue` by about 1,040 LUT4s.
- **The envelope's margin is the PAUSE headroom.** The PAUSE marks need 194
  free blocks for both ports, which replaced the envelope's 8 KiB margin, so
  full load is specified up to 454 us frames. DR-6 at 446.25 us ran without
  PAUSE (peak 1,649 blocks against the mark at 1,760), 111 blocks clear.
- **Figures from earlier RTL:** the rate runs other than DR-10 come from
  commit 60d1d4b, before the timing changes of c60bb25. The combined flash image was built on
  the main image of commit ccd5685, which missed timing
  (`runs/flash-image.md`).
- **Retirement of a merged record** is not caught by the Murphi pipeline
  model when its rules are broken: four candidate faults went uncaught and
  were replaced (`runs/murphi.md`). Only the `flow_queue` unit testbench
  checks them. The pipeline model takes 157 to 293 s under load against the
  300 s limit of `make model`.
- **Reorder bound against the sequence space.** The far end's reorder bound
  can exceed the 2,048 that a 12-bit sequence number can order when a flow
  has many parts per frame and windows above one period. The interface makes
  the host keep it below 2,048, and nothing in the design enforces it.
- **Bridge sharing rules on the host.** A FLASH command holds the decoder
  for up to 223 us, so the host sends grants at least 250 us before their
  release and at full grant load issues at most one page program or read per
  0.8 ms. The host keeps one TRACE_READ outstanding. The design does not
  enforce either.
- **Trace checks still open.** A case that laps reads whole chunks, and after
  a lap the checker trusts the first record offset of the chunk where it finds
  its place. A loss record's core time is checked only within a window of 28
  to 72 us. A part whose record a core reset catches in the trace buffer or
  the trace FIFO is allowed for but not driven, and neither is a read pointer
  moved ahead of the writer after its first pass round the ring. The rate
  runs capture in overwrite mode, so DR-10 reads back 9,797 of its 349,872
  parts. The testbench's bridge chip has no USB-side limit (about 54 MB/s
  against the specification's assumed 35 MB/s).
- **Grant tags in the testbench.** The testbench tells grants of one channel
  that share a tag apart by frame (`runs/trace-tag-wrap.md`), so a case must
  not use a tag twice in one frame of a channel. A GRANT_REFUSED names only
  the channel and tag, and the scoreboard matches it to every grant with that
  tag.
- **Assumed I/O figures:** the DELAYG step of the bridge inputs, the clock
  insertion delays, the SDRAM's tAC, tOH and board round trip (read capture
  has 0.93 ns of setup margin in the routed design), the PHY latencies and cable delay behind the
  PAUSE marks and the flash's timing are assumed and marked (a) in the pin
  plan and the specification.
- **Needs a board, not checked:** that the device boots the fallback image
  when the main image fails its check, the flash's size and type (the layout
  assumes 128 Mbit), and the fallback with a real bridge chip.
- **The netlist and four-state checks are narrow.** The netlist smoke test
  runs one case with zero delays and two-state values. The four-state run
  drives no host traffic and checks nothing before reset has ended, and
  because the RTL's processes take the else branch of an `if` on X, it shows
  registers without a reset rather than X arriving at a pin (a floating RXF#
  still passes). The top-level testbench document describes both in its
  sections Netlist smoke test and Four-state run.
- **Repeated code not mended:** the near-identical input and output register
  models in `tb/primitives`, and the SDRAM model self-test's repeated timing
  cases.

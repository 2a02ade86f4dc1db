# Release target, trial on its cheap steps

`make release` has not yet run in full. We tried it on commit 281eaae with
the steps that need neither place and route nor the full-length runs, in a
build folder of its own and on three cores:

    make release STEPS="test coverage four-state model" JOBS=3

The target emptied the build folder, ran the four steps in order and wrote
its summary to `build/release/summary.md`, as it does for any subset of the
steps. Its summary writer is that of commit 1306f25, which names each count
of `make test` by the command it follows and was written while the run went
on. Every step passed:

| Step | Command | Result | Wall time | Key figures |
|---|---|---|---|---|
| test | `make test JOBS=3` | pass | 13 min 14 s | documents 7, reference model 73, unit testbenches 15, short set 63, planted faults 11, none failed |
| coverage | `make coverage JOBS=3` | pass | 5 min 13 s | 96.2% (4,983 of 5,179 lines) against the bar of 90% |
| four-state | `make four-state` | pass | 5 min 15 s | 15,076 checks, 25 host response bytes as expected |
| model | `make model` | pass | 15 min 31 s | messages 19,996,990 states in 292 s, flow_queue 3,774,951 states in 281 s, 13 planted faults caught |

The summary ends with

    Not run: seeds, rate, rate-drift, sim-long, netlist-smoke, flash-image.

## First attempt

The first try of the same command stopped at `make test` after 11 min 11 s:

    make[2]: *** [Makefile:73: synth] Terminated

The shell of the synthesis stage received SIGTERM while yosys went on and
finished (its log ends normally), so the stage wrote no stamp and
`make test` failed. Nothing in the project sends that signal, and the logs
do not show where it came from. The release stopped at that step, as it
must, and its summary named the failure with the last lines of the step's
log and listed the other three steps as not run. The second try, above,
passed.

## Checked without a run

* `make release` on a checkout with local changes printed them and refused
  to start, and with `FORCE=1 DRY_RUN=1` it named the commit "f218350 plus
  local changes" and printed the ten commands in order.
* `WAIVE=usb_clkout` was refused, because the README does not list that
  clock as missed, and `WAIVE=eth_clk` was accepted.
* `make release-test` builds stub outputs for every step, judges the seed
  bar on them (eth_clk missed on every seed fails without the waiver and
  passes with it, a usb_clkout miss on the committed seed fails with it, the
  committed seed meeting alone fails) and writes the summary. The writer
  refused each of 14 damaged copies, among them a truncated `report.json`,
  a `margins.txt` without its worst line or with fewer FAIL lines than its
  count, a rate verdict or record missing, a Murphi model without its exit
  line, a `make test` log with a failure or without the short set's count,
  and a step table with a cut line.
* The seed judge read the routed outputs of an earlier complete-design run
  (two seeds of four present) without error and failed the bar, as it must
  with two seeds missing.
* The coverage bar, run alone on a line file at 75% and on one without RTL
  lines, failed both.

## Not checked

`make seeds`, `make rate`, `make rate-drift`, `make sim-long`,
`make netlist-smoke` and `make flash-image` were not run through the
target, and the seed bar, the waiver and the rate, drift, long set,
netlist and flash parsers have seen only stub outputs copied from the
formats of their tools. The Murphi models took 292 and 281 s on three cores
against the 300 s limit of `make model`, so a loaded machine can fail that
step.

# Release attempts that stopped

`make release WAIVE=eth_clk` stops at the first step that fails. The
attempts below stopped early, and each led to a fix.

## Commit c89af1f: pack refused the SDRAM data pins

`make test` failed at `make pack` after 383 s:

```
ERROR: IOLOGIC 'sdram.dq_bit[9].buffer$IOL' has conflicting LSR signals 'sdram.reset' and 'sdram.dq_bit[9].out_register.LSR$const'
```

Commit 893afe5 had taken the reset off the SDRAM data pins' output and input
registers but left it on their tristate registers, and the three registers
of a pin share their I/O cell's one reset input. No simulation shows this,
since the models of the three registers are separate. Commit 503a641 gives
the data registers the reset again and keeps the address and bank registers
without it.

## Commit 503a641: link_clk missed on the committed seed

`make test` passed in 409 s and `make seeds` ran from 07:03. Seeds 2 and 3
routed after 151 and 210 router2 iterations. Seed 1 stopped making progress
in the annealing refinement after its iteration 5, as seed 2 of
`pnr-full-13.md` had, and seed 4's router had 6,327 overused wires at
iteration 98, rising. Synthesis gave 38,681 LUT4, 6,844 CCU2C, 701
TRELLIS_DPR16X4, 36,343 TRELLIS_FF and 181 DP16KD.

| Clock | Target MHz | Seed 2 | Seed 3 |
|---|---|---|---|
| core_clk | 50 | 53.5 | 51.6 |
| eth_clk | 125 | 109.3, missed | 118.8, missed |
| usb_clk | 60 | 75.9 | 69.4 |
| rx0_clk | 125 | 164.9 | 147.0 |
| rx1_clk | 125 | 135.1 | 159.4 |
| link_clk | 125 | 150.3 | 105.4, missed |

```
seed 2: input setup 0.669, input hold 0.679, reset recovery 0.966, reset removal 0.411, crossing data 12.698, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
seed 3: input setup 0.669, input hold 0.679, reset recovery 1.018, reset removal 0.421, crossing data 11.991, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
```

Every routed margin held on both seeds, and seed 3's eth_clk of 118.8 MHz is
the best of all runs so far. The committed seed missed link_clk, so the
release bar could not be met, and we stopped the run at 07:30:

```
link.reg_addr (26,42) -> link.reg_write decode (25,42) -> link.framer training_next (6,31) -> busy_next (5,17) -> stall    1.48 ns logic, 8.01 ns routing
```

The link's register requests are registered before they are decoded, but
the placer put those registers at the far corner of the link's region,
toward the crossing that drives them, and the retrain decode ran from there
into the framer's training and stall logic. Commit 6fdd84a registers the
retrain decode beside the output stage, so that path is one route from a
register. `scripts/pnr.sh` now stops a seed after 45 minutes, since a
normal seed ends in about 25.

## Commit 6624bb3: the synthesis stage could not start

`make test` failed after 254 s:

```
scripts/stage: line 16: SYNTH_BUILD=build/synth: No such file or directory
make[2]: *** [Makefile:74: synth] Error 127
```

The synthesis scripts had just been given their output folder through the
environment, and the variable was written in front of the command that
`scripts/stage` runs as a list of words, where the shell does not read it
as an assignment. The change had been tried with `env` in front and was
edited afterwards without a run. Commit 7b23585 puts `env` back.

## Release 2.0 attempt on commit f01f27d

`make release WAIVE=eth_clk` from a clean checkout failed at `make test`
after 7 min 45 s (`runs/release-f01f27d.md`, written by
`scripts/release_summary.py`). Every part of the test passed but the
planted faults: row 20 (`codeword_planner.sv`, `plan_empty` compared the
wrong way) was missed, 0 failures against the expected failures, where CI on
35556ba had caught it (1 failure in the channel pipeline bench's stall
check). The release script passed `SEED=2` in the environment of every step,
and the channel pipeline bench takes its random seed from `SEED`, so under
the release it ran with seed 2 instead of its own seed 1. Commit 621bdf6
unsets `SEED` in the release script after reading it. That row 20 is caught
with one seed of the bench and not with another is listed in the README's
known issues.

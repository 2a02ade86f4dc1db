# Release of commit f01f27d

We ran `make release` (`SEED=2`, `WAIVE=eth_clk`) on commit f01f27d from an empty build folder. The release failed at test. The steps took 7 min 45 s of wall time in all.

| Step | Command | Result | Wall time | Record |
|---|---|---|---|---|
| test | `make test JOBS=12` | FAIL, exit 2 | 7 min 45 s | `build/release/test.log` |
| seeds | | not run | | |
| rate | | not run | | |
| rate-drift | | not run | | |
| sim-long | | not run | | |
| coverage | | not run | | |
| netlist-smoke | | not run | | |
| four-state | | not run | | |
| model | | not run | | |
| flash-image | | not run | | |

## Failed at test

```
MULT18X18D                     28
ODDRX2F                         7
TRELLIS_DPR16X4               787
TRELLIS_FF                  38251
TRELLIS_IO                     41
make[2]: Leaving directory '/var/cache/ilsan-ofdma/release'
make[1]: *** [Makefile:28: test] Error 2
make[1]: Leaving directory '/var/cache/ilsan-ofdma/release'
```

Not run: seeds, rate, rate-drift, sim-long, coverage, netlist-smoke, four-state, model, flash-image.

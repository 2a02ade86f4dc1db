# eth_clk: three register stages tried on commit d1963a1, not taken

The release run of commit d1963a1 met every clock but eth_clk on all four
seeds (`runs/release-d1963a1.md`), with eth_clk at 109.5, 115.9, 112.4 and
97.7 MHz. Its worst eth_clk paths were:

- seeds 1 and 2: inside the trace chunk builder, from the sequence's `step`
  register through the test of the step (whether the sequence consumes its
  word), `consume`, the operation choice `op_next` and the one-hot operation
  registers, nine LUTs with 6.5 to 7 ns of wire;
- seed 3: the Gray decode of the core time for loss records after its
  synchronizer (`trace.time_sync`), which synthesis built as a chain of ten
  LUTs from `^(time_seen >> i)`;
- seed 4: the eth register bus, from the register crossing through the
  decode of `eth_target` (placed beside the transmitters, since its LUTs took
  a transmitter's name and region) to the trace's register port in the SDRAM
  strip, 2.2 and 2.3 ns on two nets.

## Changes tried

All three were in one working tree on top of d1963a1 and never committed:

1. The Gray decode in two registered stages: the parity within each group
   of four bits from a bit upward, then that with the parities of the groups
   above (at most eight inputs), one eth cycle later.
2. `eth_target` sends its request to the sub-targets from registers (one
   cycle more per eth register access; the crossing waits for the answer).
3. The chunk builder keeps `sequence_consume` in a register, worked out from
   the values that `step`, `admitted` and `sequence_end` take at the edge,
   with an assertion that compares it with the test itself every cycle.

Checks run on that tree: `make lint-top`; the short set (67 of 67 passed with
changes 1 and 2, and 67 of 67 with all three). The new assertion was seen to
fail: with `admitted_after` replaced by `admitted` in a copy of the chunk
builder, `trace_stop_loss` and `trace_full_load` both stop with "trace
chunks: sequence consume 1 at step 3, admitted 1, end 0".

## Place and route

`make seeds BUILD=<folder> WAIVE=eth_clk` on the working tree, beside the
release run's later steps. MHz:

| Tree | Seed | core_clk | eth_clk | Other clocks | Worst eth_clk path |
|---|---|---|---|---|---|
| changes 1 and 2 | 2 | 56.2 | 115.5 | met | not read |
| changes 1 and 2 | 4 | 62.8 | 114.8 | rx0_clk 124.7, missed | not read |
| changes 1 and 2 | 1, 3 | | | | placer refinement without progress, stopped by hand |
| all three | 2 | 57.2 | 119.6 | met | chunk builder, `write` to the chunk buffer's `second` word data, eight LUTs, 8.4 ns |
| all three | 4 | 56.9 | 106.8 | met | chunk builder, same shape, 8.5 ns |
| all three | 1 | | | | placer refinement at iteration 5 without progress, stopped by hand after 27 min |
| all three | 3 | | | | router2 overuse rising from 85 to 2,741, stopped by hand |

Each change removed the path it was aimed at, and the next path of the chunk
builder, eight or nine LUTs with about 6.5 ns of wire, took its place at a
similar figure. eth_clk stayed between 106.8 and 119.6 MHz, no better than the
release run's spread, and one seed lost rx0_clk. The changes were therefore
not committed, and the release stands on d1963a1 with eth_clk waived. The
chunk builder's operation choice and write decisions need to be split over
two cycles as a whole, not one path at a time; that is left open in the
README's known issues.

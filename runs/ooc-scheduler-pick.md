# The link scheduler's pick and trace gather, out of context

The release run of commit 7b23585 missed `core_clk` on seed 3 at 48.5 MHz.
Its worst path ran from a held descriptor's deadline (`slot[3]`) through the
two 32-bit deadline comparisons of the pick (carry chains), the winner, the
200-bit multiplexer of the picked descriptor and into the packet's `deadline`
register: 3.79 ns of logic and 16.84 ns of wire, with 5.71 ns on the first
net alone. Seed 4 met `core_clk` at 52.4 MHz, and its worst path was the
trace gather, from the packet's `channel` register (5.67 ns of wire to the
first LUT) through the segment byte count, the byte shifter and the buffer
bank select.

Two changes to `rtl/core/link_scheduler.sv`:

- The six deadline comparisons between the four held descriptors, and each
  held descriptor's ticket test, are made a cycle ahead from the values the
  holding registers and the ticket counter take at the edge, and kept in
  flip-flops. The pick is the same match of channels 0 and 1 against 2 and 3
  as before, now from those flip-flops. The order check in the RTL still
  compares every pick with the held descriptors themselves.
- The trace gather works one cycle behind the packet state, from registered
  copies of every signal it reads (emit, body, pull, channel, bytes taken,
  the payload word, codeword, plan and deadline), so it sees the same
  sequence a cycle later and its registers can sit beside the buffer.

`scripts/order_fault.sh` plants its fault in the new pick (the match between
the pairs turned round) and still needs the order check's message in both of
its runs.

## Figures

`FREQ=66.7 SEED=n scripts/ooc.sh OUT link_scheduler rtl/core/packer_pkg.sv
rtl/core/link_pkg.sv rtl/wrap/fpga/ram_sdp.sv rtl/core/link_scheduler.sv`,
seeds 1 to 4 side by side. Achieved MHz:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| commit 85a045f (as released on 7b23585) | 72.6 | 71.2 | 72.6 | 72.9 |
| comparisons and ticket tests a cycle ahead | 80.2 | 76.8 | 78.7 | 81.1 |
| and the trace gather a cycle behind | 81.2 | 83.8 | 84.4 | 84.9 |

After the first change the worst path out of context was the trace gather
(12.5 ns); after the second it is still the trace gather, now from the
staged channel copy through the segment count, its compare and the byte
shifter into the bank data register (12.3 ns on seed 1, about ten LUT
levels). Synthesized alone, the unit takes 4,294 `TRELLIS_COMB` cells and
2,137 flip-flops on seed 1 of the last row.

The same tree passed `make order-fault` (2 of 2 caught), the unit bench of
`link_scheduler` and the short set of 67 cases in `make test`, and the
commit that carries them is d1963a1.

## Full device

The release run on d1963a1 (`runs/release-d1963a1.md`) met core_clk on all
four seeds, at 59.2, 58.9, 61.8 and 53.5 MHz, where the attempt on 7b23585
reached 48.5 (seed 3) and 52.4 (seed 4) and the run on 6fdd84a 50.3 to 51.6.
The scheduler no longer holds the worst core_clk path of seeds 3 and 4:
on seed 3 (61.8 MHz) it runs from the read request of channel 0's part
builder into `flow_queue`'s reservation pipeline (3.72 ns of logic), on
seed 4 (53.5 MHz) from channel 0's registers through the capacity engine's
grant end and span test into the grant FIFO's read (4.40 ns of logic, 3.16
and 2.57 ns on two of its nets). Seeds 1 and 2 were not read.

## A fault in the fault check

The first `make test BUILD=<folder>` on this tree failed in `make faults`:
every planted-fault copy and its baseline built the unit benches into the
one folder that `BUILD` named, because make passes command-line variables
down through `MAKEFLAGS`, and the copies overwrote each other's binaries
(baselines with 30,696 failures, exit 126). `scripts/faults.py` now drops
`MAKEFLAGS`, `MFLAGS`, `MAKELEVEL`, `MAKEOVERRIDES` and `BUILD` from the
environment of its checks, and `make faults BUILD=<folder>` then passed,
11 of 11. A plain `make test`, as CI and the release run call it, never
set `BUILD` and was not affected.

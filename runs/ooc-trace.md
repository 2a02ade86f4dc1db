# Out-of-context timing of the trace capture's eth side

The eth side of `trace_capture` runs on the 125 MHz `eth_clk`, so each of its two blocks should close at 166 MHz on its own: `trace_capture_chunks` (part admission, loss records, chunk assembly and the chunk buffer) and `trace_capture_ring` (registers, ring pointers, the SDRAM chunk writer and the read-back reader). The core side is a few registers in front of the trace FIFO, and the bridge side runs on the 60 MHz `usb_clk`, so neither was timed here. Each block was run on seeds 1 and 2 side by side:

```
FREQ=166 SEED=1 scripts/ooc.sh OUT trace_capture_chunks rtl/core/packer_pkg.sv rtl/shell/trace_capture_chunks.sv
FREQ=166 SEED=1 scripts/ooc.sh OUT trace_capture_ring rtl/shell/trace_capture_ring.sv
```

## Result

| Block | Commit | Seed 1 (MHz) | Seed 2 (MHz) | Target |
|---|---|---|---|---|
| `trace_capture_chunks` | ac2bbdb, first version | 44.2 | 41.8 | 166 |
| `trace_capture_chunks` | cb7a181 | 93.3 | 92.4 | 166 |
| `trace_capture_chunks` | 294d698 | 112.0 | 106.2 | 166 |
| `trace_capture_ring` | ac2bbdb, first version | 126.8 | 118.9 | 166 |
| `trace_capture_chunks` | 02a142c, rerun | 112.0 | 106.2 | 166 |
| `trace_capture_chunks` | 68dda91, not kept | 103.0 | 105.0 | 166 |
| `trace_capture_chunks` | 7a9503e, choice a cycle ahead | 121.7 | 122.8 | 166 |
| `trace_capture_chunks` | ab6a383 | 163.3 | 148.8 | 166 |
| `trace_capture_chunks` | 9004ef0 | 160.4 | 156.4 | 166 |
| `trace_capture_chunks` | ea935f2, admission on room | 168.0 | 162.8 | 166 |
| `trace_capture_chunks` | 22ae756, rerun | 168.0 | 162.8 | 166 |
| `trace_capture_chunks` | d59010c, registered queue entry | 173.0 | 171.8 | 166 |
| `trace_capture_ring` | cb7a181 | 179.8 | 155.6 | 166 |
| `trace_capture_ring` | 02a142c, rerun | 179.8 | 155.6 | 166 |
| `trace_capture_ring` | eba655d | 190.0 | 197.9 | 166 |
| `trace_capture_ring` | ea935f2, ring room output | 195.6 | 193.1 | 166 |

The trace's core half lives in `link_scheduler`, which gathers the segment bytes and holds the 1,024-word trace buffer. It still meets its core clock plus a third out of context on seed 1 at 294d698 (`FREQ=66.7 scripts/ooc.sh OUT link_scheduler` with the packages, `ram_sdp` and the unit):

```
Info: Max frequency for clock 'clk': 69.36 MHz (PASS at 66.70 MHz)
```

The ring meets 166 MHz on both seeds from eba655d on. The chunk builder now meets its own 125 MHz clock on both seeds with 25% to 28% in hand, but at 156 to 160 MHz it still misses 166 MHz, so it stays in the known issues.

At ea935f2 a part is admitted on a count of free slots and the ring's room instead of its whole length, and reserves at most one slot, so the per-channel slot counts shrink to one bit and the fit against the ring's room is a choice of two registered compares. The chunk builder reaches 168.0 MHz on seed 1, which meets 166 MHz, and 162.8 MHz on seed 2, which still misses it by 2%. It takes 3,918 LUT4s (carry cells counted as two) and 2,391 flip-flops, against 4,060 and 2,404 at 9004ef0. The ring, which now also registers the room it reports, takes 1,163 LUT4s and 535 flip-flops. These were run on a loaded machine, and we ran no other seeds.

## Causes and fixes

The first chunk builder decided a part, wrote its first word into the chunk buffer and pushed a full chunk into the write queue in one cycle. Its worst path ran from the part's length through three carry chains (words beyond the open chunk, slots needed, free slots against reservations) to the input stage's load enable, 22.6 ns. The fixes, in order:

* The part's payload length is worked out as its second record word enters the input stage, and the decision takes three registered steps (words beyond the open chunk, slots needed, admit).
* Losses reach the loss accumulators a cycle later through one registered event, so no adder sits behind the choice of operation.
* Zero fill, timed closes and flushes are chosen in a cycle without an operation and done in the next.
* A closed chunk enters the write queue a cycle later with its header, and the sum of reservations, the idle flags and the write position's successors are registers.

In the ring, the register decode, the chunks after each pointer, the fill count's neighbours and the readable byte count are now a cycle ahead.

The worst path left in the chunk builder at 294d698, seed 1, runs from the operation choice through the per-channel mode update to a clock enable, eight LUTs, most of its delay in routing:

```
Info: Max frequency for clock 'clk': 112.02 MHz (FAIL at 166.00 MHz)
clk-to-q 0.40 ... logic 0.18 8.44 ... setup 0.00 8.93
```

The next step is to register the operation itself, which needs each channel's mode forwarded to the word behind it.

Before eba655d the ring's worst path on seed 2 ran from the register address through the access decode and the read pointer write to the writer's start, 6.43 ns. The decode now leaves one flag, set when the access is decoded, that says an accepted read pointer write is waiting, so the writer's start sees registers only.

At 68dda91 we tried three local changes in the chunk builder: the slot RAM written a cycle after the choice, one chunk counter per channel instead of one shared adder, and the chunk queue's inputs selected by the registered close choice instead of the full-chunk signal. The three trace cases still passed, but the builder reached only 103.0 and 105.0 MHz, so 3f4cff7 returned to the 294d698 version. Its worst paths then ran from the input stage and the loss event registers through the choice of operation to `writing` and on to the clock enables of the per-channel state, 23 to 25 cells deep, 9.5 to 9.7 ns, of which about 7.3 ns is routing:

```
Info: Max frequency for clock 'clk': 103.01 MHz (FAIL at 166.00 MHz)
Info: 2.19 ns logic, 7.51 ns routing
```

Local changes around the decision do not move it. Whether a word is written depends, in the same cycle, on the channel's mode, the decision step, the open chunk, the channel's reservation and the spare slot count, and every per-channel update waits for it.

From 7a9503e on the builder's control is redesigned so that no choice of channel stands between a register and the state it updates:

* Each cycle's operation (input word, part sequence step, flush, fill or close) and its channel are chosen in the cycle before, from registers, and held one-hot. The choice for the next word is made for both the current and the following word of a two-word input stage and picked by whether this cycle consumes the current one. A record word 1 right behind its start word, and any word after a flush, fill or close, costs a cycle without an operation instead of a forwarded mode.
* Each channel's write is worked out from its own registers: its one-hot mode, its open chunk, a flag that it holds reservations, and a registered spare flag. The unreserved slot count is kept exactly, with the slot taken without a reservation one cycle late and returned or released slots two cycles late, which only leave it low.
* Whether a part fits is worked out per channel (words beyond the open chunk, slots needed, fit against the unreserved count as a choice among precomputed thresholds) and chosen by channel only at the last step.
* The slot RAM is written a cycle after the choice, the next free slot is the lowest or second lowest free one of a cycle ago, a closed chunk's header is read from the channel a cycle later, and a loss's byte count and part name are worked out a cycle after the loss is noted.

At 9004ef0 the worst paths are 7 LUTs deep, 1.65 ns of logic and 4.6 to 4.7 ns of routing. With register names kept (the same flow without `autoname`) they run from the sequence step and the loss pipeline to the free slot map and the first-record positions. A further change that wrote the free map from registered one-hot slots (not kept) gave 151.3 and 147.8 MHz, so the figures move by about 10 MHz with placement alone. The builder pays for its timing with throughput, which the specification's capture buffers derive again: a part of two words takes 7 cycles instead of 6, 9 instead of 8 with a loss record.

```
Info: Max frequency for clock 'clk': 160.36 MHz (FAIL at 166.00 MHz)
Info: 1.65 ns logic, 4.58 ns routing
```

## The chunk queue's write

The complete design's place and route on commit c60bb25 (`runs/pnr-full-7.md`, seed 1) missed eth_clk inside the chunk builder:

```
eth_clk:  trace.chunks idle pick -> trace.chunks chunk queue entry CE
          1.65 ns logic, 9.74 ns routing
```

The names are those that `autoname` gave the cells, and the netlist shows what they stand for. The chunk queue is 16 distributed RAM cells, and their write enable was the OR of the four `closed` flags, each of which also selected about 50 bits of the entry's fields (slot, used words, first record, chunk count). A closed chunk's entry was chosen and written in the same cycle, so the RAM's write enable and data sat behind a channel choice with a fanout of about 50 per flag. The same structure is the worst path of the rerun on seed 2 out of context, from `closed` through the first record's zero test into the RAM's write data.

Commit d59010c builds the entry into a register in the cycle after the close and writes it into the queue a cycle later, so the RAM's write enable (`staged`) and data are registers. A chunk now reaches the writer three cycles after its last word instead of two. Its slot stays busy meanwhile, so the buffer counts and `busy` are unchanged. The entry's fields are merged on the one-hot `closed` instead of through a priority chain, a per-channel flag `started` replaces the first record's zero test, and the slot release term drops a channel match that its one-hot terms already hold.

| `trace_capture_chunks` | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| before, commit 22ae756 | 168.0 | 162.8 | 158.0 | 165.4 | 3,098 | 410 | 2,391 |
| registered queue entry, commit d59010c | 173.0 | 171.8 | 175.6 | 175.7 | 3,085 | 410 | 2,448 |

Figures are MHz from `FREQ=166 SEED=n scripts/ooc.sh` as above, up to three runs side by side. The builder now meets 166 MHz on all four seeds, and the entry register adds 57 flip-flops. Its worst path on seeds 1 and 2 is the input stage's `advance`, which loads both stages of about 90 bits each:

```
Info: Max frequency for clock 'clk': 172.98 MHz (PASS at 166.00 MHz)
Info: 1.12 ns logic, 4.67 ns routing
```

In the netlist of `make pack`, the fan-in of the queue's write enable, address and data reaches registers through 5 LUT levels on commit 22ae756 and through none on d59010c, by the same one-off walk as in `runs/ooc-flash.md`. The complete design packs into 66,746 LUT4s and 50,925 flip-flops on d59010c, against 67,032 and 50,829 on 22ae756, whose RTL is that of c60bb25.

Three further changes were tried on the way and not kept:

* The free-slot map cleared from a registered one-hot copy of the slot to open, on top of the queue entry: 161.5, 163.1, 165.4 and 161.2 MHz on seeds 1 to 4. The channels' writes still reached the map's 16 clock enables.
* The map cleared a cycle late and read through a mask of the slot just opened: 160.8 and 151.4 MHz on seeds 1 and 2, its worst path then running through the mask and the lowest-free search.
* The same with the lowest and second lowest free slots found by carry chains: 124.6 and 122.2 MHz.

## Logic depth on eth_clk

The complete design of commit 32f39f1 (run record "Scheduler box, Ethernet box and the flash pins pipelined") missed eth_clk on all four seeds, at 100.3 to 112.9 MHz. Its worst paths stay within a few slices but run through 9 to 13 cells, and in the congested design each LUT level with its local route costs 0.6 to 0.7 ns, so an eth_clk path should keep to about 9 levels. Out of context the chunk builder and the ring look shallower (at most 6 levels), because the paths between them and the SDRAM sequencer start and end at ports there. We therefore counted levels on the netlist of the complete design's synthesis (the flow of `make synth`): the most LUT4s between two eth_clk flip-flops, where a carry chain counts once where it is entered and not along its carry. The count is a one-off script and is not part of the flow.

The changes, in order:

* Commit bd52267 keeps the end of a part's sequence as a register, worked out with the step it follows.
* Commit 68311bd does the same for the sequence's consume decision, which the step and the admission decision set at steps 2, 3 and 5. The input stage's `advance` is then one LUT4 of four registers, and the choice of the next operation starts from flip-flops. Its fanout of about 180 loads in the two stages was left as it is. `chunk_valid` becomes a register too, set from the queue count and this cycle's entry and take, so the ring's writer start no longer waits for a zero test of the count.
* Commit e3551f4 searches each half of the free-slot map for its lowest and second lowest free slot and merges the two, in place of one priority chain over sixteen slots. A SAT miter in yosys proved the two searches equal, and it failed on a merge that passes over the higher half's lowest slot when the lower half holds a single free one.
* Commit f29d7a6 registers the sequencer's counter tests (see "Out-of-context timing of the SDRAM controller").

Both new registers of the chunk builder have a simulation assertion against the expression they replace. In scratch copies, swapping the end steps of the consume register and letting `chunk_valid` ignore a taken chunk each stopped `trace_stop_loss` on its assertion:

```
%Error: trace_capture_chunks.sv:341: Assertion failed in harness.harness.fpga.trace.chunks: trace chunks: sequence consume 0 at step 4, admitted 1
%Error: trace_capture_chunks.sv:637: Assertion failed in harness.harness.fpga.trace.chunks: trace chunks: chunk valid 1 with 0 queued
```

Every eth_clk flip-flop of the complete design, by the LUT levels in front of it:

| Commit | Deepest path | Endpoints at 11 | At 10 | At 9 | Ring fetch enable | LUT4 | FF |
|---|---|---|---|---|---|---|---|
| 40eb76d, before | 11 | 6 | 21 | 15 | 7 | 38,751 | 36,038 |
| 68311bd | 10 | 0 | 3 | 6 | 6 | 38,732 | 36,047 |
| e3551f4 | 9 | 0 | 0 | 17 | 6 | 38,764 | 36,047 |

At e3551f4 most of the 17 paths at 9 levels run through a channel's write (`write`) into the slot bookkeeping, and one runs through the Gray decode of the core time. The flip-flops carry the names that `autoname` gave them, so the paths were followed by their nets rather than by name.

Out of context at 200 MHz, seeds 1 and 2 side by side (`FREQ=200` in the commands above):

| Block | Commit | Seed 1 (MHz) | Seed 2 (MHz) | LUT levels |
|---|---|---|---|---|
| `trace_capture_chunks` | 40eb76d, before | 172.3 | 166.8 | 6 |
| `trace_capture_chunks` | 68311bd | 182.4 | 182.7 | 6 |
| `trace_capture_chunks` | e3551f4 | 170.4 | 166.9 | 6 |
| `trace_capture_ring` | 40eb76d, unchanged since | 190.1 | 190.2 | 5 |

Out of context the chunk builder's worst paths are 4 to 6 cells deep with 3.7 to 4.9 ns of routing, so their figures follow placement more than depth. The RTL of e3551f4 with other names for the search's local variables gave 178.8 and 177.9 MHz. The ring's RTL did not change. Its gain is in the complete design, where its writer start used to wait for the chunk builder's queue count.

```
Info: Max frequency for clock 'clk': 170.44 MHz (FAIL at 200.00 MHz)
Info: 1.29 ns logic, 4.57 ns routing
```

We also tried a ring writer start that uses only the terms of `pointer_write` left when the writer is idle. It gave 191.6 and 189.7 MHz out of context and 9 more LUT4s, so it was not kept.

## Not checked here

* The three trace cases (`trace_full_load`, `trace_interleaved`, `trace_overwrite_lap`) were run after each step, against a testbench that was being changed in the same worktree at the time. The other trace cases, the short set and the unit benches were not run for the steps up to 68dda91.
* The short set at 9004ef0 passes 43 of 43, with every trace case, among them `trace_stop_loss` (admission refused on a full buffer) and `trace_zero_fill` (an admitted part that runs out of slots). A spare slot count that is one cycle off is not seen by any case, so its exactness rests on the derivation in the code's comments.
* Two faults planted in a copy of 9004ef0 went unseen: the first-record offset one word late when a record opens a chunk (`trace_overwrite_lap`), and a part record after a loss record not marked as a record start (`trace_stop_loss`). The trace checks do not compare a chunk header's offset with the records they decode. A record word written at the wrong step was caught (`trace_full_load`).

* nextpnr reports no hold analysis.
* The bridge side of the read-back and the core side were not timed out of context.
* The complete design's place and route includes the trace from `runs/pnr-full-6.md` on.
* No place and route of the complete design has run with the registered queue entry (d59010c), so the eth_clk path across the die is not measured.
* The `started` flag changes how a chunk header's first-record offset is formed, which the trace checks do not compare (above). It rests on `first` never being set to zero once a record starts, since a start in an open chunk is written at word 2 or later and one that opens a chunk at word 1. The short set at d59010c passes 57 of 57.
* No place and route of the complete design has run on commits 68311bd to e3551f4, so whether eth_clk now meets 125 MHz across the die is not measured. The levels above come from synthesis only.
* At e3551f4 the short set passes 63 of 63, with the 19 trace cases, `make unit` passes its 15 benches and `make lint` is clean. The long set was not run.

The changes of commits 68311bd, e3551f4 and f29d7a6 were taken out of the design again after the place and route of the complete design in `pnr-full-12.md`, which routed two seeds of four with no eth_clk gain.

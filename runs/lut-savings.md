# Fewer LUTs in the channel pipelines and the queue manager

The complete design of commit c60bb25 packed into 67,032 of the device's
83,640 LUTs and 50,829 flip-flops, and router2 needed about 220 iterations on
the one seed that routed (`pnr-full-7.md`). Most of the channel pipeline's
size was register files kept in flip-flops and read through wide
multiplexers: the pattern file and counts of `table_update` (2,176
flip-flops a channel), the 32 codeword parameter words of `channel_tables`
(1,024 flip-flops and a 32-way multiplexer of 32 bits) and the frame record
slots of `capacity_engine`. In `flow_queue_reserve` the last block of each
record had three writers and two 16-way readers, and each of the four readers
picked a record's flow through its own 16-way multiplexer. The queue data
selected one of eight banks per lane with a 6-LUT multiplexer per bit.

We moved every such file that is read at one or a few addresses at a time
into distributed RAM with the same asynchronous read, so no latency at a
port changed. The parameter words are cleared by the sweep that already
clears the table RAMs after a reset. The last blocks of the reserve got two
memories, one for DECIDE and merges and one for walks, with a flag per
record, because a walk can finish beside a merge. `ram_sdp` gained
`ZERO_UNREAD`, which clears the read register through the EBR's output reset
in a cycle without a read, so the queue data ORs its banks. The planner's
frame FIFO dropped the collision bypass, whose word was never shown.

## Whole design

`make pack` on each commit. Commit 22ae756 has the RTL of c60bb25.

| Figure | 22ae756 | 1cad492 |
|---|---|---|
| Yosys LUT4 | 47,862 | 39,441 |
| Yosys CCU2C | 6,728 | 6,728 |
| Yosys TRELLIS_DPR16X4 | 392 | 697 |
| Yosys TRELLIS_FF | 50,962 | 36,512 |
| Packed TRELLIS_COMB | 67,032 | 60,441 |
| Packed TRELLIS_FF | 50,829 | 36,379 |
| Packed TRELLIS_RAMW | 392 | 697 |
| DP16KD | 181 | 181 |
| MULT18X18D | 28 | 28 |

## Out of context

`scripts/ooc.sh` at 66.7 MHz with the file lists of `scripts/ooc_all.sh`,
seeds 1 and 2 side by side. The channel pipeline after the change is commit
bdb3bbe, whose pipeline RTL and wrappers in their default settings are those
of 1cad492.

| Unit | Seed | Before MHz | After MHz | Before LUTs | After LUTs | Before FFs | After FFs |
|---|---|---|---|---|---|---|---|
| channel_pipeline | 1 | 86.5 | 90.2 | 6,105 | 4,840 | 5,632 | 2,105 |
| channel_pipeline | 2 | 90.5 | 94.2 | 6,105 | 4,840 | 5,632 | 2,105 |
| flow_queue | 1 | 84.2 | 92.1 | 7,470 | 6,188 | 2,861 | 2,519 |
| flow_queue | 2 | 88.4 | 94.7 | 7,470 | 6,188 | 2,861 | 2,519 |

The worst paths after the change, seed 1:

```
channel_pipeline: engine mask -> multiplier B3 -> P11 -> product register, 7.51 ns logic, 3.58 ns routing
flow_queue:       reserve merge_from -> merge decision -> record_hold write enable, 2.46 ns logic, 8.40 ns routing
```

## Place and route

`scripts/pnr.sh` on the netlist of commit 1cad492, seeds 1 and 2 side by
side. Seed 1 routed after 103 router2 iterations (238 s of routing, 14 min in
all), against about 220 for seed 1 of c60bb25:

| Clock | Target MHz | c60bb25, seed 1 | 1cad492, seed 1 |
|---|---|---|---|
| core_clk | 50 | 39.0, missed | 51.8 |
| eth_clk | 125 | 87.8, missed | 80.8, missed |
| usb_clk | 60 | 53.1, missed | 66.4 |
| rx0_clk | 125 | 153.7 | 144.1 |
| rx1_clk | 125 | 142.7 | 154.2 |
| link_clk | 125 | 134.5 | 147.3 |

```
hold: 0 violation(s) reported by nextpnr after routing
66 synchronizers, 0 with a problem
eth_clk:  trace.chunks queue_push -> chunk queue, 1.65 ns logic, 10.72 ns routing
core_clk: channel[1].builder.desc_fifo -> channel[0].builder.desc_fifo head CE, 3.47 ns logic, 15.83 ns routing
```

The core and usb clocks now meet on this seed. The eth_clk miss is again
routing in the trace chunk builder, and the worst core path is still the
segmenters' descriptor queues through the link scheduler, with 3% margin.
Seed 2 brought its overuse down to 62 wires by iteration 100, then rose
again from iteration 160 to 7,321 wires at iteration 214, where we stopped
it, as seeds 2 to 4 of `pnr-full-7.md` were stopped.

## Checks

On commit 1cad492: `make unit` 15 passed, `make sim-short` 57 passed, 0
failed, `make faults` 11 of 11 active rows caught (rows 2 and 11 followed
their anchors to lines 626 and 364 of `flow_queue.sv`) and `make lint`
clean. `make model` ran because `flow_queue` changed, although the models do
not read the RTL:

```
	19996990 states, 89691363 rules fired in 89s.
messages: exit 0 after 89 s
	3774951 states, 9793144 rules fired in 161s.
flow_queue: exit 0 after 161 s
```

and all 13 planted model faults were caught. The flow_queue count is the
one that commit cc24cc0 gives for the current model, while the 3,768,038
states of `murphi.md` are from an earlier version of it. Each RTL change was
also seen to fail its unit bench with a planted error, listed in its commit
message. The reset session of the channel_pipeline bench now gives an IUC a
bit loading without codeword parameters, because no earlier check would have
seen parameters that survive a reset.

## Not checked

- Seeds 3 and 4 were not run, and seed 2 did not finish, so there is still
  no four-seed run of the complete design.
- The rate runs, the long set and coverage were not run.
- The generic ASIC synthesis grew from 117,201 to 131,020 cells (27,555 to
  27,843 flip-flops), almost all of it the read multiplexer of
  `table_update`'s pattern file, which the rotating shift register before it
  did not need.

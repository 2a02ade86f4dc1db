# Ring words on the registered take, read-back reset stage, host rule counters

Commit cd406eb follows up `pnr-full-13.md`. The trace ring's chunk fields
and words load on the registered take, so the enable of the word registers
beside the chunk buffer no longer comes from the writer's start decision,
and the read-back crossing's eth port reset passes a stage beside the trace.
The commit also carries the host rule counters (channel register 0x00E,
bridge register 0xA003) and the bridge's ten-cycle delay of its taken count.

Synthesis (`make synth`): 38,682 LUT4, 6,843 CCU2C, 701 TRELLIS_DPR16X4,
36,341 TRELLIS_FF, 181 DP16KD (commit f218350: 38,751, 6,739, 697, 36,038,
181). We ran `make seeds` from 05:58. All four seeds placed and routed, after
68 to 114 router2 iterations, with 326 to 417 s of annealing refinement.

## Clocks

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | `pnr-full-11.md`, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 55.4 | 51.8 | 54.3 | 54.8 | 51.6 to 54.6 |
| eth_clk | 125 | 107.3, missed | 100.9, missed | 114.2, missed | 115.7, missed | 101.2 to 112.6, missed |
| usb_clk | 60 | 77.4 | 66.9 | 71.7 | 77.5 | 61.8 to 69.9 |
| rx0_clk | 125 | 141.5 | 155.3 | 156.2 | 166.4 | 137.4 to 167.5 |
| rx1_clk | 125 | 154.4 | 150.3 | 149.3 | 149.4 | 150.4 to 160.1 |
| link_clk | 125 | 145.6 | 145.9 | 145.6 | 150.8 | 136.2 to 169.1 |

## Routed margins

```
seed 1: input setup 0.669, input hold 0.679, reset recovery 0.063, reset removal 0.437, crossing data 13.000, hold inside clocks 0.059, block RAM ports 3.437; 0 failed
seed 2: input setup 0.669, input hold 0.679, reset recovery -1.501, reset removal 0.272, crossing data 12.376, hold inside clocks 0.017, block RAM ports 3.437; 1 failed
seed 3: input setup 0.669, input hold 0.679, reset recovery 1.230, reset removal 0.256, crossing data 12.079, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
seed 4: input setup 0.669, input hold 0.679, reset recovery 0.987, reset removal 0.304, crossing data 11.544, hold inside clocks 0.017, block RAM ports 3.437; 0 failed
```

Every reset recovery now holds on seeds 1, 3 and 4, the read-back port
reset included. On seed 2 the SDRAM controller's stage misses by 1.501 ns:
it drives the sequencer and 79 pin registers along the whole top edge
(232 reset pins, 5.8 ns of route on seed 3).

## Critical paths of eth_clk

```
seed 1  trace.ring fetch -> fetch < write_used (carry) -> word select at the chunk buffer   1.85 ns logic, 7.47 ns routing
seed 2  trace.chunks taking -> doing_sequence -> closed_full logic (eight LUTs)            1.65 ns logic, 8.27 ns routing
seed 3  trace.ring fetch -> fetch < write_used (carry) -> word select at the chunk buffer   1.85 ns logic, 6.90 ns routing
seed 4  trace.chunks step -> doing_sequence -> op_next -> starting                          2.02 ns logic, 6.62 ns routing
```

The best seed reaches 115.7 MHz, against 112.6 before the fanout work, and
eth_clk stays missed. Two kinds of path are left. On seeds 1 and 3 the ring
compares its fetch pointer with the chunk's used words through a carry
chain and selects the word beside the chunk buffer, 25 to 45 columns from
the pointer. Commit 893afe5 keeps that comparison in a register updated with
the pointer, and gives the SDRAM pin registers a reset stage of their own,
with only the control pins and tristate enables reset. On seeds 2 and 4 the
path runs inside the chunk builder, from its operation registers through
the operation choice and the write decision, eight to nine LUTs spread over
up to 15 columns.
That is the builder's operation choice, which this work did not change.

The largest eth_clk nets on seed 3 (`scripts/net_fanout.py`): the chunk
builder's reset (675 pins, 5.02 ns), the transmitters' resets (336 each,
3.4 and 3.7 ns), the ring's (313, 3.7 ns) and the SDRAM controller's (232,
5.8 ns).

`pnr-full-14-seed3.png` shows seed 3.

# Stop-mode admission with chunks in flight

Release 2.2's ring gave the chunk builder a room of the ring size less the
chunks handed over and not yet read. A chunk handed over keeps its capture
buffer slot until its write returns, and the builder admits a part only
while the room exceeds the busy and reserved slots, so every chunk in flight
was counted twice. With a ring of 4, a part that needed chunk 2 was refused
while chunk 0 was still being written, and a later part, decided after the
write had returned, was admitted behind a loss record. Commit abfc8ff takes
the chunks in flight out of the room (design review row S-28).

## Cases on the old and the new RTL

Each case was run from the testbench of abfc8ff, once with the RTL of
3b24541 and once with the RTL of abfc8ff. The unit bench's five ring room
steps (commit 5d0261d) were run on the ring of 3b24541 and of abfc8ff. On
the old ring only the step after a chunk read passes, because a read
changes the old and the new room alike.

| Case | RTL of 3b24541 | RTL of abfc8ff |
|---|---|---|
| `trace_stop_chunks_in_flight` (ring of 4) | FAIL, 2 failures | PASS |
| `trace_stop_chunks_in_flight_8` (ring of 8) | FAIL, 15 failures | PASS |
| `trace_stop_ring_full` with `expect loss trailing` | FAIL, 2 failures | PASS |
| `tests/unit/trace_ring` of 5d0261d | FAIL, 9 passed, 4 failed | PASS, 13 passed |

On 3b24541 the ring of 4 wrote 3 chunks with 6 plan records and 1 loss
record, and the ring of 8 wrote 7 chunks with 14 plan records and 2 loss
records:

```
trace as written: 3 chunks, 3 compared with the records cut into chunks again, 6 plan records and 1 loss records checked, ...
FAIL trace_stop_chunks_in_flight: trace: 1 loss records read back, where parts may only be lost after the last part captured (2 failures, 2.635 ms in 12 s)
FAIL trace_stop_chunks_in_flight_8: check of 0xB004 read 0x0000000D status 0, expected 0x0000000F under mask 0xFFFFFFFF (15 failures, 2.708 ms in 13 s)
  check of 0xB005 read 0x00000003 status 0, expected 0x00000001 under mask 0xFFFFFFFF
```

`trace_stop_ring_full` had passed on 3b24541 with `expect loss`, which asks
for at least one loss record. Its host reads only after the last part, so a
correct ring writes no loss record there, and the one record it found came
from the fault. The case now expects trailing loss.

## Timing of the trace's core side

The first form of the fix took the room from the ring's next-state counts,
and the read pointer write's path ran on through the room into its register.
Out of context the core side fell to 48.7 to 52.1 MHz on seeds 1 to 4, below
the 66.7 MHz target. The kept form takes the pointer write's room from a sum
of the ring size and the new pointer registered with the access, saturated
to six bits before the compare with the chunks in flight.

`scripts/ooc.sh` with `trace_core_side` at 66.7 MHz, nextpnr's figures after
routing:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 3b24541 | 78.29 | 77.39 | 77.07 | 77.51 | not run | not run |
| first form | 49.78 | 48.72 | 48.96 | 52.13 | not run | not run |
| abfc8ff | 76.67 | 79.40 | 79.40 | 75.10 | 74.01 | 78.89 |

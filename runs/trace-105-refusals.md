# Rate run trace-105: grants refused behind the queue polls

The DR2-1 run `trace-105` (`runs/rate-trace-105.md`) failed on commit 3786e7b,
which carries the trace RTL of 7a49693. Everything that the run was built for
held: the trace buffer peaked at 391 words against the specification's 400
and its admission limit of 1,014, no trace part was lost, and all 61,680
chunks written were compared with the model. The failures were 109 grants
refused with reason 3 (release instant already past) and the parts of those
grants missing from the link and the trace:

    channel 0 counted 62476 accepted and 24 refused grants, model 62500 and 0
    grant ch0 tag 0x241C refused with reason 3, model accepts it
    trace as written: channel 0: 6 parts from tag 0x241C frame 136 missing without a loss record

The refused grants are the last four to six of a frame on every channel, in
frames 136, 177, 218, 259 and 300, with single ones in 308 and 345. The
generator sends a frame's last grant 41.5 us before its release, so these
grants waited more than 40 us in the bridge. Frames 41 apart are 16.4 ms
apart, which is 400 read-back intervals of 41.0 us, so the TRACE_READs meet
the frame at the same phase every 41 frames.

The rate probe reads register 0x1002 every 10 us. Reading the bridge, we
take the cause to be this: the decoder answers a register read only when the
encoder takes its response (`response_ready`), and the encoder is not idle
from a TRACE_DATA's request to its last byte, also while it waits for the
count and the bytes. During the release of 1,000
parts the eth side serves a TRACE_READ only after the chunk writes queued
ahead of it, so a queue poll that arrives then holds the decoder, and every
grant behind it, until the TRACE_DATA has gone out. We ran the same case
twice more to tell the trace RTL from the bridge and the poll:

| RTL | Queue polls | Result | Grants refused | Trace buffer peak |
|---|---|---|---|---|
| merged trace RTL (3786e7b) | every 10 us | fail | 109 | 391 words |
| first release (aed0dba) | every 10 us | fail | 133 | 391 words |
| merged trace RTL (3786e7b) | every 1 ms | pass, 250,000 parts, 61,685 chunks checked | 0 | 391 words |

The first release's RTL, run with `+trace_target=0x8000`, refuses the same
grants, so the trace in the core clock did not bring the fault. With polls a
millisecond apart the merged RTL passes every check of the testbench, which
agrees with the cause above. No waveform of a refused grant was looked at.

On commit 296326a, with the trace RTL of ae839df, the run refuses the same
109 grants and every other figure of its record is the same. On commit
5299d4f, with the chunk builder of 19bc284, it refuses 137, which shows how
much the count depends on where each TRACE_DATA falls; its trace figures
are those of the others.

The 1 ms run polled the queue only 101 times, too few for the record's
queue checks, and was not recorded by `make rate`.

## Fix

We kept the 10 us polls and changed the bridge (design review S-14). The
decoder of commit 15162f1 carries out a register access that meets a
TRACE_DATA being sent at once and puts its answer in an answer queue of
eight entries, which the encoder sends after the TRACE_DATA in command
order. BAD_COMMAND and the bridge's own refusals take the same queue. Only a
full queue, a TRACE_READ or a FLASH now makes a command wait, so the grants
behind the polls go on to the core. The queue is 68 bits by 8 in
distributed RAM.

We ran `tests/rate/run.sh trace-105` alone on commit 15162f1, with the
testbench unchanged:

    PASS trace-105: 120.471 ms in 755 s, checked, 250000 packets, 26250000 payload bytes, 30502 frames rebuilt, 72.300 us to spare at the pins, 0 of 125 segments ahead

| RTL | Queue polls | Result | Grants refused | Queue polls answered | Trace buffer peak |
|---|---|---|---|---|---|
| merged trace RTL (3786e7b) | every 10 us | fail | 109 | | 391 words |
| chunk builder of 19bc284 (5299d4f) | every 10 us | fail | 137 | | 391 words |
| answer queue (15162f1) | every 10 us | pass, 61,685 chunks checked | 0 | 10,030 of 10,030 | 391 words |

The run's record is `runs/rate-trace-105.md`. The smallest margin to a
deadline at the pins was 55.2 us and 0xA003 read 0 at the end. We did not
log how deep the answer queue went in this run.

The unit testbench `tests/unit/host_bridge` holds a TRACE_DATA's bytes back
and sends ten register accesses with a grant behind each. On the decoder of
5fb9e54 it fails with one of seven external accesses carried out and none
of eight grants taken, and on 15162f1 it passes.

The short set on 15162f1 passed 81 of 82 entries. `trace_core_reset`
fails ("flow 3 port 0 frame sent at 1972.520 us never rebuilt", 3 frames
outside every loss window), and it passes on 5fb9e54 with the same
testbench. The link packets of the two runs carry the same tags and byte
counts, and after the core reset those of 15162f1 leave 8.5 us later. The
host's core time read after the reset is what changed: on 5fb9e54 the read
of 0x1000 waited behind a TRACE_DATA and was answered 17.3 us after it was
asked, while on 15162f1 the testbench's polls of 0x1002 during the reset
were answered sooner, the recovery began 19 us earlier and 0x1000 was
answered in 0.3 us. The testbench takes the core time as sampled halfway
between asking and the answer, which is exact only when the read is
answered at once, so on 5fb9e54 it armed the timebases 8.6 us early and on
15162f1 it did not.

A scoreboard print added in a copy of the tree (not committed) names the
three missing frames: flow 3 on port 0, sent at 1972.5, 1979.1 and 1985.6
us, 6.56 us apart. Three such frames take
19.7 us on the wire, which matches the 19.4 us by which the recovery came
earlier and suggests that the frames lost follow the time of the host's
set-up after the reset. We did not find the mechanism. Flow limits return to
2,048 blocks at a core reset, so the set-up does not open the flow's queue,
and we did not follow the model's queue through the recovery. The case
stays a miss until the testbench or the case allows for it. It is also in
`tests/faults/trace.list`, so `scripts/faults.py run` on 15162f1 started
each trace row from one failure. All 18 rows that were run were caught
(the rest are marked equivalent), and none of them is in the bridge.

## trace_core_reset after the answer queue

The set-up after the reset is not what moved. We printed the testbench's
times in a copy of the tree (not committed) on `int` (f77245a, with the
answer queue) and on the same tree with the RTL of 5fb9e54. The core time
read after the reset met no TRACE_DATA on `int`: 0x1000 and 0x1001 were
asked at 1700.000 us and both answered by 1702.000 us, so the timebases
were armed within 1 us. What moved is the end of the core reset itself. The
write of 0x0001 that ends it meets a TRACE_DATA on both RTLs:

| RTL | Reset end asked | Acknowledged | First flow 3 frame rebuilt after it | Flow 3 frames rebuilt after it |
|---|---|---|---|---|
| 5fb9e54, decoder waits | 1645.100 us | 1671.652 us | sent at 1677.320 us | 48, the last sent at 1985.640 us |
| f77245a, answer queue | 1645.100 us | 1659.603 us | sent at 1651.080 us | 49, the last sent at 1965.960 us |

The old decoder carried the write out only when its answer could go, about
26 us late, so the core stayed in reset and dropped four more frames of
flow 3. The answer queue carries it out at once. Both are allowed, and the
frames that the later end drops are inside the case's loss window. After the
reset, flow 3 gets only the grants for frames 106 and 107, released at case
time 960 and 1095 us, after its traffic has ended. Their bytes are the same
on both RTLs, so with four more frames queued the last three no longer fit
and stay in the queue. At the end 0x1143 reads 1434 bytes, two whole frames
of 518 bytes with header and the rest of the third, whose first segment left.

The frames are not lost. The model does not flush its queue at the reset:
it still releases the cleared grant for frame 104 at case time 690 us and
rebuilds flow 3's frames from before the reset, so it reaches the last three.
The scoreboard required every frame that the model rebuilds outside the loss
windows, which no RTL can meet when it keeps more frames after a reset than
the model leaves room for. The interface requires nothing of frames that no
grant takes.

## Fix in the testbench

After a case with a reset or a clock loss the testbench now reads 0x1140 + f
for every flow. The newest frames of a flow, sent after the last one rebuilt,
count as still queued up to that byte count, and the oldest of them may be
split. The core time read waits for no TRACE_READ to be outstanding and
repeats if a TRACE_DATA arrived between request and answer, for the anchor
and for the recovery alike, and the rate probe dates a 0x1002 poll answered
behind a TRACE_DATA by its request. Neither timing change was needed for
this case, but both readings were wrong whenever a read met a TRACE_DATA.

    PASS trace_core_reset: 6.540 ms in 23 s, checked, 85 packets, 121995 payload bytes, 171 frames rebuilt, 57.892 us to spare at the pins, 0 of 1 segments ahead
    queue: frames that the model rebuilds and the core still holds at the end: 3

| Tree | trace_core_reset |
|---|---|
| f77245a | fail, 3 frames never rebuilt |
| queued bytes counted, whole frames only | fail, 1 frame never rebuilt (the split one) |
| queued bytes counted, oldest frame may be split | pass, 3 frames still queued |
| the same with 0x1143 taken 1000 bytes low (planted) | fail, 2 frames never rebuilt |

On ceedc7a the short set (`tb/run.sh --short`, four cases at a time) passes
83 of 83 entries with the damaged cases caught, and only `trace_core_reset`
has frames outside the loss windows excused as still queued. Whether a case
of the short set took the core time read's second try was not logged, and the rate
runs, where 0x1002 polls meet TRACE_DATAs, were not run with the change.

The RTL of 5fb9e54 was run with the scoreboard change alone (c261703) and
passes with 167 frames rebuilt. No RTL fault was found. The model still does not flush its queue at
a core reset, so a frame that the core drops for the reset and the model
rebuilds is excused only by the loss window.

## Out of context

`host_bridge` with `packer_pkg.sv`, `cdc_sync.sv`, `cdc_pointers.sv`,
`cdc_fifo.sv` and the four `host_bridge*.sv` files other than
`host_bridge_pins.sv`, at 80 MHz (`scripts/ooc.sh`, which has no bridge
entry in `scripts/ooc_all.sh`):

| RTL | Clock | Seed 1, MHz | Seed 2, MHz |
|---|---|---|---|
| 5fb9e54 | usb_clk | 128.8 | 131.3 |
| 5fb9e54 | core_clk | 186.3 | 174.0 |
| 15162f1 | usb_clk | 131.5 | 127.6 |
| 15162f1 | core_clk | 192.0 | 187.2 |

| RTL | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| 5fb9e54 | 840 | 135 | 1,048 | 11 | 3 |
| 15162f1 | 849 | 135 | 1,058 | 28 | 3 |

The worst usb_clk path of seed 1 still starts at the read pointer of the
port's receive FIFO. The full device was not placed and routed with the
change.

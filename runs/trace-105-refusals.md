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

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

No fix was made. Either the bridge lets a register read's answer pass a
TRACE_DATA that waits for its bytes, or the rate runs poll the queue less
often than every 10 us while the trace is read back. The record stays a
failure until one of them is chosen. The 1 ms run polled the queue only 101
times, too few for the record's queue checks, and was not recorded by
`make rate`.

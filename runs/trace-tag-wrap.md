# Trace check after the grant tags wrap

The full-length DR-10 rate run on commit 177e4d1 met every rate figure, but the trace checker failed once the 16-bit grant tags had wrapped, about 65,000 grants in:

    FAIL dr10: trace: channel 0: part of tag 0x0 carries flow bytes past the record's 61 (40 failures, 119.909 ms in 966 s)
    trace: channel 0: stored bytes of tag 0x0 frame 100 differ from the link at byte 2

The fault was in the testbench, not in the design.

## Cause

The rate generator numbers its grants with one 16-bit tag counter, so each channel uses every tag again after the wrap. The testbench kept every link payload in a map under its channel, tag and codeword index, and a later grant with the same tag overwrote the payloads of the earlier one. The trace checker then compared each traced part of an earlier grant with the segment and pad of the later grant, which has another sequence number and another reserved length. The design only carries the tag, from the grant word into refusals, plan records, loss records and link headers, and matches nothing on it. The exact-mode scoreboard had the same key for the model's packets and kept the first grant, so there an exact payload after a reused tag would have been compared with the earlier grant's packet. The rate runs are not exact, so DR-10 did not reach it. The 40 failures are the checker's limit on the failures it lists, not a count of bad parts.

## Fix

Commit 41c4eac adds the frame of the codeword's first bit, which every link packet carries, to both keys. Two grants of one channel can share a tag only if they lie in different frames, and a case that gives two grants of one channel the same tag in one frame now fails at its start. A traced part whose link packets are not found also fails now in a case without a core or link reset, where the check used to pass over it. No RTL changed.

Two short cases reproduce the fault in seconds instead of a 17-minute run. `trace_tag_wrap` runs four channels at full grant load with tags from 0xFFC0 through 0xFFFF to 0x003F and round again, so every tag comes back a frame later. `tag_reuse` gives two channels four tags for three grants a frame and runs in exact mode.

## Results

| Run | Testbench | Result |
|---|---|---|
| `dr10`, full length | 177e4d1 | fail, 40 trace failures listed |
| `dr10`, full length | 41c4eac | pass, every check of the record holds |
| `trace_tag_wrap` | 22ae756 | fail, "record of tag 0xFFC0 has sequence 0, its segment 128" |
| `trace_tag_wrap` | 41c4eac | pass, 1,020 parts read back and checked |
| `tag_reuse` | 22ae756 | fail, "ch0 tag 0xFFFE codeword 0 payload differs from the model at byte 1", 32 failures |
| `tag_reuse` | 41c4eac | pass |
| `trace_tag_wrap`, key frame with bit 15 flipped | 41c4eac | fail, "part of tag 0xFFC0 frame 100 has a codeword that never came over the link" |
| `tag_reuse`, third tag of each frame set to the first | 41c4eac | fail, "ch0 tag 0xFFFE is used by two grants in frame 100" |

The full-length run on 41c4eac said:

    PASS dr10: 119.909 ms in 463 s, checked, 349872 packets, 26187120 payload bytes, 30584 frames rebuilt, 30.568 us to spare at the pins, 0 of 98 segments ahead
    trace: 873984 bytes read back, 9797 records, 349872 captured, 0 lost, 64138 laps, 0 answers dropped at an eth reset

Every figure of `runs/rate-dr10.md` other than the result, the failure count, the wall time and the memory is the same as on 177e4d1. The wall time fell from 16.5 to 7.9 minutes, which we put down to the machine's load and not to the change. The 22ae756 rows used that commit's testbench with the new case files. `make sim-short` passes 59 of 59, the four damaged cases caught, and `make unit` passes 15 of 15.

## Not checked

The run captures in overwrite mode and the paced host reads back only 9,797 of the 349,872 parts, so most parts are never compared with the link. Chunks are compared byte for byte only up to the first lap (7 chunks). GRANT_REFUSED carries only the channel and tag, so the scoreboard still matches a refusal to every grant with that tag, and no case refuses a grant whose tag is in use twice. The other rate runs were not run again.

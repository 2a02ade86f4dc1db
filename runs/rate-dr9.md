# Frame-count drift over 100,000 frames

`make rate-drift` runs `tests/drift`: the timebase and the link framer of the
design in Verilator with the far end's frame count kept on the link's word
clock, as the modulator keeps it. The serializer is left out (its edge clock
is held still) and the far end reads the framer's words, so this run says
nothing about sampling at the pins. The top-level testbench covers that with
its receiver at 100 ppm off.

Every frame start is checked against the reference model's
`floor((start + n period) / 256)` in core cycles. For every packet the run
keeps the distance between the far end's word count, in 1/256 core cycles,
and the start of the packet's frame. A drift would widen that distance by
the error of the period in every frame.

## Runs

The timebase-alone runs come from commit 1bcf61d, the run through the framer
from commit 1301ace. Neither commit changes the timebase or the framer
against the other.

| Run | Frames | Result |
|---|---|---|
| K 9, Ncp 128, 50 kHz, through the framer | 100,002 | pass, distance spread 180 units (0.70 core cycles) |
| timebase alone, every Ncp of both spacings at K 6 and at the envelope's largest K (28 runs) | 100,002 each | pass, every frame started in its due cycle |
| K 9, Ncp 128, period 1 unit too long, through the framer | 202 | fails, as it must (start cycle off, spread 308 units) |

The spread of 180 units is the fraction of a core cycle at which each frame
starts. It did not grow over the run.

## What failed first

The first run through the framer (commit 1bcf61d) failed after 65,536
frames with a spread of 65,536 periods: the run's own far end took the
16-bit frame number as an absolute count. Commit 1301ace unwraps it, and the
rerun above passes. The design was not at fault.

Not run: the serializer and pin sampling over 100,000 frames, and any other
numerology through the framer.

## Run on the final RTL

We ran `make rate-drift` again on commit 6447ff3, after the link's reset
stages and crossing pointers were folded into shared modules. All 30 runs
passed in 13 min 41 s, six at a time: the run through the framer kept a
spread of 180 units (0.70 core cycles) over 100,002 frames, every
timebase-alone run started every frame in its due cycle, and the skewed
period was caught (spread 308 units after 202 frames).

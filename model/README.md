# Reference model

The model computes everything the packer places on the link from the same inputs the design gets: capacity from the raw tables, the codeword plan, parts, segments, link packets and the link word stream. It also holds the far-end reassembler, the trace record format and the case-file parser described in `doc/cases.rst`. The top-level testbench links the library and uses the model as its scoreboard.

## Building

```
make -C model          # build/model/packer_model and build/model/libpacker_model.a
make -C model test     # unit tests, then the command line on every case file
```

The testbench compiles against `model/include/packer_model.h` and links `build/model/libpacker_model.a`. Everything is plain C++17 at `-O2`.

## Command line

| Command | Output |
|---|---|
| `packer_model plan <case>` | per grant, the bits of each frame, N, C, leftover bits, codewords and parts |
| `packer_model run <case>` | grants, parts, refusals and notes as `#` lines, then one `packet` line per link packet in hex |

A parse error prints the file, line and reason and exits with status 1.

## Scope

The model is exact for one run without resets. It does not follow domain resets, receive-clock loss or host stalls, and it notes them in its output. Timing inside the design is reduced to a few rules. A frame is in the queue a fixed settle time after its last byte, and each part reserves at its release instant. A FLASH command holds the bridge decoder for the specification's time. Each channel pipeline plans at its fastest pace, which finds the parts that must reach the release queue late. Packet order across channels is nominal, because the link also keeps the ticket order of first codewords. Block counts for the flow limit assume that reserved blocks return at once.

For the trace, the model gives every part's plan record and the bytes the part puts in its channel's stream, cuts a stream into chunks, and holds the host-side decoder that rebuilds each channel's stream from chunks read out of the ring. Which parts a capture loses, and where chunks are flushed, depend on timing inside the design, so the testbench checks those against the records and counters rather than the model.

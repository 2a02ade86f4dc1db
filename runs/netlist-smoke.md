# Netlist smoke test

We ran `short_frames` on the synthesized netlist of the whole design with `make netlist-smoke`, on commit 0d3fac0. Its RTL is that of 43ffc1b, unchanged since c60bb25. The netlist is `build/synth/top.json` of `make synth`, written as Verilog by yosys 0.69 (1,442,227 lines), and Verilator 5.046 built it with the testbench.

| Cells | Count |
|---|---|
| LUT4 | 46,836 |
| CCU2C | 6,739 |
| TRELLIS_FF | 50,353 |
| TRELLIS_DPR16X4 | 392 |
| DP16KD | 181 |
| MULT18X18D | 28 |
| TRELLIS_IO | 41 |
| clock and I/O logic cells | 54 |

## Result

| Build | Verilator build | Case run | Result |
|---|---|---|---|
| RTL | 34 s | 5 to 7 s | pass |
| netlist | 21 to 28 min, four compile jobs | 88 to 106 s | pass |
| netlist with one LUT4 inverted | 62 min, one compile job | 109 s | fail, as it must |

The first run of the target took 29 min 42 s, of which the build was about 28 min on a machine shared with other runs. Verilator held 5.2 GB while it converted the netlist, and one generated unit took 14 min to compile. On 0d3fac0 the netlist was unchanged, the build was kept, and the target took 1 min 56 s.

The case said, on the netlist of 0d3fac0:

    PASS short_frames: 1.804 ms in 106 s, exact, 36 packets, 24108 payload bytes, 300 frames rebuilt, 130.664 us to spare at the pins, 0 of 3 segments ahead

which is the RTL's result to the last figure, 130.664 us at the pins included, as a zero-delay simulation of the same cycles should give.

## The check on a damaged netlist

To see the target fail, we copied the netlist, inverted the INIT of the LUT4 `link.framer.term_LUT4_Z` (16'hfffc to 16'h0003), which feeds bit 2 of the link framer's CRC term, and ran the case on the copy with `NETLIST_FILE` and a build folder of its own:

    FAIL short_frames: link counted 36 packets, receiver 0 (37 failures, 2.003 ms in 109 s)
      link: packet bad payload CRC at 1327188000
      link: packet bad payload CRC at 1327516000

The receiver took none of the 36 packets, the log shows bad payload CRCs (the first 20 are printed), and no grant and no frame of either flow arrived.

## First attempts

The first build stopped in Verilator on the cell library's TRELLIS_IO:

    %Error-UNSUPPORTED: .../top.v:1219692:6: Unsupported: tristate in top-level IO: 'T'

That model tests T against Z, so `tb/netlist` has a TRELLIS_IO model of its own, like the BB model of `tb/primitives`. The library's DP16KD is an empty black box and it has no MULT18X18D, so both are modelled in `tb/netlist` for the modes that the netlist uses, checked against the netlist's own cell parameters and pin connections.

## Not checked here

* Timing. The simulation has no delays.
* X. Verilator has two states, and every cell starts at its initial value.
* The link order check of `link_scheduler`, which synthesis drops.
* Any other case. Resets after power-up, receive clock loss, the trace and SDRAM read-back, PAUSE, MDIO and the flash do not run in `short_frames`.
* The DP16KD model on its own. It is trusted because 181 block RAMs carry every frame and packet of the case, not through a test of its own.

## Run on the final RTL

We ran `make netlist-smoke` again on the netlist of commit 92f14cc (38,751
LUT4, 6,739 CCU2C, 36,038 flip-flops, 697 TRELLIS_DPR16X4, 181 DP16KD), the
design's RTL after the LUT savings, the scheduler's registered handshake and
the I/O fixes. The netlist build took 32 minutes on a machine shared with
four place and route runs, and the case passed with the RTL's figures:

    PASS short_frames: 1.804 ms in 85 s, exact, 36 packets, 24108 payload bytes, 300 frames rebuilt, 130.664 us to spare at the pins, 0 of 3 segments ahead

## Failure on the release RTL and its cause

From commit 6fdd84a on, `short_frames` failed on the netlist with

    FAIL short_frames: flow 5 port 1 frame 95 differs from the model's queue order (1 failures, 1.806 ms in 74 s)

while the RTL passed. The MAC counters and the queue's drop counters matched
the model, so the two frames were taken in and lost inside. We added a
monitor to the harness, for this run only and not kept, that printed port
1's frame FIFO signals on both clocks, and built it once on the RTL and once
on the netlist of commit 4dda327 (RTL of 6fdd84a). Every word entering the
queue was the same except one:

| Time (us) | RTL | Netlist |
|---|---|---|
| 1,253.560 | `00002f02c599cd4b5`, last word of a frame | `00000000000000000` |

The write side was identical in the two runs down to the block RAM's write
enable and address: word 0x35f was written on the receive edge at
1,253.000000 us. A core_clk edge falls at exactly that instant. In the
netlist the core side read word 0x35f at 1,253.480 us and got zero, a word
never written. The Verilator model of the netlist schedules the DP16KD
model's port processes in its active region and clears the flag of a
pending nonblocking array write for both ports whenever either clock's
trigger fires. The core_clk trigger, taken in a second pass of the same
instant, cleared the receive port's pending write. Without its last word
the frame ran on into the next, and the reassembler lost frames 95 and 96.
The case passed with its traffic 10 us later only because no write then met
a core edge.

`tb/netlist/DP16KD.sv` now writes the array at once and moves its output
latch 1 ps after the edge, so the registers that take the output on that edge
still see the old word. A first change, clocking each port from its own pin
instead of through a vector of both pins, did not help: the same failure
came back, as the scheduling above explains.

Reading the crossing while looking for the cause found a real fault: the
frame FIFO's Gray write pointer jumped a whole frame at a commit (design
review row S-11). It was fixed in the same commit, but it is not the cause
of this failure, since a zero-delay simulation takes all bits of a register
on one edge. The fixed RTL with the old model failed the same way.

| Netlist | DP16KD model | Result |
|---|---|---|
| 4dda327 (RTL of 6fdd84a) | nonblocking writes | fail, frame 95 |
| S-11 fix | nonblocking writes | fail, frame 95 |
| S-11 fix | each port on its own pin | fail, frame 95 |
| S-11 fix | writes at once, output 1 ps late | pass |

The last row is the netlist of the RTL of commit 0bc1d28, synthesized and
run with `make netlist-smoke` in a build folder of its own on a machine
shared with other runs (the case took 182 s):

    PASS short_frames: 1.812 ms in 182 s, checked, 36 packets, 24108 payload bytes, 300 frames rebuilt, 130.444 us to spare at the pins, 0 of 3 segments ahead

which is the RTL's result on the same commit to the last figure. The
case's setup now also writes every missing register it probes, so its
timing moved from 1.806 to 1.812 ms.

Not checked: the model now returns the new word to a read on one port at
the instant the other port writes it, where the block leaves it undefined.
The design's rule is that no such read happens (specification, section
Block RAM ports), and the RTL wrappers return X for it, but the netlist run
does not check the rule.

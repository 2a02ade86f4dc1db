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

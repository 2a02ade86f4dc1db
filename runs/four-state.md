# Four-state run

We ran the whole top level's RTL in Icarus Verilog 13.0 with X kept, with `make four-state` on commit 7ac11c3. Its RTL is that of 43ffc1b, unchanged since c60bb25. Yosys 0.69 elaborated it with `read_slang --no-proc` into 5.7 MB of Verilog with the vendor cells left as instances, and Icarus ran it with the models of `tb/primitives`.

The domains left reset at 1,002.076 us, when the receive and bridge clocks had been present for 1 ms. From then on every change of a checked output was checked 1 ps later for 60 us, while each port received four good frames, which both MACs committed.

    reset ended at 1002.076 us
    PASS four_state: no unknown output from 1002.076 to 1062.076 us, 15001 checks, 4 frames per port (298 s)

The target took 5 min 26 s, almost all of it in Icarus.

## Result

| Run | Commit | Result |
|---|---|---|
| RTL as it is | 7ac11c3 | pass, 15,001 checks, none unknown |
| `mdio_master` without the reset of `reset_hold` | 7ac11c3 with one line removed | fail, as it must, every check |
| RXF# left floating | 4e3c326 with an earlier testbench | pass |

The planted fault leaves `reset_hold` unknown until the host writes it, and the PHY reset pins follow it:

    unknown: phy0_reset_n, phy1_reset_n at 1002.076 us
    reset ended at 1002.076 us
    unknown: phy0_reset_n, phy1_reset_n at 1002.076 us
    unknown: phy0_reset_n, phy1_reset_n at 1002.080 us
    ...
    FAIL four_state: 15001 of 15001 checks found an unknown output from 1002.076 to 1062.076 us (436 s)

## First attempts

* Icarus could not parse the RTL's SystemVerilog on its own, so yosys elaborates it. Its first output held `$bwmux` cells, which Icarus does not know, and `bwmuxmap` now turns them into gates.
* The EHXPLLL and DELAYG models aborted Icarus (`eval_tree.cc:570: failed assertion lv.len() == rv.len()`) on an == between string parameters of different lengths. Commit 4e3c326 decodes them with case and != instead, and the short set passes as before. The USRMCLK model assigns a package variable, which Icarus cannot parse, so a bare cell stands in for it and the run checks its inputs.
* The first full run reported every output group unknown at the instant reset ended, although all were 0 or 1. Icarus's `$isunknown` returns 1 for a concatenation of known bits, so the checks now use a reduction XOR.

## What the run shows and what it does not

A floating RXF# still passed, because the processes that yosys writes take the else branch of an `if` on X, as the RTL does. The run therefore catches a register without a reset that reaches a control output, as the planted fault shows, but not X that enters at a pin.

Not checked here:

* outputs before reset ends,
* the host, grants, the trace and SDRAM reads, PAUSE, MDIO transfers, the flash and every reset after power-up, none of which the run drives,
* the simulation-only assertions, which the elaboration drops.

## Run on the final RTL

The flash access and `USRMCLK` moved into the `config_flash` wrapper, so the
check reaches the cell as `\flash.clock_pin` in the flattened netlist. With
that the run on the RTL of commit 92f14cc passed (4 min 42 s of Icarus):

    reset ended at 1002.076 us
    PASS four_state: no unknown output from 1002.076 to 1062.076 us, 15002 checks, 4 frames per port (282 s)

## Host traffic through the bridge

The testbench now has its own bridge chip in synchronous 245 FIFO mode.
At the same instant as the frames, 5 us after reset, the host reads the
identity, writes 1000 to flow 0's block limit (0x1100) and reads it back,
and sends a grant on channel 0, which is not enabled. Every response byte
must be known and as expected. The run on commit 281eaae, made by
`make release STEPS="test coverage four-state model"`, passed in 5 min 15 s
for the target, 283 s of it in Icarus:

    reset ended at 1002.076 us
    PASS four_state: no unknown output from 1002.076 to 1062.076 us, 15076 checks, 4 frames per port, 25 host response bytes (283 s)

The host's checks were seen to fail on two inputs, each planted in a copy of
the testbench of commit e53d6e5 and run on the same elaborated RTL:

| Run | Result |
|---|---|
| RTL and testbench as committed (commit 281eaae) | pass, 15,076 checks, 25 response bytes as expected |
| low nibble of the block limit's last data byte unknown on the bus | fail, `host: response byte 19 is ex, expected e8` |
| RXF# left floating | fail, `host: 0 response bytes, expected 25` |

In the first, the X went through the register and the crossing into the
core and came back in the read-back, and `usb_data` was reported unknown
from 1007.290 us, both while the chip drove it and while the bridge sent the
read-back. The floating RXF#, which passed before the host traffic was added,
now fails, because the bridge never reads the commands.

Not checked here: accepted grants and their codewords, table writes,
TRACE_READ, FLASH and a usb reset, and X on any input that does not change
what the run checks.

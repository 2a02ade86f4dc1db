# Out-of-context timing of flash access and the host bridge

We placed and routed `flash_access` and `host_bridge` (with its new FLASH arm) each on its own at 80 MHz, the 60 MHz `usb_clk` with a third of margin, on seeds 1, 2 and 3. The RTL is that of commit ccd5685. For comparison, `host_bridge` of commit e026394, before the FLASH arm, ran once on seed 1.

The first `flash_access` run stopped in packing:

```
ERROR: Failed to pack flipflop 'miso_captured_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

An out-of-context run has no I/O sites, so `scripts/ooc.sh` cannot take a unit whose pin registers carry `syn_useioff` (the flash pins here, the bridge pins in `host_bridge_port`). We ran the same two steps with the attribute removed after synthesis, which leaves those registers in the fabric. Their paths to and from the pins are the budget in the specification's flash section and in the pin plan.

```
yosys -p "read_slang FILES --top UNIT; synth_ecp5 -nowidelut -top UNIT; setattr -unset syn_useioff a:syn_useioff; write_json OUT/UNIT.json; tee -o OUT/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 80 --seed N --json OUT/UNIT.json --report OUT/report.json
```

The files are `rtl/shell/flash_access.sv` for `flash_access`, and `rtl/core/packer_pkg.sv`, `cdc_sync.sv`, `cdc_fifo.sv` and the four `host_bridge*.sv` files of `rtl/shell` (not `host_bridge_pins.sv`) for `host_bridge`.

## Result

| Unit | Clock | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Result |
|---|---|---|---|---|---|
| `flash_access` | usb_clk | 233.0 | 222.3 | 240.2 | met |
| `host_bridge` | usb_clk | 117.0 | 142.7 | 129.0 | met |
| `host_bridge` | core_clk | 205.6 | 235.8 | 181.2 | met |
| `host_bridge` before the FLASH arm | usb_clk | 133.4 | | | met |
| `host_bridge`, commit c6d3053 | usb_clk | 148.6 | 144.6 | 133.0 | met |
| `host_bridge`, commit c6d3053 | core_clk | 226.8 | 229.1 | 221.3 | met |

| Unit | LUT4 | CCU2C | FF | LUT RAM (16x4) | EBR |
|---|---|---|---|---|---|
| `flash_access` | 162 | 25 | 129 | 0 | 1 |
| `host_bridge` with the FLASH arm | 766 | 111 | 676 | 11 | 3 |
| `host_bridge` before the FLASH arm | 673 | 88 | 644 | 11 | 3 |
| `host_bridge`, commit c6d3053 | 738 | 111 | 676 | 11 | 3 |

The counts are from `synth_ecp5`, seed 1. After packing, `flash_access` takes 234 TRELLIS_COMB cells. The FLASH arm adds 93 LUT4s, 23 carry cells and 32 flip-flops to the bridge, and flash access one EBR, its 512-byte read buffer.

The worst `host_bridge` path (seed 1) runs from the read pointer of the bridge port's receive FIFO through the byte it selects, the decoder's opcode and FLASH count decode and into a counter's clock enable:

```
clk-to-q  0.40  0.40 Source port.rx_read_TRELLIS_FF_Q_2.Q
setup     0.00  8.54 Source reg_write_..._CCU2C_S1_3_B1_TRELLIS_FF_Q_1.CE
2.02 ns logic, 6.53 ns routing
```

## The full design, and the fix

In the full design's place and route (`runs/flash-image.md`) usb_clk reached only 54.0 MHz on seed 2 and 65.1 MHz on seed 3, against 71 to 90 MHz before. The bridge's pins sit on the right edge and its logic near the middle of the die, and the worst path crossed the die twice: from the encoder's byte count to the pin-side write control and back as `tx_ready`, through the encoder's `response_ready` into the decoder, and on through `flash_read_ready` into the read buffer's counters in `flash_access`:

```
routing  4.68  6.62 Net usb_wr_n_..._D[2] (32,63) -> (123,52)
routing  4.43  12.52 Net bridge.tx_ready (123,52) -> (34,63)
2.38 ns logic, 16.14 ns routing
```

Out of context the two ends sit together, so the run above did not show it. Commit c6d3053 fetches a FLASH_DATA byte only into an empty response register, which takes `response_ready` out of `flash_read_ready`. A byte still leaves every two cycles, the pins' own rate. The bridge then reached 133 to 149 MHz out of context and lost 28 LUT4s.

The worst `flash_access` path (seed 1) runs from the capture strobe through the read buffer's hand-over into a clock enable, 1.12 ns of logic and 3.18 ns of routing.

## The answer queue

The complete design's place and route on commit c60bb25 (`runs/pnr-full-7.md`, seed 1) missed usb_clk on a path between the read buffer and the decoder:

```
usb_clk:  flash.buffer read register -> flash.pull
          2.73 ns logic, 16.09 ns routing
```

`pull` read the buffer and stepped the answer counters in the cycle that the decoder's `read_ready` allowed it, and the buffer's output register went straight to the decoder's response register. In that placement the flash access sits far from the bridge, so each of these cycles crossed the die. Commit 42ef200 reads the buffer ahead into a four-byte queue of flip-flops. A byte is fetched while fewer than four are fetched and not taken, so the read enable and the counters see only `flash_access` registers, and the decoder's ready reaches only the queue. `read_valid` and `read_data` are queue registers. With the decoder always ready the queue still gives a byte a cycle, which the unit bench now requires (it reports 383 cycles for 256 bytes when the queue is cut to two bytes). The decoder takes a byte every two cycles, as before.

We ran `flash_access` through `scripts/ooc.sh`, which now removes `syn_useioff` itself (commit f806b6e), on seeds 1 to 3 at 80 MHz:

```
FREQ=80 SEED=1 scripts/ooc.sh OUT flash_access rtl/shell/flash_access.sv
```

| `flash_access` | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| before, commit 22ae756 | 233.0 | 222.3 | 240.2 | 162 | 25 | 129 | 1 |
| with the answer queue, commit d59010c | 161.3 | 163.2 | 162.7 | 204 | 25 | 168 | 1 |

The figures before the change are those of commit ccd5685 again, since the unit had not changed. The queue costs 42 LUT4s and 39 flip-flops. Its worst path now runs from the buffer's output, whose clock-to-output time is most of it, through the queue's shift choice:

```
clk-to-q  4.26  4.26 Source buffer.0.0.DOB7
setup     0.00  6.13 Source buffer.0.0_DOB7_LUT4_C_Z_TRELLIS_FF_Q.DI
4.62 ns logic, 1.50 ns routing
```

That is twice the 80 MHz target, and the path stays inside the unit.

Out of context the decoder is not there, so we also walked the fan-in of the buffer's read port in the netlist of `make pack` back to the first registers, by their source lines, once on commit 22ae756 and once on d59010c:

| Read port of the buffer | Commit 22ae756 | Commit d59010c |
|---|---|---|
| enable: registers in its fan-in | 11 of `host_bridge_decoder`, 14 of `flash_access`, 1 other | 16 of `flash_access` |
| enable: LUT levels | 4 | 4 |
| address | `flash_access` counter | `flash_access` counter |

The walk was a one-off script over the netlist and is not part of the flow.

Commit 7af4d4f puts `flash_access` and its `USRMCLK` cell into `config_flash`, which both top levels now instantiate. `make fallback` synthesizes the fallback image to 761 LUT4s, 121 CCU2Cs, 620 flip-flops and one EBR, against 720, 121 and 581 on commit 22ae756, and the flash's select, data and MISO registers are still packed into their I/O cells.

## Not checked here

* nextpnr reports no hold analysis for these runs.
* The pin registers ran in the fabric, not in their I/O cells, and the `USRMCLK` path is not in the run.
* No place and route of the complete design has run with the answer queue, so its effect on the usb_clk path across the die is not measured. An out-of-context run cannot show that path.

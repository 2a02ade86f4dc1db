# Registered scheduler handshake, new regions and a stalled legaliser

Commit 43ffc1b holds each segmenter's next descriptor in a register of the
link scheduler and brings payload words through a two-word queue asked for by
a registered ready (commit f2a9c26), the fix that `pnr-full-7.md` asked for on
core_clk. It also added two regions, a box for the trace inside the SDRAM
strip and a box for the bridge, its pins and the flash access beside the
bridge pins. We ran `make seeds` on it from 00:44.

## The legaliser that never finished

All four seeds reached "Strict legalising 78216 cells" at about 00:58 and
printed nothing more in 35 minutes of full CPU, so we stopped them. To find
the cause we ran the netlist of commit 845f310 (the same design with the
flash answer queue and the registered chunk queue write) with one region
change at a time:

| Run | Regions | Placer | Seed | Outcome |
|---|---|---|---|---|
| A | as on commit 22ae756 (link, RGMII, resets, SDRAM strip with the trace) | static | 1 | routed after 82 router2 iterations |
| B | A plus the bridge box | static | 1 | stalled in strict legalisation, stopped |
| C | A with the trace in its own box | static | 1 | overuse fell to 33 by iteration 106, then rose to 1,437 by iteration 209, stopped |
| D | A plus both boxes | analytic (HeAP) | 1 | stopped with an error |
| E | D after the pair fix below | static | 1, 2 | seed 2 routed after 120 iterations, seed 1 had 5,841 overused wires at iteration 61 and rising, stopped |

HeAP named the cell:

```
ERROR: Unable to find legal placement for cell 'bridge.refusal_fifo.pointers.move_LUT4_Z'
       of type 'TRELLIS_COMB' after 108624106 attempts, check constraints and utilisation.
```

That LUT drives the clock enables of the bridge's refusal FIFO and also the D
input of a flip-flop named in the trace, because synthesis merged two equal
functions. The packer keeps a LUT in the slice of the flip-flop whose D input
it drives, and the two were bound to different regions, so no site was legal.
`scripts/regions.py` now puts each group of LUTs and flip-flops joined that
way in one region, or leaves the group free when its names disagree (732
cells on this netlist). Run E shows the stall gone. The trace's own box is
dropped again, because with it seed 1 failed to route twice.

## Clocks

| Clock | Target MHz | A, seed 1 | E, seed 2 | Commit c60bb25, seed 1 |
|---|---|---|---|---|
| core_clk | 50 | 51.4 | 52.4 | 39.0, missed |
| eth_clk | 125 | 80.9, missed | 76.9, missed | 87.8, missed |
| usb_clk | 60 | 52.4, missed | 62.0 | 53.1, missed |
| rx0_clk | 125 | 137.3 | 159.8 | 153.7 |
| rx1_clk | 125 | 152.0 | 137.9 | 142.7 |
| link_clk | 125 | 150.1 | 123.3, missed | 134.5 |

Both runs place 66,130 LUTs, 50,320 flip-flops and 181 EBRs. nextpnr reported
no hold violation.

## Critical paths

```
A  eth_clk:  trace.eth_reset.rst_n -> trace.ring.access_data LSR            0.86 ns logic, 11.49 ns routing
A  usb_clk:  bridge.decoder.reg_write -> bridge.refusal_fifo reader_up CE   2.38 ns logic, 16.72 ns routing
A  core_clk: core.scheduler.channel -> core.scheduler word                  3.33 ns logic, 16.13 ns routing
E  eth_clk:  clocks.eth_domain.rst_n -> tx0.tx_enable LSR                   0.86 ns logic, 12.15 ns routing
E  link_clk: link.framer.load -> link.packet_fifo read data CE               1.12 ns logic, 7.00 ns routing
E  core_clk: core.channel[1].intake.part_fifo read data -> core.arbiter     3.11 ns logic, 15.98 ns routing
```

The scheduler's handshake removed the path of `pnr-full-7.md`, and core_clk
meets in both runs. The bridge box takes usb_clk from 52.4 to 62.0 MHz. Both
eth_clk misses are reset nets that run from one register across the die, so
the trace's chunk builder and ring (commit ca48382) and the eth register
target, both transmitters and the MDIO master (commit 72f03e2) now take the
eth reset through stages of their own. The link_clk miss of run E is inside
the link's box, and run A met link_clk with 150.1 MHz.

`pnr-full-8-seed2.png` shows run E, seed 2.

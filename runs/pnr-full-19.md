# Place and route runs 19 to 21: the RTL of abfc8ff, and router1

The stop-mode admission mend (commit abfc8ff, design review row S-28) adds
about 50 LUT4s, 40 carry cells and 18 flip-flops to the trace ring. All
three runs below place the same synthesis of that RTL (66,577 of 83,640
LUTs, 38,311 flip-flops, 179 EBRs), each seed with `scripts/pnr.sh` and
release 2.2's constraints.

## Run 19: router2, release 2.2's floorplan, seeds 1 to 8

Only seed 5 routed, and it missed eth_clk at 118.9 MHz and failed
`clocks.eth_domain.rst_n` recovery by 0.262 ns. The other seven diverged in
router2 and were stopped. Seeds 3 and 6 came within 4 and 8 overused wires
before their overuse rose again.

| Seed | Least overuse (wires, at iteration) | Overuse when stopped |
|---|---|---|
| 1 | 493 at 24 | 6,355 at 53 |
| 2 | 192 at 39 | 5,165 at 81 |
| 3 | 4 at 90 | 840 at 259 |
| 4 | 103 at 43 | 4,451 at 93 |
| 6 | 8 at 97 | 3,699 at 185 |
| 7 | 135 at 38 | 5,752 at 85 |
| 8 | 875 at 23 | 5,592 at 43 |

Seed 3 was placed again with router2's heat map. From iteration 20 to 44
the overuse lay in x 24 to 47, y 16 to 55, at the link scheduler's box,
and the nets with most of it were the segmenters' (`core.channel[*].builder`,
280 of 727 at iteration 20), then the queue's data and the scheduler's
gather state. That is the congestion of runs 9 to 13. On seed 5 the placer
had put 426 of the trace builder's LUT cells inside the scheduler's box,
against 108 on release 2.2's seed 4.

## Run 20: two scheduler boxes, router2, seeds 1 to 4

* A: the box above the strip, x 27 to 56, y 33 to 67, as in run 10 A. The
  legaliser had not finished seeds 2 and 3 after 20 minutes, seed 1
  diverged (least overuse 413), and seed 4 was stopped in the router.
* B: the box widened to x 27 to 62, y 8 to 46. All four seeds diverged
  (least overuse 422, 32, 1,930 and 200 wires).

Neither is kept.

## Run 21: router1, release 2.2's floorplan, seeds 1 to 4

Router2 failed on placements that it had all but routed, so the same
placements were routed with router1, nextpnr's other router. Each seed
routed in 8 to 10 minutes of router1 (489 to 589 s), within 25 minutes of
the start with the placer.

| Seed | core_clk | eth_clk | link_clk | usb_clk | rgmii0_rxc | rgmii1_rxc | Worst reset recovery ns | Routed margins |
|---|---|---|---|---|---|---|---|---|
| 1 | 68.4 | 130.7 | 172.7 | 95.5 | 189.1 | 188.6 | 0.049 | 0 failed |
| 2 | 65.4 | 152.6 | 186.5 | 98.0 | 166.5 | 179.6 | 1.149 | 0 failed |
| 3 | 64.0 | 143.0 | 185.8 | 88.9 | 184.6 | 178.0 | 0.966 | 0 failed |
| 4 | 69.1 | 126.4 | 183.5 | 87.7 | 185.6 | 179.3 | -0.129 | 1 failed |

Seed 4's failing margin is `clocks.eth_domain.rst_n` recovery, as on run
19's seed 5 and release 2.2's seed 3. Against release 2.2 (seeds 3 and 4)
core_clk gains 5 to 16 MHz and eth_clk meets on all four seeds where
router2 had routed two. Hold is met on every seed.

`scripts/pnr.sh` now routes with router1, and the committed seed is 2, the
one with the most eth_clk margin and reset recovery margin. The fallback
image still routes with router2 and meets timing on seed 2.

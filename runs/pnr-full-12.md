# Shallower eth_clk decisions, not kept

Commit f72ee5c adds registered decisions to the SDRAM sequencer (its counter
tests and last column) and to the trace chunk builder (the part sequence's
consume, the chunk queue's valid and a split free-slot search), each with a
simulation assertion (`ooc-trace.md`, `ooc-sdram.md`). After synthesis no
eth_clk path of the whole design was deeper than nine LUTs, against eleven
on commit 4edff9d. The regions are those of `pnr-full-11.md`. We ran `make
seeds` from 03:57.

Seeds 2 and 3 routed after 83 and 118 router2 iterations. Seeds 1 and 4 had
1,676 overused wires at iteration 385 and 3,172 at iteration 174, both
rising, and we stopped them.

| Clock | Target MHz | Seed 2 | Seed 3 | `pnr-full-11.md`, seeds 1 to 4 |
|---|---|---|---|---|
| core_clk | 50 | 54.5 | 54.5 | 51.6 to 54.6 |
| eth_clk | 125 | 103.1, missed | 108.8, missed | 101.2 to 112.6, missed |
| usb_clk | 60 | 63.5 | 56.1, missed | 61.8 to 69.9 |
| rx0_clk | 125 | 166.2 | 153.7 | 137.4 to 167.5 |
| rx1_clk | 125 | 142.7 | 168.2 | 150.4 to 160.1 |
| link_clk | 125 | 138.8 | 148.6 | 136.2 to 169.1 |

```
seed 2: input setup 0.669, input hold 0.679, reset recovery -0.639, reset removal 0.719, crossing data 12.843; 1 failed
seed 3: input setup 0.669, input hold 0.679, reset recovery -0.878, reset removal 0.673, crossing data 13.139; 3 failed
```

```
seed 2  eth_clk: trace.chunks release_channel -> trace.chunks lowest free slot   2.02 ns logic, 7.69 ns routing
seed 3  eth_clk: crossing[4] reg_addr -> tx1.source_address CE                    1.65 ns logic, 7.53 ns routing
seed 3  usb_clk: bridge.decoder reg_addr -> bridge.decoder response CE            2.38 ns logic, 15.44 ns routing
```

The shorter logic did not shorten the eth_clk paths, which stay three
quarters wire, and two seeds of four did not route. We took the two files
back to their state of commit 4edff9d, so the design's RTL is again that of
commit 92f14cc, whose four seeds all routed. The usb_clk miss of seed 3 runs
inside the bridge decoder over 15.4 ns of wire: some of the decoder's cells
share LUT and flip-flop pairs with other units and are left out of the
bridge box (`scripts/regions.py`).

# Rate run dr10: DR-10, mean parts of 75 bytes

We ran `make rate` (dr10, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 444 frames of 225 us on four channels, 100.1 ms of traffic. The generator planned 2.0971 Gb/s of payload capacity in mean parts of 74.8 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.010 times its arrivals.

The run took 18.1 minutes of wall time and 1029 MB of memory. The testbench said:

    PASS dr10: 120.531 ms in 1073 s, checked, 349872 packets, 26187120 payload bytes, 30584 frames rebuilt, 35.248 us to spare at the pins, 0 of 98 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 3.0777 |
| Grant payload capacity (model), Gb/s | 2.0971 |
| Flow bytes the grants can carry (model), Gb/s | 1.9850 |
| Link payload, Gb/s | 2.0978 |
| Link packets | 349872 |
| Largest queue occupancy, blocks | 799 |
| Largest queue occupancy, bytes | 51136 |
| Mean queue occupancy, blocks | 374.7 |
| Peak in each tenth of the run, blocks | 799 491 479 490 484 476 481 475 482 478 |
| Peak in the first and second half after the fill, blocks | 490, 482 |
| Frames committed, ports 0 and 1 | 15292, 15292 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 18.128 |
| Smallest margin to the derived bound at the pins, us | 35.248 |
| Far end's reorder depth used, limit | 0, 98 |
| Parts checked, off capacity | 349872, 0 |
| Frames rebuilt by the far end | 30584 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 349872, 0 |
| Trace bytes read back | 737792 |
| Trace chunks written, compared with the records cut into chunks again | 65845, 65845 |
| Trace records checked as written, failures | 349872, 0 |
| Trace buffer peak, words | 337 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS dr10: 120.531 ms in 1073 s, checked, 349872 packets, 26187120 payload bytes, 30584 frames rebuilt, 35.248 us to spare at the pins, 0 of 98 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0971 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 349872 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 10048 of 10048 | yes |
| queue steady | peak 490 then 482 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 349872 parts captured, 0 lost, 64404 laps | yes |
| trace checked as written | 65845 chunks, 65845 compared again, 349872 records, 0 failures | yes |
| trace buffer below its admission limit | peak 337 words at 87005.4 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

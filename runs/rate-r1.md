# Rate run r1: R-1, grants of three whole 400 us frames

We ran `make rate` (r1, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 249 frames of 400 us on four channels, 99.2 ms of traffic. The generator planned 2.0998 Gb/s of payload capacity in mean parts of 26,247.5 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.063 times its arrivals.

The run took 17.8 minutes of wall time and 442 MB of memory. The testbench said:

    PASS r1: 119.761 ms in 1063 s, checked, 15687 packets, 26142510 payload bytes, 30380 frames rebuilt, 106.084 us to spare at the pins, 0 of 1 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 2.3654 |
| Grant payload capacity (model), Gb/s | 2.0998 |
| Flow bytes the grants can carry (model), Gb/s | 2.0995 |
| Link payload, Gb/s | 2.1029 |
| Link packets | 15687 |
| Largest queue occupancy, blocks | 1574 |
| Largest queue occupancy, bytes | 100736 |
| Mean queue occupancy, blocks | 1240.6 |
| Peak in each tenth of the run, blocks | 1571 1574 1566 1559 1564 1556 1560 1552 1550 1561 |
| Peak in the first and second half after the fill, blocks | 1566, 1561 |
| Frames committed, ports 0 and 1 | 15190, 15190 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 91.236 |
| Smallest margin to the derived bound at the pins, us | 106.084 |
| Far end's reorder depth used, limit | 0, 1 |
| Parts checked, off capacity | 996, 0 |
| Frames rebuilt by the far end | 30380 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 996, 0 |
| Trace bytes read back | 2015744 |
| Trace chunks written, compared with the records cut into chunks again | 48209, 48209 |
| Trace records checked as written, failures | 996, 0 |
| Trace buffer peak, words | 4 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS r1: 119.761 ms in 1063 s, checked, 15687 packets, 26142510 payload bytes, 30380 frames rebuilt, 106.084 us to spare at the pins, 0 of 1 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0998 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 996 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 9917 of 9917 | yes |
| queue steady | peak 1566 then 1561 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 996 parts captured, 0 lost, 44272 laps | yes |
| trace checked as written | 48209 chunks, 48209 compared again, 996 records, 0 failures | yes |
| trace buffer below its admission limit | peak 4 words at 1956.1 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

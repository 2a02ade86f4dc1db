# Rate run dr4: DR-4, 4,095-minislot grants over 17 frames

We ran `make rate` (dr4, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 513 frames of 191.25 us on four channels, 98.1 ms of traffic. The generator planned 2.0959 Gb/s of payload capacity in mean parts of 1,999.4 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.043 times its arrivals.

The run took 17.5 minutes of wall time and 477 MB of memory. The testbench said:

    PASS dr4: 118.231 ms in 1045 s, checked, 76295 packets, 25704115 payload bytes, 30052 frames rebuilt, 20.704 us to spare at the pins, 1 of 7 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9655 |
| Grant coded bits (model), Gb/s | 2.5002 |
| Grant payload capacity (model), Gb/s | 2.0959 |
| Flow bytes the grants can carry (model), Gb/s | 2.0917 |
| Link payload, Gb/s | 2.0980 |
| Link packets | 76295 |
| Largest queue occupancy, blocks | 813 |
| Largest queue occupancy, bytes | 52032 |
| Mean queue occupancy, blocks | 518.9 |
| Peak in each tenth of the run, blocks | 813 723 718 711 716 714 734 720 721 730 |
| Peak in the first and second half after the fill, blocks | 718, 734 |
| Frames committed, ports 0 and 1 | 15026, 15026 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 3.504 |
| Smallest margin to the derived bound at the pins, us | 20.704 |
| Far end's reorder depth used, limit | 1, 7 |
| Parts checked, off capacity | 12856, 0 |
| Frames rebuilt by the far end | 30052 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 12856, 0 |
| Trace bytes read back | 1948672 |
| Trace chunks written, compared with the records cut into chunks again | 48212, 48212 |
| Trace records checked as written, failures | 12856, 0 |
| Trace buffer peak, words | 4 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS dr4: 118.231 ms in 1045 s, checked, 76295 packets, 25704115 payload bytes, 30052 frames rebuilt, 20.704 us to spare at the pins, 1 of 7 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0959 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 12856 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 9843 of 9843 | yes |
| queue steady | peak 718 then 734 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 12856 parts captured, 0 lost, 44406 laps | yes |
| trace checked as written | 48212 chunks, 48212 compared again, 12856 records, 0 failures | yes |
| trace buffer below its admission limit | peak 4 words at 1757.7 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

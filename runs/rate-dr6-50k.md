# Rate run dr6-50k: DR-6 at 50 kHz, 446.25 us frames

We ran `make rate` (dr6-50k, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 224 frames of 446.25 us on four channels, 99.4 ms of traffic. The generator planned 2.0941 Gb/s of payload capacity in mean parts of 7,300.8 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.054 times its arrivals.

The run took 17.6 minutes of wall time and 480 MB of memory. The testbench said:

    PASS dr6-50k: 120.052 ms in 1051 s, checked, 20608 packets, 26165888 payload bytes, 30462 frames rebuilt, 109.620 us to spare at the pins, 0 of 1 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 2.3698 |
| Grant payload capacity (model), Gb/s | 2.0941 |
| Flow bytes the grants can carry (model), Gb/s | 2.0930 |
| Link payload, Gb/s | 2.0969 |
| Link packets | 20608 |
| Largest queue occupancy, blocks | 1646 |
| Largest queue occupancy, bytes | 105344 |
| Mean queue occupancy, blocks | 1187.8 |
| Peak in each tenth of the run, blocks | 1646 1579 1596 1524 1556 1556 1558 1575 1567 1591 |
| Peak in the first and second half after the fill, blocks | 1596, 1591 |
| Frames committed, ports 0 and 1 | 15231, 15231 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 94.340 |
| Smallest margin to the derived bound at the pins, us | 109.620 |
| Far end's reorder depth used, limit | 0, 1 |
| Parts checked, off capacity | 3584, 0 |
| Frames rebuilt by the far end | 30462 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 3584, 0 |
| Trace bytes read back | 2008576 |
| Trace chunks written, compared with the records cut into chunks again | 48460, 48460 |
| Trace records checked as written, failures | 3584, 0 |
| Trace buffer peak, words | 4 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS dr6-50k: 120.052 ms in 1051 s, checked, 20608 packets, 26165888 payload bytes, 30462 frames rebuilt, 109.620 us to spare at the pins, 0 of 1 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0941 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 3584 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 10019 of 10019 | yes |
| queue steady | peak 1596 then 1591 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 3584 parts captured, 0 lost, 44537 laps | yes |
| trace checked as written | 48460 chunks, 48460 compared again, 3584 records, 0 failures | yes |
| trace buffer below its admission limit | peak 4 words at 2017.0 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

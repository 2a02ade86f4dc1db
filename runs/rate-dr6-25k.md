# Rate run dr6-25k: DR-6 at 25 kHz, K = 6, Ncp 640, 277.5 us frames

We ran `make rate` (dr6-25k, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 360 frames of 277.5 us on four channels, 99.7 ms of traffic. The generator planned 2.0971 Gb/s of payload capacity in mean parts of 4,546.5 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.059 times its arrivals.

The run took 17.3 minutes of wall time and 488 MB of memory. The testbench said:

    PASS dr6-25k: 120.088 ms in 1036 s, checked, 37440 packets, 26187840 payload bytes, 30554 frames rebuilt, 67.424 us to spare at the pins, 0 of 1 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 2.4133 |
| Grant payload capacity (model), Gb/s | 2.0971 |
| Flow bytes the grants can carry (model), Gb/s | 2.0953 |
| Link payload, Gb/s | 2.0988 |
| Link packets | 37440 |
| Largest queue occupancy, blocks | 1059 |
| Largest queue occupancy, bytes | 67776 |
| Mean queue occupancy, blocks | 758.5 |
| Peak in each tenth of the run, blocks | 1041 1041 1038 1059 1059 1054 1048 1043 1041 1040 |
| Peak in the first and second half after the fill, blocks | 1059, 1048 |
| Frames committed, ports 0 and 1 | 15277, 15277 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 50.224 |
| Smallest margin to the derived bound at the pins, us | 67.424 |
| Far end's reorder depth used, limit | 0, 1 |
| Parts checked, off capacity | 5760, 0 |
| Frames rebuilt by the far end | 30554 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 5760, 0 |
| Trace bytes read back | 2006528 |
| Trace chunks written, compared with the records cut into chunks again | 48708, 48708 |
| Trace records checked as written, failures | 5760, 0 |
| Trace buffer peak, words | 4 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS dr6-25k: 120.088 ms in 1036 s, checked, 37440 packets, 26187840 payload bytes, 30554 frames rebuilt, 67.424 us to spare at the pins, 0 of 1 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0971 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 5760 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 10017 of 10017 | yes |
| queue steady | peak 1059 then 1048 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 5760 parts captured, 0 lost, 44789 laps | yes |
| trace checked as written | 48708 chunks, 48708 compared again, 5760 records, 0 failures | yes |
| trace buffer below its admission limit | peak 4 words at 1843.9 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

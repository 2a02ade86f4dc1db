# Rate run trace-105: DR2-1, 105-byte one-codeword parts, 1,000 released at once

We ran `make rate` (trace-105, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 250 frames of 400 us on four channels, 99.6 ms of traffic. The generator planned 2.1000 Gb/s of payload capacity in mean parts of 105.0 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.028 times its arrivals.

The run took 18.1 minutes of wall time and 880 MB of memory. The testbench said:

    PASS trace-105: 120.511 ms in 1070 s, checked, 250000 packets, 26250000 payload bytes, 30502 frames rebuilt, 72.300 us to spare at the pins, 0 of 125 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 3.2000 |
| Grant payload capacity (model), Gb/s | 2.1000 |
| Flow bytes the grants can carry (model), Gb/s | 2.0200 |
| Link payload, Gb/s | 2.1015 |
| Link packets | 250000 |
| Largest queue occupancy, blocks | 1442 |
| Largest queue occupancy, bytes | 92288 |
| Mean queue occupancy, blocks | 514.0 |
| Peak in each tenth of the run, blocks | 1442 752 746 741 738 733 738 741 745 745 |
| Peak in the first and second half after the fill, blocks | 746, 745 |
| Frames committed, ports 0 and 1 | 15251, 15251 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 55.188 |
| Smallest margin to the derived bound at the pins, us | 72.300 |
| Far end's reorder depth used, limit | 0, 125 |
| Parts checked, off capacity | 250000, 0 |
| Frames rebuilt by the far end | 30502 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 250000, 0 |
| Trace bytes read back | 1539072 |
| Trace chunks written, compared with the records cut into chunks again | 61685, 61685 |
| Trace records checked as written, failures | 250000, 0 |
| Trace buffer peak, words | 391 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS trace-105: 120.511 ms in 1070 s, checked, 250000 packets, 26250000 payload bytes, 30502 frames rebuilt, 72.300 us to spare at the pins, 0 of 125 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.1000 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 250000 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 10034 of 10034 | yes |
| queue steady | peak 746 then 745 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 250000 parts captured, 0 lost, 58679 laps | yes |
| trace checked as written | 61685 chunks, 61685 compared again, 250000 records, 0 failures | yes |
| trace buffer below its admission limit | peak 391 words at 2480.2 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

# Rate run overload: Overload, grants at 90% of the arrivals

We ran `make rate` (overload, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 40 frames of 135 us on four channels, 5.5 ms of traffic. The generator planned 1.7673 Gb/s of payload capacity in mean parts of 1,864.0 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 0.891 times its arrivals.

The run took 2.7 minutes of wall time and 35 MB of memory. The testbench said:

    FAIL overload: flow 16 port 0 frame due at 6358.596 us was dropped or never rebuilt (2 failures, 25.660 ms in 161 s)
    100 frames sent under PAUSE never rebuilt

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9413 |
| Port 1 frames, Gb/s | 0.9413 |
| Into the queue, both ports, Gb/s | 1.8968 |
| Grant coded bits (model), Gb/s | 2.0139 |
| Grant payload capacity (model), Gb/s | 1.7673 |
| Flow bytes the grants can carry (model), Gb/s | 1.7636 |
| Link payload, Gb/s | 1.7798 |
| Link packets | 1280 |
| Largest queue occupancy, blocks | 1808 |
| Largest queue occupancy, bytes | 115712 |
| Mean queue occupancy, blocks | 1132.3 |
| Peak in each tenth of the run, blocks | 456 644 881 1138 1359 1554 1766 1798 1808 1798 |
| Peak in the first and second half after the fill, blocks | 1554, 1808 |
| Frames committed, ports 0 and 1 | 792, 792 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 33.172 |
| Smallest margin to the derived bound at the pins, us | 48.332 |
| Far end's reorder depth used, limit | 0, 1 |
| Parts checked, off capacity | 640, 0 |
| Frames rebuilt by the far end | 1484 |
| Scoreboard failures | 2 |
| PAUSE frames at the stations (zero quanta not counted) | 18 |
| Time the stations were paused, us | 369.801 |
| Trace parts captured, lost | 640, 0 |
| Trace bytes read back | 604672 |
| Trace chunks written, compared with the records cut into chunks again | 2396, 2396 |
| Trace records checked as written, failures | 640, 0 |
| Trace buffer peak, words | 4 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | FAIL overload: flow 16 port 0 frame due at 6358.596 us was dropped or never rebuilt (2 failures, 25.660 ms in 161 s) | no |
| summary block complete | all keys | yes |
| port 0 at line rate | 0.96513 of the line | no |
| port 1 at line rate | 0.96512 of the line | no |
| grants at 2.1 Gb/s | 1.7673 Gb/s | no |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 640 | yes |
| scoreboard failures | 2 | no |
| queue polls answered | 571 of 571 | yes |
| queue steady | peak 1554 then 1808 blocks | no |
| register reads | 0 failed | yes |
| trace without loss | 640 parts captured, 0 lost, 1215 laps | yes |
| trace checked as written | 2396 chunks, 2396 compared again, 640 records, 0 failures | yes |
| trace buffer below its admission limit | peak 4 words at 1701.4 us, limit 1014 | yes |
| no PAUSE | 18 frames at the stations, 18 counted | no |

This run must fail: its grants carry less than the ports deliver. It failed as it must, on testbench result, port 0 at line rate, port 1 at line rate, grants at 2.1 Gb/s, scoreboard failures, queue steady, no PAUSE.

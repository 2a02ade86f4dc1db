# Rate run profile-mix: Second profile, the DR-10 load on both profiles of every channel

We ran `make rate` (profile-mix, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 444 frames of 225 us on four channels, 100.6 ms of traffic. The generator planned 2.0955 Gb/s of payload capacity in mean parts of 74.4 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.009 times its arrivals.

The run took 18.2 minutes of wall time and 1035 MB of memory. The testbench said:

    PASS profile-mix: 120.995 ms in 1079 s, checked, 351648 packets, 26167584 payload bytes, 30584 frames rebuilt, 37.308 us to spare at the pins, 0 of 99 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 3.0845 |
| Grant payload capacity (model), Gb/s | 2.0955 |
| Flow bytes the grants can carry (model), Gb/s | 1.9829 |
| Link payload, Gb/s | 2.0962 |
| Link packets | 351648 |
| Largest queue occupancy, blocks | 800 |
| Largest queue occupancy, bytes | 51200 |
| Mean queue occupancy, blocks | 376.6 |
| Peak in each tenth of the run, blocks | 800 521 479 493 475 477 483 485 484 480 |
| Peak in the first and second half after the fill, blocks | 493, 485 |
| Frames committed, ports 0 and 1 | 15292, 15292 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 20.188 |
| Smallest margin to the derived bound at the pins, us | 37.308 |
| Far end's reorder depth used, limit | 0, 99 |
| Parts checked, off capacity | 351648, 0 |
| Frames rebuilt by the far end | 30584 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 351648, 0 |
| Trace bytes read back | 722944 |
| Trace chunks written, compared with the records cut into chunks again | 64923, 64923 |
| Trace records checked as written, failures | 351648, 0 |
| Trace buffer peak, words | 177 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS profile-mix: 120.995 ms in 1079 s, checked, 351648 packets, 26167584 payload bytes, 30584 frames rebuilt, 37.308 us to spare at the pins, 0 of 99 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0955 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 351648 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 10097 of 10097 | yes |
| queue steady | peak 493 then 485 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 351648 parts captured, 0 lost, 63511 laps | yes |
| trace checked as written | 64923 chunks, 64923 compared again, 351648 records, 0 failures | yes |
| trace buffer below its admission limit | peak 177 words at 63189.5 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

# Rate run trace-75: DR2-1, 75-byte one-codeword parts, 1,008 released at once

We ran `make rate` (trace-75, scale 1) on commit 4f789b7 in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 346 frames of 288.75 us on four channels, 99.7 ms of traffic. The generator planned 2.0945 Gb/s of payload capacity in mean parts of 75.0 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.009 times its arrivals.

The run took 18.2 minutes of wall time and 1044 MB of memory. The testbench said:

    PASS trace-75: 120.360 ms in 1074 s, checked, 348768 packets, 26157600 payload bytes, 30552 frames rebuilt, 31.012 us to spare at the pins, 0 of 125 segments ahead

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 3.0720 |
| Grant payload capacity (model), Gb/s | 2.0945 |
| Flow bytes the grants can carry (model), Gb/s | 1.9828 |
| Link payload, Gb/s | 2.0954 |
| Link packets | 348768 |
| Largest queue occupancy, blocks | 1038 |
| Largest queue occupancy, bytes | 66432 |
| Mean queue occupancy, blocks | 444.6 |
| Peak in each tenth of the run, blocks | 1038 730 564 553 574 560 562 553 560 565 |
| Peak in the first and second half after the fill, blocks | 574, 565 |
| Frames committed, ports 0 and 1 | 15276, 15276 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 13.852 |
| Smallest margin to the derived bound at the pins, us | 31.012 |
| Far end's reorder depth used, limit | 0, 125 |
| Parts checked, off capacity | 348768, 0 |
| Frames rebuilt by the far end | 30552 |
| Scoreboard failures | 0 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 348768, 0 |
| Trace bytes read back | 747008 |
| Trace chunks written, compared with the records cut into chunks again | 65712, 65712 |
| Trace records checked as written, failures | 348768, 0 |
| Trace buffer peak, words | 406 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | PASS trace-75: 120.360 ms in 1074 s, checked, 348768 packets, 26157600 payload bytes, 30552 frames rebuilt, 31.012 us to spare at the pins, 0 of 125 segments ahead | yes |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.0945 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 348768 | yes |
| scoreboard failures | 0 | yes |
| queue polls answered | 10025 of 10025 | yes |
| queue steady | peak 574 then 565 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 348768 parts captured, 0 lost, 64253 laps | yes |
| trace checked as written | 65712 chunks, 65712 compared again, 348768 records, 0 failures | yes |
| trace buffer below its admission limit | peak 406 words at 1940.2 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

Every check held.

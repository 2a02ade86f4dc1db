# Rate run trace-105: DR2-1, 105-byte one-codeword parts, 1,000 released at once

We ran `make rate` (trace-105, scale 1) on commit 5299d4f in Verilator: both ports back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, PHY 1 and the link receiver at -100 and +100 ppm, and 250 frames of 400 us on four channels, 99.5 ms of traffic. The generator planned 2.1000 Gb/s of payload capacity in mean parts of 105.0 bytes against 1.9656 Gb/s of arrivals, and its tightest flow is granted 1.028 times its arrivals.

The run took 13.3 minutes of wall time and 856 MB of memory. The testbench said:

    FAIL trace-105: trace as written: channel 0: 6 parts from tag 0x241C frame 136 missing without a loss record (310 failures, 120.601 ms in 786 s)
    trace as written: channel 0: 4 parts from tag 0x4C28 frame 177 missing without a loss record
    trace as written: channel 0: 4 parts from tag 0x7432 frame 218 missing without a loss record
    trace as written: channel 0: 4 parts from tag 0x9C3C frame 259 missing without a loss record
    trace as written: channel 0: 6 parts from tag 0xC444 frame 300 missing without a loss record
    trace as written: channel 0: 3 parts from tag 0xE76F frame 336 missing without a loss record

| Figure | Value |
|---|---|
| Port 0 frames, Gb/s | 0.9754 |
| Port 1 frames, Gb/s | 0.9753 |
| Into the queue, both ports, Gb/s | 1.9654 |
| Grant coded bits (model), Gb/s | 3.2000 |
| Grant payload capacity (model), Gb/s | 2.1000 |
| Flow bytes the grants can carry (model), Gb/s | 2.0200 |
| Link payload, Gb/s | 2.1004 |
| Link packets | 249863 |
| Largest queue occupancy, blocks | 1456 |
| Largest queue occupancy, bytes | 93184 |
| Mean queue occupancy, blocks | 514.6 |
| Peak in each tenth of the run, blocks | 1456 743 746 739 731 731 724 735 750 740 |
| Peak in the first and second half after the fill, blocks | 746, 750 |
| Frames committed, ports 0 and 1 | 15251, 15251 |
| Frames dropped, MACs and queue | 0, 0 |
| Late codewords (registers) | 0 |
| Smallest margin to a deadline at the pins, us | 55.188 |
| Smallest margin to the derived bound at the pins, us | 72.300 |
| Far end's reorder depth used, limit | 0, 125 |
| Parts checked, off capacity | 249863, 0 |
| Frames rebuilt by the far end | 30502 |
| Scoreboard failures | 310 |
| PAUSE frames at the stations (zero quanta not counted) | 0 |
| Time the stations were paused, us | 0.000 |
| Trace parts captured, lost | 249863, 0 |
| Trace bytes read back | 1324032 |
| Trace chunks written, compared with the records cut into chunks again | 61679, 61679 |
| Trace records checked as written, failures | 249863, 32 |
| Trace buffer peak, words | 391 |

| Check | Figure | Holds |
|---|---|---|
| testbench result | FAIL trace-105: trace as written: channel 0: 6 parts from tag 0x241C frame 136 missing without a loss record (310 failures, 120.601 ms in 786 s) | no |
| summary block complete | all keys | yes |
| port 0 at line rate | 1.00000 of the line | yes |
| port 1 at line rate | 0.99990 of the line | yes |
| grants at 2.1 Gb/s | 2.1000 Gb/s | yes |
| frames dropped | 0 in the MACs, 0 in the queue | yes |
| late codewords | 0 counted, 0 at the pins | yes |
| parts off capacity | 0 of 249863 | yes |
| scoreboard failures | 310 | no |
| queue polls answered | 10030 of 10030 | yes |
| queue steady | peak 746 then 750 blocks | yes |
| register reads | 0 failed | yes |
| trace without loss | 249863 parts captured, 0 lost, 59093 laps | yes |
| trace checked as written | 61679 chunks, 61679 compared again, 249863 records, 32 failures | no |
| trace buffer below its admission limit | peak 391 words at 2443.4 us, limit 1014 | yes |
| no PAUSE | 0 frames at the stations, 0 counted | yes |

The run missed on testbench result, scoreboard failures, trace checked as written.

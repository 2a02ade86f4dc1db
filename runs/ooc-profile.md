# Out-of-context timing and size of the second profile

The second profile changes two core units that `make ooc` places on their own: `channel_pipeline` (capacity engine, channel tables with the new row maps, table update and planner) and `grant_intake` (check 7). We placed and routed both at 66.7 MHz on seeds 1 to 4 side by side, each seed one `nextpnr-ecp5` process, with the command of `scripts/ooc.sh` and the file lists of `scripts/ooc_all.sh`:

```
FREQ=66.7 SEED=<n> scripts/ooc.sh OUT channel_pipeline rtl/core/packer_pkg.sv rtl/core/link_pkg.sv rtl/wrap/fpga/*.sv \
  rtl/core/sync_fifo.sv rtl/core/capacity_engine.sv rtl/core/codeword_planner.sv rtl/core/channel_tables.sv \
  rtl/core/table_update.sv rtl/core/channel_pipeline.sv
FREQ=66.7 SEED=<n> scripts/ooc.sh OUT grant_intake rtl/core/packer_pkg.sv rtl/core/link_pkg.sv rtl/wrap/fpga/*.sv \
  rtl/core/sync_fifo.sv rtl/core/grant_intake.sv
```

"Before" is commit 64ba937, exported with `git archive`. We ran the RTL of commit ac9b790 first, and again that of commit 9f890d9, which makes the grant checks wait for the row map's sweep after a core reset and writes both banks' mapped bits at once. `scripts/ooc_all.sh` did not list the new `ram_async` wrapper, so `make ooc` would have failed on both units. It lists it from commit b528040 on, and the runs here used every file of `rtl/wrap/fpga`.

## Fmax

Every run meets 66.7 MHz, so no path needed work.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `channel_pipeline` | 64ba937 | 90.18 | 94.21 | 90.32 | 91.67 |
| `channel_pipeline` | ac9b790 | 92.42 | 91.17 | 87.88 | 93.90 |
| `channel_pipeline` | 9f890d9 | 88.90 | 90.81 | 91.46 | 88.49 |
| `grant_intake` | 64ba937 | 125.53 | 122.04 | 118.95 | 122.20 |
| `grant_intake` | ac9b790 | 105.39 | 110.31 | 114.13 | 113.57 |
| `grant_intake` | 9f890d9 | 107.85 | 105.60 | 106.44 | 109.58 |

Before the change on seeds 1, 2 and 4, and on seeds 2 to 4 of ac9b790, the worst path of `channel_pipeline` runs from a lane RAM's output through the engine's multiplier into the frame sum, mostly logic (7.51 ns logic, 3.87 ns routing on seed 3 of ac9b790). On 9f890d9 the worst paths of seeds 1, 3 and 4 are mostly wire and belong to the engine's decision to issue a window: from the frame number or the bank comparison for a bank under derivation, through `issue` or `spans`, to a lane RAM's address or to the enable of the new `table_row` register:

```
clk-to-q  0.40  0.40 Source engine.frame_TRELLIS_FF_Q_14.Q
...      split_frame comparison (packer_pkg.sv bank_of_frame), deriving, engine.grant_end, engine.spans
setup         11.30 Sink tables.lanes[1].ram.memory.0.1.ADB13
3.32 ns logic, 7.99 ns routing
Max frequency for clock 'clk': 88.49 MHz (PASS at 66.70 MHz)
```

Seed 2 ends on the write data of a lane's pattern counts in `table_update` (2.65 ns logic, 8.36 ns routing). No worst path goes through the row map's read. The paths moved between ac9b790 and 9f890d9 by placement, since the later commit left the engine's RTL as it was.

In `grant_intake` the row check adds the two bank choices and the two mapped bits to the decide cycle. Its worst path runs from the candidate grant's frame through the bank choice of the last frame to the accept registers (3.83 ns logic, 5.44 ns routing on seed 1 of 9f890d9), 105.6 MHz at worst. The unit's row check reads `pair_mapped` from a top-level input here, so the row map's own read delay in `channel_tables` is not in these figures. In the core it is a distributed RAM read from the candidate register, in parallel with the frame comparisons.

## Size

Synthesis of each unit alone with `synth_ecp5 -nowidelut`, as `scripts/ooc.sh` runs it. LUT4s count two for every carry cell. A RAM cell is a `TRELLIS_DPR16X4`.

| Unit | LUT4s | Flip-flops | RAM cells | EBRs |
|---|---|---|---|---|
| `capacity_engine` | 934 to 959 | 404 to 408 | 18 | 0 |
| `channel_tables` | 427 to 468 | 232 | 16 to 24 | 9 |
| `table_update` | 1,072 | 255 | 36 | 0 |
| engine and its tables, the three | 2,433 to 2,499 | 891 to 895 | 70 to 78 | 9 |
| `codeword_planner` | 1,657 to 1,656 | 1,213 to 1,217 | 0 | 4 |
| `channel_pipeline` | 4,066 to 4,126 | 2,105 to 2,113 | 70 to 78 | 13 |
| `grant_intake` | 403 to 440 | 396 | 32 | 2 |

The figures after the change are those of 9f890d9. On ac9b790 `channel_tables` had 459 LUTs, `channel_pipeline` 4,122 and `grant_intake` 439. The engine and its tables grow by 66 LUTs (2.7%), 4 flip-flops (0.4%) and no EBR, inside the requirements' tenth. The row maps take eight RAM cells per channel: four for the engine's 64 rows of 4 bits and two for each bank's 32 mapped bits. That is 11% more RAM cells. At four LUTs a cell the engine and its tables grow by 98 of 2,713 LUTs, 3.6%. The planner's four flip-flops hold the first frame's row.

`make pack` of the whole design, on each commit's own checkout:

| Cell | 64ba937 | ac9b790 | 9f890d9 |
|---|---|---|---|
| TRELLIS_COMB | 60,205 | 60,852 | 60,905 |
| TRELLIS_FF | 36,458 | 36,490 | 36,490 |
| TRELLIS_RAMW (RAM cells) | 701 | 733 | 733 |
| DP16KD | 181 | 181 | 181 |
| MULT18X18D | 28 | 28 | 28 |

The 700 more LUTs of the device are 0.8% of its 83,640. They cover the four channels' engines, tables and intakes, and the LUTs that the 32 new RAM cells occupy.

## Not checked

The whole design was not placed and routed with the change, so `core_clk` in the full device and the four-seed release check are still to run. The ASIC build (`make asic-synth`) was run for its synthesis only; it keeps the 12 row map macros as black boxes. Yosys resizes their ports to the macro's default parameters, as it already did for the SRAM macros (408 such warnings against 376 before).

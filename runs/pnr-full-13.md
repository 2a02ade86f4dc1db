# eth_clk fanout: reset pins from their stage, fewer reset flip-flops

Commit f6d15ce acts on the nets of eth_clk rather than on its logic depth.
We listed the eth_clk nets of seed 3 of `pnr-full-11.md` by fanout and by
routed delay with `scripts/net_fanout.py` and changed what they showed:

- Every reset stage now holds its reset high-true and drives the reset pins
  from its flip-flop. Before, synthesis put an inverting LUT between the
  stage and the pins, so the 2,257 reset pins of the trace chunk builder
  hung off one LUT output.
- Registers of the trace chunk builder and ring that hold data and are read
  only behind a valid flag or a mode take no reset (the part and chunk
  fields, the input words, the loss event pipeline, the register access
  fields). The chunk builder's reset net falls from 2,257 to 675 flip-flops
  and the ring's from 499 to 312.
- The chunk queue's head reaches the ring's writer from registers, and the
  writer's take reaches the chunk builder from a register, so no
  combinational path runs between the two units.
- The transmitters and the MDIO master register the eth register bus beside
  their own registers (the bus ran 7.5 ns of wire to `tx1.source_address`).

Synthesis before and after (`make synth`, whole design):

| Cell | Commit f218350 | Commit f6d15ce |
|---|---|---|
| LUT4 | 38,751 | 38,509 |
| CCU2C | 6,739 | 6,744 |
| TRELLIS_DPR16X4 | 697 | 701 |
| TRELLIS_FF | 36,038 | 36,100 |
| DP16KD | 181 | 181 |

We ran `make seeds` from 05:35. Seeds 1, 3 and 4 routed after 70 to 80
router2 iterations. Seed 2 stopped making progress in the simulated
annealing refinement after the static placer: no line came after iteration
5 for 33 minutes, against about 15 s an iteration on the other seeds, and we
stopped it. `scripts/pnr.sh` now stops nextpnr after 90 minutes and
reports the seed as failed.

## Clocks

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 | `pnr-full-11.md`, seeds 1 to 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 52.8 | 50.6 | 52.8 | 51.6 to 54.6 |
| eth_clk | 125 | 105.8, missed | 110.9, missed | 99.9, missed | 101.2 to 112.6, missed |
| usb_clk | 60 | 66.3 | 68.2 | 73.5 | 61.8 to 69.9 |
| rx0_clk | 125 | 160.8 | 152.6 | 154.9 | 137.4 to 167.5 |
| rx1_clk | 125 | 159.7 | 158.1 | 144.3 | 150.4 to 160.1 |
| link_clk | 125 | 148.1 | 147.8 | 144.0 | 136.2 to 169.1 |

## Routed margins

`scripts/routed_margins.py` now also bounds hold inside each clock, the
block RAM ports and the MDIO read.

```
seed 1: input setup 0.669, input hold 0.679, reset recovery -1.066, reset removal 0.423, crossing data 12.786, hold inside clocks 0.017, block RAM ports 3.437; 1 failed
seed 3: input setup 0.669, input hold 0.679, reset recovery -0.197, reset removal 0.269, crossing data 12.434, hold inside clocks 0.017, block RAM ports 3.437; 1 failed
seed 4: input setup 0.669, input hold 0.679, reset recovery -0.571, reset removal 0.422, crossing data 12.011, hold inside clocks 0.017, block RAM ports 3.437; 1 failed
```

The chunk builder's, the ring's and the SDRAM controller's reset recoveries
now hold on every seed. The one failure left is the read-back crossing's eth
port reset, which comes from the reset controller on the far side of the die
and reaches 88 flip-flops in the trace (-0.197 to -1.066 ns).

## eth_clk nets

Seed 3 of `pnr-full-11.md` (before) and of this run (after), from
`scripts/net_fanout.py`:

| Net | Fanout before | Routed ns before | Fanout after | Routed ns after |
|---|---|---|---|---|
| chunk builder reset | 2,257 (from a LUT) | 4.290 | 675 (from its stage) | 5.767 |
| ring reset | 499 (from a LUT) | 6.650 | 313 | 2.842 |
| transmitter 0 and 1 resets | 335 each | 2.553, 3.266 | 336 each | 3.372, 3.013 |
| SDRAM controller reset | 232 (from a LUT) | 5.213 | 232 | 4.621 |
| MDIO and eth register resets | 222 | 2.907 | 223 | 3.202 |
| read-back eth port reset, flip-flop to its inverting LUTs | 3 | 4.390 | 3 | 4.780 |

## Critical paths of eth_clk

```
seed 1  trace.chunks starting -> doing_sequence -> write -> slot CE logic -> free-slot count   2.02 ns logic, 7.44 ns routing
seed 3  trace.ring decoded status -> pointer_write -> writer_start -> pair_high CE (x 85)      1.29 ns logic, 7.72 ns routing
seed 4  trace.ring writer -> writer_start -> pair_high CE (x 85)                                1.12 ns logic, 8.90 ns routing
```

The reset nets no longer limit eth_clk, but the clock did not gain. On seeds
3 and 4 the ring's word registers, which load from the chunk buffer's block
RAM, were placed beside that block RAM at x 85, 30 to 60 columns from the
ring's writer, and their enable came from the writer's start decision.
Commit 730602f loads them on the registered take instead, and gives the
read-back port reset a stage beside the trace. On seed 1 the path runs
inside the chunk builder, from the operation registers through the write
and slot allocation to the free-slot count, eight LUTs deep and spread over
13 columns.

`pnr-full-13-seed3.png` shows seed 3.

# Out-of-context timing of Ethernet transmit and MDIO

We placed and routed `rgmii_tx` and `mdio_master` each on its own at 166.7 MHz, the 125 MHz `eth_clk` with a third of margin, on seeds 1, 2 and 3. Every run below is on the RTL of commit d562220. Commit b04ce07 changed only two reset constants of `flow_queue` after that.

```
FREQ=166.7 SEED=n scripts/ooc.sh build/tx/ooc/rgmii_tx rgmii_tx scripts/ooc_output_register.sv rtl/shell/cdc_sync.sv rtl/shell/rgmii_tx.sv
FREQ=166.7 SEED=n scripts/ooc.sh build/tx/ooc/mdio_master mdio_master rtl/shell/mdio_master.sv
```

The first `rgmii_tx` run stopped in packing:

```
ERROR: ODDRX1F 'data_pin[3].data_register' Q output must be connected only to a top level output
```

An out-of-context run has no I/O sites, so `scripts/ooc_output_register.sv` puts two registers in place of each `ODDRX1F`. The paths into the output cells end at those registers, which is what the run is for. The clock forward and the pins themselves are covered by the budget in `doc/pins.rst`.

## Result

| Unit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | FF | EBR | Result |
|---|---|---|---|---|---|---|---|
| `rgmii_tx` | 195.7 | 188.9 | 205.0 | 497 | 342 | 0 | met |
| `mdio_master` | 211.6 | 213.0 | 196.8 | 280 | 226 | 0 | met |

The LUT4 counts are nextpnr's, carry cells included, from seed 1. Two transmitters and the master add about 1,270 LUT4s and no EBR to the design.

The worst path of `rgmii_tx` (seed 2) runs from the time since the last PAUSE frame through the 21-bit compare with half the pause time into the clock enable of the frame registers:

```
clk-to-q  0.40  0.40 Source start_pause_..._A1_TRELLIS_FF_Q_2.Q
setup     0.00  5.30 Source position_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.CE
1.95 ns logic, 3.34 ns routing
```

The worst path of `mdio_master` (seed 3) runs from the MDC phase counter through the falling-edge decode into a clock enable, 1.29 ns of logic and 3.79 ns of routing.

## Units whose registers changed

The PAUSE compares went into the register blocks of `rgmii_mac` and `flow_queue`, so we ran both again.

| Unit | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Result |
|---|---|---|---|---|---|
| `rgmii_mac`, rx_clk | 166 | 173.2 | 183.6 | 186.8 | met |
| `rgmii_mac`, core_clk | 166 | 225.8 | 234.5 | 247.3 | met |
| `flow_queue` | 66.7 | 102.7 | not run | not run | met |

`rgmii_mac` ran with `make -C tests/unit/rgmii_mac ooc` and now takes 993 LUT4s, 966 flip-flops and 8 DP16KD. `flow_queue` takes 4,825 LUT4s, 2,353 flip-flops and 72 DP16KD.

## Not checked here

* nextpnr reports no hold analysis for these runs.
* The `ODDRX1F` cells, the `BB` of MDIO and the pins are not in the runs.
* The two pause levels cross into `eth_clk` through `cdc_sync`. Their routed delays are to be bounded in the full design with the other crossings.
* The whole design was not placed and routed with these units.

## MDIO master with registered MDC strobes, commit 7fc55d8

Runs 4 and 5 of `runs/pnr-full-15.md` found the MDIO master on the worst
eth_clk paths of the whole design. Commit 7fc55d8 registers the MDC strobes
a cycle ahead and leaves the status decode out of the write enables. Both
versions ran on seeds 1 to 4 at 166.7 MHz with the register stage:

```
FREQ=166.7 SEED=n scripts/ooc.sh <out> mdio_master rtl/shell/reg_stage.sv rtl/shell/mdio_master.sv
```

| Version | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) | LUT4 | FF |
|---|---|---|---|---|---|---|
| before (commit 390c8d8) | 209.3 | 196.0 | 208.2 | 196.3 | 232 | 264 |
| after (7fc55d8) | 231.3 | 251.6 | 241.3 | 230.7 | 234 | 266 |

The LUT4 and flip-flop counts are synthesis's, from `stat`.

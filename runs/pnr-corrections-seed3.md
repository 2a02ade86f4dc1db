# Place and route of the first release 2 corrections, seed 3

Commit 54bdee8 carries grant check 1 with the timebase's armed flag, the MAC
registers in a reset domain of their own on each receive clock, and the link
scheduler's ticket update from `ticket_after`. We ran `make pnr SEED=3` on it
to see whether the new reset domains pass the routed checks, since they add
a hold from the control domain into each receive clock.

Synthesis gave 38,863 LUT4, 6,899 CCU2C, 701 TRELLIS_DPR16X4, 36,597
TRELLIS_FF and 181 DP16KD (release run on d1963a1: 38,759, 6,907, 701, 36,591
and 181). The six new flip-flops are the two register holds and the two
release registers of each register domain. The tied-off flush of those
domains leaves no flip-flop in the netlist. Router2 finished after 113
iterations.

## Clocks

| Clock | Target MHz | d1963a1, seed 3 | 54bdee8, seed 3 |
|---|---|---|---|
| core_clk | 50 | 61.8 | 58.6 |
| eth_clk | 125 | 112.4, missed | 91.5, missed |
| link_clk | 125 | 146.2 | 151.3 |
| rx0_clk | 125 | 138.5 | 168.4 |
| rx1_clk | 125 | 163.3 | 148.9 |
| usb_clk | 60 | 74.2 | 71.9 |

## Routed checks

```
67 synchronizers, 0 with a problem
clocks.rx0_registers_rst_n_TRELLIS_FF_Q                  rgmii0_rxc     87       1.763      2.551  ok
clocks.rx1_registers_rst_n_TRELLIS_FF_Q                  rgmii1_rxc     87       0.984      1.932  ok
clocks.rx0_registers_domain.settle_TRELLIS_FF_Q          rgmii0_rxc  released from eth_clk by clocks.rx0_registers_domain.hold_TRELLIS_FF_Q: reset synchronizer
clocks.rx0_registers_rst_n_TRELLIS_FF_Q                  rgmii0_rxc  released from eth_clk by clocks.rx0_registers_domain.hold_TRELLIS_FF_Q: reset synchronizer
clocks.eth_domain.rst_n_TRELLIS_FF_Q                     eth_clk       100      -0.254      2.793  FAIL negative margin
worst margins in ns: input setup 0.669, input hold 0.679, reset recovery -0.254, reset removal 0.421, crossing data 12.802, hold inside clocks 0.017, block RAM ports 3.437; 1 failed
```

Both register domains are accepted as reset synchronizers and meet recovery
and removal, and no path crosses into them but their holds.
`scripts/handoff_tables.py` wrote its tables from this run into the build
folder without a failure, so every first stage still belongs to a listed
crossing. Those tables were not committed, and `doc/generated/` keeps the
release run's.

## What failed

- eth_clk reached 91.5 MHz against 112.4 on the same seed of the release.
  Its worst path runs from the trace ring's status through the SDRAM
  sequencer's request address, 8.65 ns of its 10.92 ns on two wires along
  the top edge (X23 to X84 and back to X20). This is the trace class of the
  known issues, which the move of the trace decisions into core_clk is meant
  to remove. The worst path touches none of the changed units, and nextpnr
  reports no other eth_clk path.
- The eth domain's reset register misses recovery by 0.254 ns on its 100
  eth_clk sinks (1.285 ns in hand in the release run). It is an eth_clk
  margin, which the release waives with the clock.

Seeds 1, 2 and 4 were not run, so whether the eth_clk figure is this seed's
placement or a trend is open.

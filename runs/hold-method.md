# Hold analysis of nextpnr-ecp5

The full runs had no `Hold/min time violations` line, and the README read
that as "nextpnr-ecp5 reports no hold check". nextpnr 0.11.1 prints the line
only when the count is above zero and then ends with an error, so its absence
shows nothing until we know the analysis runs. We placed and routed a
register pair whose capture or launch clock passes eight kept LUT4 cells
(`tests/hold/hold_probe.sv`, `make hold-probe`), on the LFE5U-85F-8BG381 at
50 MHz, seed 1.

```
tests/hold/run.sh build/hold
late-capture: 0 hold violation(s) as expected, nextpnr clock skew term 7.78 ns, nextpnr exit 0
late-launch: 1 hold violation(s) as expected, nextpnr clock skew term -7.72 ns, nextpnr exit 1
```

The late-launch log:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge delayed[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (124,14) -> (123,14)
Info:   clk-skew -7.72 -9.16 Net  (124,14) -> (123,14)
Info:   clk-to-q  0.33 -8.83 Source launched_TRELLIS_FF_Q.Q
Info:    routing  0.37 -8.46 Net launched$TRELLIS_IO_OUT (124,14) -> (123,14)
Info:       hold -0.23 -8.69 Source captured_TRELLIS_FF_Q.M
0 warnings, 1 error
```

We took the same paths from the SDF files of both runs (launch clock,
clock-to-out and data route at their least, capture clock and hold time at
their greatest):

| Variant | Launch clock (ps) | Capture clock (ps) | Data route (ps) | Routed hold slack | nextpnr |
|---|---|---|---|---|---|
| capture clock late | 7,439 | 12,462 | 457 | -4.47 ns | no violation |
| launch clock late | 10,400 | 7,852 | 304 | +2.95 ns | 1 violation, -8.69 ns |

So the analysis runs, but between clocks that it relates through a common
fabric driver it applies the clock offset with the wrong sign: it flags the
pair that meets hold and passes the one that races. Inside one clock its path
reports carry no clock arrival at all, and a slice flip-flop's hold time
(0.23 ns) is below its least clock-to-out time (0.33 ns), so no path inside a
clock can fail. The design's clocks are global inside their domains and its
crossings join unrelated PLL outputs and pins, so a clean count says nothing
about its hold.

The probe check was run once with `STAGES=0` (no LUT chain) as a bad input.
It failed as it should, because neither variant then gives a violation:

```
late-launch: FAIL, 0 hold violation(s), expected 1, nextpnr clock skew term none ns
hold probe: FAIL
```

## Parser

`scripts/timing.py --log=` now prints the hold count after routing for every
run that `scripts/pnr.sh` makes, and fails on a log without `Info: Routing
complete.`, a timing section after it, or `Info: Program finished normally.`
at its end. `scripts/test_timing.py` (in `make test`) feeds it excerpts: a
clean log passes, a planted violation line gives `hold: 1 violation(s)` and
exit 1 with `--require`, and logs cut before routing, before timing or before
their end fail. We broke the count pattern in a copy of the parser once, and
the test failed 3 of 8 cases:

```
FAIL: test_count_without_violation_lines
FAIL: test_planted_violation
FAIL: test_violation_reported_without_require
FAILED (failures=3)
```

## Crossings in a full run

We placed and routed the netlist of the third full run again on seed 2 with
the settings of `scripts/pnr.sh` and `--sdf`. The figures repeat that run
exactly (core_clk 53.8, eth_clk 144.3, usb_clk 87.7, rx0_clk 151.4, rx1_clk
119.3 and link_clk 104.9 MHz), and the order check added to `link_scheduler`
is left out by synthesis. `timing.py --log=` gives `hold: 0 violation(s)
reported by nextpnr after routing`, which the probe shows to mean little.

`scripts/crossing_delays.py` on its SDF (six seconds for 133 MB):

```
first stage                                     bits  least ns  most ns  skew ns  result
clocks.controller.lock_sync.meta                   1     7.036    7.734    0.000  ok, PLL lock
crossing[1].register_crossing.reset_meta           1     4.474    5.027    0.000  ok, constant
link.packet_fifo.write_pointer_sync.meta          10     0.637    1.329    0.692  ok
link.framer.gray_meta                             10     0.635    1.327    0.692  ok
mac0.fifo.commit_pointer_sync.meta                12     0.637    1.111    0.474  ok
51 synchronizers, 0 with a problem
```

The first version flagged the six `reset_meta` registers, whose data input
is the constant 0 (they cross through their asynchronous set), and the PLL's
lock output. Both are now accepted and named. As a bad input we moved the
source of one bit of `link.framer.gray_meta` to a LUT in a copy of the SDF,
and the script failed:

```
link.framer.gray_meta                             10     0.510    1.327    0.817  driven by port chain_lut
51 synchronizers, 1 with a problem
```

The SDF gives the global clock 0 ps into every I/O register and fixed
100 ps and 500 ps figures inside it, so the RGMII and bridge input capture
cannot be bounded from it. Reset recovery and removal, the FIFO RAM data and
the register crossings' held fields are not measured either, and the SDRAM
read capture is not built.

## Input captures, resets and crossing data

The last section left the input captures, the resets and the data of the
crossings unbounded, because the SDF alone cannot show them. We now read the
routed netlist beside it. It gives each I/O cell's mode and `DELAYG` setting
and each register's reset mode and RTL source, and the SDF gives the routes.
`scripts/routed_margins.py` follows every path from a register, a block RAM
output or a LUT RAM write clock through the logic and bounds the three
classes. `scripts/pnr.sh` runs it after `crossing_delays.py` on every seed. It
takes about 20 seconds for a 130 MB SDF and its 220 MB netlist. We developed
it on the routed SDF of commit 845f310, seed 2, and then ran it on the routed
SDF of commit 80e1b96, seeds 1 to 4. Those runs were made before the check
joined `pnr.sh`, and it ran on their outputs afterwards. No new run of the
complete design was made for this record.

```
RGMII receive  rgmii0_rxd[0]    IDDRX1F 0     0.976  1.026     2.369   -1.021  FAIL negative margin
bridge input   usb_rxf_n        IREG 127      4.246  4.295     5.555    0.988  ok
SDRAM read     sdram_dq[0]      IREG 0        0.971  1.020     0.927    2.571  ok
flash input    flash_mosi       OREG          2.937  3.811    18.353   -1.657  FAIL negative margin
clocks.readback_eth_rst_n_TRELLIS_FF_Q                   eth_clk        88      -1.121      1.859  FAIL negative margin
register access fields   usb_clkout  eth_clk       64    2.824    12.345  ok
worst margins in ns: input setup 0.927, input hold -1.657, reset recovery -1.121, reset removal 0.517, crossing data 12.345; 12 failed
```

| Worst margin | Before | Commit 845f310, seed 2 | Commit 80e1b96, seeds 1 to 4 |
|---|---|---|---|
| RGMII capture, hold | not bounded | -1.02 ns | -1.02 ns |
| bridge inputs, hold | pin plan only, 0.84 ns | 0.99 ns | 0.99 ns |
| SDRAM read, setup | pin plan only, 1.08 ns | 0.93 ns | 0.93 ns |
| flash MOSI at the flash, hold | specification only, 5.00 ns | -2.27 ns | -2.22 ns |
| reset recovery | not bounded | -5.31 ns, eth_clk | -1.12 ns, eth_clk |
| reset removal | not bounded | 0.66 ns | 0.52 ns |
| crossing data | not bounded | 13.18 ns | 12.35 ns |

Three causes lie behind the negative margins.

The RGMII inputs get no delay at all. The synthesis front end reads the cell
library's `DELAYG` with its default `DEL_VALUE` of 0 and passes that on with
`DEL_MODE` `SCLK_CENTERED`, and nextpnr takes a given value over the mode. We
placed and routed `rgmii_mac_capture` alone on the port 0 sites twice. As
built, all five I/O cells have `DELAY.DEL_VALUE` 0. With the parameter removed
before `synth_ecp5` (`setparam -unset DEL_VALUE t:DELAYG r:DEL_MODE=SCLK_CENTERED %i`)
they have 39, nextpnr's value for the mode. Even 39 steps miss hold by 0.05 ns
against the pin plan's clock insertion, and the margins balance at 68 steps in
`USER_DEFINED` mode, as the bridge inputs already do. That is an RTL change and
is not made here.

The flash clock leaves `flash_access` in the fabric beside the bridge and is
routed to `USRMCLK` in the corner of the die, 5.0 to 6.6 ns on the four seeds
and 6.0 to 6.7 ns on the run of commit 845f310. The specification's flash budget
counted only `USRMCLK`'s own assumed 2 to 9 ns, so MOSI's 5 ns of hold at the
flash is lost. MISO only gains hold from the longer clock and keeps 7.67 ns of
setup.

The eth_clk recovery misses are nextpnr's own setup failures. On the run of
commit 845f310 its eth_clk critical path is the reset path that the check puts at -5.31
ns, that is the same 13.01 ns with 0.3 ns of skew added:

```
Info:   clk-to-q  0.40  0.40 Source clocks.eth_domain.rst_n_TRELLIS_FF_Q.Q
Info:    routing  4.78  5.17 Net eth_rst_n (20,44) -> (98,9)
Info:      logic  0.18  5.35 Source crossing[4].register_crossing.target_rst_n_LUT4_D.F
Info:    routing  7.37  12.72 Net crossing[4].register_crossing.target_rst_n_LUT4_D_Z (98,9) -> (6,79)
Info:      setup  0.29  13.01 Source tx0.tx_enable_TRELLIS_FF_Q.LSR
```

Releases from another clock go into 24 reset synchronizer stages and into the
nine bits of the three clock loss detectors' counts, which run free. The
crossing data are 473 bits in twelve groups, one of them the refusal FIFO's
LUT RAM, with 12.3 ns or more to spare against two destination cycles. The 24
block RAMs with ports on two clocks all belong to the listed FIFOs. All five
runs give these same counts.

We saw the check fail on these bad inputs:

| Bad input | Result |
|---|---|
| one register access field routed in 20 ns, doctored SDF | `register access fields usb_clkout eth_clk 64 20.395 -5.226 FAIL negative margin` |
| the pad-to-I/O-cell arc of `sdram_dq[5]` removed | `FAIL sdram.dq_bit[5].buffer does not reach an I/O cell` |
| an unknown line in the SDF | `unparsed line: (INTERCONNECT a b (1:2:3))`, exit 1 |
| `DEL_VALUE` 0 planted on `usb_rxf_n` in the netlist | hold -2.187 ns, where the pin plan puts the undelayed input at -2.34 ns without the I/O cell's own 0.15 ns |
| the `DELAYG` steps left out of the hold side, in a copy of the script | `scripts/test_routed_margins.py` fails 1 of 13 cases |
| every reset release taken as a synchronizer, in a copy of the script | the same test fails 1 of 13 cases |

The unit test (`make timing-test`, in `make test`) builds a small routed
design with every listed capture and crossing and plants a missing delay, a
long flash clock route, a late reset, a release into logic, an unlisted
crossing and block RAM, a crossing with no path, a missing pin, a register
outside its I/O cell, an unparsed line, an SDF without interconnect and a
netlist from another run.

Not checked: the clock insertion of every global clock, which the SDF gives
as 0 ns and which stays the pin plan's assumption with 0.30 ns of skew; the
timing between the two ports of a block RAM; the hold side of crossing data,
which the handshakes hold; the MDIO read sample, which is listed with its
2.1 to 7.8 ns of routing but not bounded. The check matches crossings by the
RTL source of their registers, so a renamed source file makes it fail rather
than pass.

## Hold inside each clock, block RAM ports and the MDIO read

The check left hold inside a clock to nextpnr, whose analysis cannot fail
there, and did not bound the block RAMs' cross-port timing or the MDIO read
sample. `scripts/routed_margins.py` now carries the least arrival of every
launching clock through the routed netlist beside the greatest. A path
starts at a slice flip-flop's clock to output, a block RAM output, an I/O
cell register or a LUT RAM write, and adds each route and the least delay of
every LUT, carry and multiplier. The multipliers were passed over before, so
a path through one reached no register. At every pin that a clock samples
(asynchronous sets and resets aside, which removal covers) the margin is the
least arrival less the pin's hold time and the 0.30 ns (a) of skew already
assumed for one global clock.

Assumptions and choices:

- Every global clock arrives at 0 ns, as nextpnr writes it, with 0.30 ns (a)
  of skew between any two cells on it.
- nextpnr writes 500 ps for every I/O register's clock to output, so the
  timing database's 281 ps (`IDDRX1F`) or 364 ps (`IREG`) is taken instead.
  An I/O register's hold is the larger of the SDF's (0) and the database's.
- A slice pin has a setup or a hold time in the SDF and zero for the other.
  The check fails on the hold as given and prints the margin with the larger
  of the two as hold beside it.
- An unknown cell type stops the check. A pin that a launched path reaches
  without a delay onward or a timing check fails, and so does an output that
  drives a pin without being launched or reached. The pins where a path
  leaves the check are counted in its output with their reason.
- A block RAM write is taken as complete one least EBR cycle after its edge
  (3.684 ns, twice the database's least pulse width) (a), and a read once
  its output is valid (the SDF's clock to output, 4.263 ns at most) (a).
  Neither the SDF nor the database gives a cross-port time.
- A FIFO block's read follows the write that it reads by at least the Gray
  write pointer's least path to its first stage, less that stage's hold,
  plus two read periods, less the skew on each side. A freed word is written
  again at least three write periods after the read pointer reaches its
  first stage. The pointers move no earlier than the write and with the
  read (`cdc_fifo`, `rgmii_mac_fifo`, `cdc_pointers`).
- The MDIO read takes the PHY's 0 to 300 ns from IEEE 802.3 clause 22 (MDIO
  timing) and 0 to 0.5 ns (a) of board trace each way.

We ran it on the routed outputs of seed 3 of the final RTL (the design of
commit 92f14cc, built at commit f218350, seed 3 of `runs/pnr-full-11.md`).
No new place and route was made. The whole check took 15 to 19 s and 1.1 GB
(SDF 7.2 s, netlist 3.4 s, propagation 6.0 s, the new checks 1.6 s).

```
MDIO read      phy_mdio         fabric        7.277 309.138    90.331    6.746  ok

HOLD INSIDE EACH CLOCK
clock         pins launch ns  data ns  hold ns margin ns larger ns  result
core_clk     69611     0.329    0.074    0.086     0.017     0.059  ok
    from core.channel[1].intake.grant_fifo.read_address_TRELLIS_FF_Q_6/Q
    to   core.channel[1].intake.grant_fifo.ram.memory.0.0/ADB6
eth_clk       8362     0.329    0.261    0.231     0.059     0.059  ok
    from management.data_in_TRELLIS_FF_Q_7/Q
    to   management.data_in_TRELLIS_FF_Q_8/M
usb_clkout    3076     0.329    0.261    0.231     0.059     0.059  ok
    from trace.readback_fifo.pointers.write_pointer_sync.meta_TRELLIS_FF_Q_4/Q
    to   trace.readback_fifo.pointers.writer_alive_sync.meta_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_A_LUT4_C_Z_TRELLIS_FF_Q/M
link_clk      1519     0.329    0.261    0.231     0.059     0.059  ok
    from link.packet_fifo.pointers.write_pointer_sync.meta_TRELLIS_FF_Q_2/Q
    to   link.packet_fifo.pointers.reader_up_LUT4_C_Z_LUT4_Z_2_D_LUT4_Z_D_TRELLIS_FF_Q/M
rgmii1_rxc    1787     0.329    0.261    0.231     0.059     0.059  ok
    from mac1.decoded_value_TRELLIS_FF_Q_7/Q
    to   mac1.set_value_TRELLIS_FF_Q_6/M
rgmii0_rxc    1787     0.329    0.261    0.231     0.059     0.059  ok
    from mac0.decoded_value_TRELLIS_FF_Q_12/Q
    to   mac0.set_value_TRELLIS_FF_Q_11/M

BLOCK RAM PORTS
clock       blocks margin ns  result
eth_clk          4     3.437  ok
usb_clkout       1    12.104  ok
core_clk       152    15.437  ok
FIFO                     write       read        blocks to read ns margin ns to write ns margin ns  result
trace.trace_fifo         core_clk    eth_clk          2     15.804    12.120      59.932    55.669  ok
link.packet_fifo         core_clk    link_clk         2     15.809    12.125      59.804    55.541  ok
mac0.fifo                rgmii0_rxc  core_clk         8     39.933    36.249      23.804    19.541  ok
mac1.fifo                rgmii1_rxc  core_clk         8     39.932    36.248      23.806    19.543  ok
trace.readback_fifo      eth_clk     usb_clkout       1     33.271    29.587      23.956    19.693  ok
bridge.command_fifo      usb_clkout  core_clk         3     39.932    36.248      49.938    45.675  ok

worst margins in ns: input setup 0.669, input hold 0.679, reset recovery -0.425, reset removal 0.753, crossing data 12.285, hold inside clocks 0.017, block RAM ports 3.437; 2 failed
```

The two failures are the eth_clk reset recoveries of `runs/pnr-full-11.md`,
unchanged. No hold margin inside a clock is negative, and no pin went
without timing. The report also counts the ends that leave the check (left
out above): 19 outputs to pins and 78 I/O register outputs, their output
enables, the pins into I/O cells, the flash clock and its enable, the clock
network, and the divider reset and edge clock stop of the link clock. The
input captures, resets and crossing data are as before, with the same
counts, so no path through a multiplier crossed a clock or carried a reset.

| Worst margin, seed 3 | Before | Now |
|---|---|---|
| hold inside core_clk | not bounded (nextpnr cannot fail it) | 0.017 ns |
| hold inside the other five clocks | not bounded | 0.059 ns |
| block RAMs on one clock | not bounded | 3.437 ns (eth_clk) |
| block RAM FIFOs between clocks | written no later than the pointer, not bounded | 12.120 ns (trace FIFO, write to read) |
| MDIO read | 2.2 ns of routing listed, not bounded | 90.331 ns setup, 6.746 ns hold |

The margins inside a clock are small, and all rest on the assumed skew.
787 sampled pins keep less than 0.1 ns, mostly slice `M` inputs loaded
straight from a neighbouring flip-flop (0.329 + 0.261 - 0.231 - 0.300). A
skew above 0.317 ns on core_clk, or above 0.359 ns on the other clocks,
would fail hold, and nextpnr gives us no figure for it. With the larger of
setup and hold taken as a slice pin's hold, no slice margin falls below
0.059 ns.

We saw each new check fail:

| Bad input | Result |
|---|---|
| the route `management.data_in_TRELLIS_FF_Q_7/Q` to `_8/M` set to 0 in a copy of the seed 3 SDF | `eth_clk 8362 0.329 0.000 0.231 -0.202 -0.202 FAIL negative margin`, 3 failed |
| the clock to output of the MDC register removed from a copy of the seed 3 SDF | `FAIL phy_mdc_TRELLIS_FF_Q/Q (TRELLIS_FF) drives a pin and has no delay to it in the SDF`, and the MDIO row fails |
| each of the following broken in a copy of the script: least arrival replaced by greatest, multipliers not followed, the database's I/O clock to output left out, the untimed pins dropped, the block RAM read time left out, 100 ns added to the MDIO setup | `scripts/test_routed_margins.py` fails 4, 1, 2, 2, 2 and 2 of 25 cases |

The unit test gains planted cases for each new check: a short path inside a
clock, a short path through a multiplier, an I/O register whose margin is
negative only with the database's clock to output, a LUT without a delay, a
register without a clock to output, a register clocked from logic, an
unknown cell type, a block RAM read slower than its clock, a FIFO block
read slower than its writer, a FIFO block without its pointer synchronizers,
an MDC routed past the sample and an MDIO pin without its register.

Not checked:

- the clock insertion and skew of the global clocks, which stay assumed,
- the cross-port time of the block RAM array, for which the bound uses the
  two assumed times above,
- the rule that no block on one clock is read at the edge that writes the
  same word, which belongs to the RTL,
- seeds 1, 2 and 4, whose routed outputs are no longer kept.

#!/usr/bin/env python3
"""Writes constraints/top.lpf and doc/pins.rst from the pin table below and
checks every pin against the device database."""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DATABASE = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
STANDARD_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# PIN TABLE
# port, site, bank, standard, direction, need, use
# need: "pclk" for a primary clock input, "gpll" for a PLL reference input,
# "lvds" for a true LVDS output pair (the port is the A site, the B site is
# taken with it).
PINS = [
    # oscillator and PLL
    ("clk_25m", "P3", 6, "LVCMOS25", "in", "gpll", "25 MHz oscillator, lower-left PLL reference"),

    # RGMII port 0
    ("rgmii0_rxc", "G2", 6, "LVCMOS25", "in", "pclk", "port 0 receive clock"),
    ("rgmii0_rx_ctl", "J4", 6, "LVCMOS25", "in", None, "port 0 receive control"),
    ("rgmii0_rxd[0]", "J5", 6, "LVCMOS25", "in", None, "port 0 receive data"),
    ("rgmii0_rxd[1]", "J3", 6, "LVCMOS25", "in", None, "port 0 receive data"),
    ("rgmii0_rxd[2]", "K3", 6, "LVCMOS25", "in", None, "port 0 receive data"),
    ("rgmii0_rxd[3]", "K2", 6, "LVCMOS25", "in", None, "port 0 receive data"),
    ("rgmii0_txc", "M5", 6, "LVCMOS25", "out", None, "port 0 transmit clock, edge-aligned"),
    ("rgmii0_tx_ctl", "M4", 6, "LVCMOS25", "out", None, "port 0 transmit control"),
    ("rgmii0_txd[0]", "N5", 6, "LVCMOS25", "out", None, "port 0 transmit data"),
    ("rgmii0_txd[1]", "N4", 6, "LVCMOS25", "out", None, "port 0 transmit data"),
    ("rgmii0_txd[2]", "P5", 6, "LVCMOS25", "out", None, "port 0 transmit data"),
    ("rgmii0_txd[3]", "N3", 6, "LVCMOS25", "out", None, "port 0 transmit data"),

    # RGMII port 1
    ("rgmii1_rxc", "H2", 6, "LVCMOS25", "in", "pclk", "port 1 receive clock"),
    ("rgmii1_rx_ctl", "J1", 6, "LVCMOS25", "in", None, "port 1 receive control"),
    ("rgmii1_rxd[0]", "H1", 6, "LVCMOS25", "in", None, "port 1 receive data"),
    ("rgmii1_rxd[1]", "K1", 6, "LVCMOS25", "in", None, "port 1 receive data"),
    ("rgmii1_rxd[2]", "K4", 6, "LVCMOS25", "in", None, "port 1 receive data"),
    ("rgmii1_rxd[3]", "L4", 6, "LVCMOS25", "in", None, "port 1 receive data"),
    ("rgmii1_txc", "M3", 6, "LVCMOS25", "out", None, "port 1 transmit clock, edge-aligned"),
    ("rgmii1_tx_ctl", "L3", 6, "LVCMOS25", "out", None, "port 1 transmit control"),
    ("rgmii1_txd[0]", "L2", 6, "LVCMOS25", "out", None, "port 1 transmit data"),
    ("rgmii1_txd[1]", "N2", 6, "LVCMOS25", "out", None, "port 1 transmit data"),
    ("rgmii1_txd[2]", "M1", 6, "LVCMOS25", "out", None, "port 1 transmit data"),
    ("rgmii1_txd[3]", "L1", 6, "LVCMOS25", "out", None, "port 1 transmit data"),

    # PHY management
    ("phy_mdc", "N1", 6, "LVCMOS25", "out", None, "management clock, 2.5 MHz"),
    ("phy_mdio", "P1", 6, "LVCMOS25", "inout", None, "management data, board pull-up"),
    ("phy0_reset_n", "P2", 6, "LVCMOS25", "out", None, "PHY 0 reset, low at power-on and while held"),
    ("phy1_reset_n", "P4", 6, "LVCMOS25", "out", None, "PHY 1 reset, low at power-on and while held"),

    # LVDS link
    ("lvds_data[0]", "A4", 7, "LVDS", "out", "lvds", "link lane 0"),
    ("lvds_data[1]", "C4", 7, "LVDS", "out", "lvds", "link lane 1"),
    ("lvds_data[2]", "E4", 7, "LVDS", "out", "lvds", "link lane 2"),
    ("lvds_clk", "F4", 7, "LVDS", "out", "lvds", "link word clock"),
    ("lvds_data[3]", "A2", 7, "LVDS", "out", "lvds", "link lane 3"),
    ("lvds_data[4]", "C1", 7, "LVDS", "out", "lvds", "link lane 4"),
    ("lvds_data[5]", "H4", 7, "LVDS", "out", "lvds", "link lane 5"),

    # USB FIFO bridge
    ("usb_clkout", "J20", 2, "LVCMOS33", "in", "pclk", "bridge 60 MHz clock"),
    ("usb_data[0]", "C20", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[1]", "D19", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[2]", "E19", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[3]", "E20", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[4]", "F19", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[5]", "F20", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[6]", "G20", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_data[7]", "H20", 2, "LVCMOS33", "inout", None, "bridge data"),
    ("usb_rxf_n", "K18", 2, "LVCMOS33", "in", None, "bridge has data for us"),
    ("usb_txe_n", "K19", 2, "LVCMOS33", "in", None, "bridge has room"),
    ("usb_rd_n", "J18", 2, "LVCMOS33", "out", None, "bridge read strobe"),
    ("usb_wr_n", "G19", 2, "LVCMOS33", "out", None, "bridge write strobe"),
    ("usb_oe_n", "K20", 2, "LVCMOS33", "out", None, "bridge output enable"),
    ("usb_siwu_n", "J19", 2, "LVCMOS33", "out", None, "bridge send immediate, held high"),

    # button and LEDs
    ("reset_button_n", "E16", 2, "LVCMOS33", "in", None, "power-on reset button"),
    ("led[0]", "F16", 2, "LVCMOS33", "out", None, "PLL locked and button released"),
    ("led[1]", "D18", 2, "LVCMOS33", "out", None, "port 0 receive domain running"),
    ("led[2]", "E17", 2, "LVCMOS33", "out", None, "port 1 receive domain running"),
    ("led[3]", "E18", 2, "LVCMOS33", "out", None, "core domain running"),

    # configuration flash, clock through USRMCLK
    ("flash_cs_n", "R2", 8, "LVCMOS33", "out", None, "flash select, I/O cell register"),
    ("flash_mosi", "W2", 8, "LVCMOS33", "out", None, "flash data out, I/O cell register"),
    ("flash_miso", "V2", 8, "LVCMOS33", "in", None, "flash data in, I/O cell register"),
]

# SDRAM
SDRAM_BANK0 = ["E6", "D6", "E7", "D7", "C6", "C7", "E8", "D8", "C8", "B8", "A7", "A8",
               "D9", "E9", "C9", "D10", "E10", "B9", "C10", "A9", "B10", "A10", "A11",
               "B11", "C11", "A6", "B6"]
SDRAM_BANK1 = ["D11", "E11", "B12", "C12", "D12", "E12", "A12", "A13", "B13", "C13",
               "D13", "E13", "A14", "C14", "D14", "E14", "A15", "B15", "C15", "D15",
               "E15", "A16", "B16", "C16", "D16", "B17", "C17", "A17", "B18", "A18"]


def sdram_pins():
    rows = []
    bank0 = iter(SDRAM_BANK0)
    bank1 = iter(SDRAM_BANK1)
    for bit in range(16):
        rows.append((f"sdram_dq[{bit}]", next(bank0), 0, "LVCMOS33", "inout", None, "SDRAM data"))
    for bit in range(2):
        rows.append((f"sdram_dqm[{bit}]", next(bank0), 0, "LVCMOS33", "out", None, "SDRAM byte mask"))
    for bit in range(9):
        rows.append((f"sdram_a[{bit}]", next(bank0), 0, "LVCMOS33", "out", None, "SDRAM address"))
    for bit in range(16, 32):
        rows.append((f"sdram_dq[{bit}]", next(bank1), 1, "LVCMOS33", "inout", None, "SDRAM data"))
    for bit in range(2, 4):
        rows.append((f"sdram_dqm[{bit}]", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM byte mask"))
    for bit in range(9, 13):
        rows.append((f"sdram_a[{bit}]", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM address"))
    for bit in range(2):
        rows.append((f"sdram_ba[{bit}]", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM bank"))
    rows.append(("sdram_cs_n", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM chip select"))
    rows.append(("sdram_ras_n", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM command"))
    rows.append(("sdram_cas_n", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM command"))
    rows.append(("sdram_we_n", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM command"))
    rows.append(("sdram_cke", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM clock enable"))
    rows.append(("sdram_clk", next(bank1), 1, "LVCMOS33", "out", None, "SDRAM clock, eth_clk inverted by ODDRX1F"))
    return rows


# CLOCKS
# Ports are the board's clocks, nets are the PLL and edge clock outputs.
CLOCKS = [
    ("PORT", "clk_25m", 25),
    ("PORT", "rgmii0_rxc", 125),
    ("PORT", "rgmii1_rxc", 125),
    ("PORT", "usb_clkout", 60),
    ("NET", "eth_clk", 125),
    ("NET", "core_clk", 50),
    ("NET", "link_eclk", 250),
    ("NET", "link_clk", 125),
]


# The fallback image keeps the oscillator, the button, the bridge and the
# flash on the same sites.
FALLBACK_PORTS = ("clk_25m", "reset_button_n", "usb_", "flash_")
FALLBACK_CLOCKS = [
    ("PORT", "clk_25m", 25),
    ("PORT", "usb_clkout", 60),
]


# DATABASE CHECKS
def load_sites():
    database = json.loads(DATABASE.read_text())
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in database["pio_metadata"]}
    sites = {}
    for site, place in database["packages"][PACKAGE].items():
        pio = metadata[(place["row"], place["col"], place["pio"])]
        sites[site] = {
            "row": place["row"],
            "col": place["col"],
            "pio": place["pio"],
            "bank": pio["bank"],
            "function": pio.get("function", ""),
        }
    return sites


def partner(sites, site):
    place = sites[site]
    for other, candidate in sites.items():
        if (candidate["row"], candidate["col"]) == (place["row"], place["col"]) and candidate["pio"] == "B":
            return other
    return None


def check(pins, sites):
    faults = []
    taken = {}
    for port, site, bank, standard, direction, need, use in pins:
        if site not in sites:
            faults.append(f"{port}: {site} is not a user pin of {PACKAGE}")
            continue
        place = sites[site]
        if place["bank"] != bank:
            faults.append(f"{port}: {site} is in bank {place['bank']}, the table says {bank}")
        if STANDARD_VOLTAGE[standard] != VCCIO[place["bank"]]:
            faults.append(f"{port}: {standard} in bank {place['bank']} at {VCCIO[place['bank']]} V")
        function = place["function"]
        if need == "pclk" and not function.startswith("PCLKT"):
            faults.append(f"{port}: {site} is not a true-side PCLK input ({function or 'plain'})")
        if need == "gpll" and not (function.endswith("_IN") and "GPLL" in function and "T_IN" in function):
            faults.append(f"{port}: {site} is not a true-side GPLL input ({function or 'plain'})")
        used = [site]
        if need == "lvds":
            if place["pio"] != "A" or place["col"] not in (0, 126):
                faults.append(f"{port}: {site} is not the A site of a left or right pair")
            complement = partner(sites, site) if place["pio"] == "A" else None
            if place["pio"] == "A" and complement is None:
                faults.append(f"{port}: {site} has no B site")
            else:
                used.append(complement)
        for pin in used:
            if pin in taken:
                faults.append(f"{port}: {pin} is also taken by {taken[pin]}")
            taken[pin] = port
    return faults


# OUTPUTS
def lpf_text(pins, clocks=CLOCKS):
    lines = ["# Generated by scripts/pins.py from its pin table. Edit the table, not this file.", ""]
    lines.append("# CLOCKS")
    for kind, name, frequency in clocks:
        lines.append(f'FREQUENCY {kind} "{name}" {frequency} MHZ;')
    groups = [
        ("OSCILLATOR AND PLL", "clk_25m"),
        ("RGMII PORT 0", "rgmii0_"),
        ("RGMII PORT 1", "rgmii1_"),
        ("PHY MANAGEMENT", "phy"),
        ("LVDS LINK", "lvds_"),
        ("USB FIFO BRIDGE", "usb_"),
        ("BUTTON AND LEDS", ("reset_button_n", "led")),
        ("CONFIGURATION FLASH", "flash_"),
        ("SDRAM", "sdram_"),
    ]
    for title, prefix in groups:
        members = [pin for pin in pins if pin[0].startswith(prefix)]
        if not members:
            continue
        lines.append("")
        lines.append(f"# {title}")
        for port, site, bank, standard, direction, need, use in members:
                lines.append(f'LOCATE COMP "{port}" SITE "{site}";')
                lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard};')
    return "\n".join(lines) + "\n"


DOC_HEAD = """\
.. Generated by scripts/pins.py from its pin table. Edit the table, not this file.

Pins and banks
==============

The device is an LFE5U-85F in the CABGA381 package. Every pin site, bank and
pin function below was checked against the Trellis database for this package
by ``scripts/pins.py``, which also writes ``constraints/top.lpf``. The script
fails on a site in the wrong bank, a clock on a pin that cannot reach the
clock network, an I/O standard that does not match its bank's VCCIO, an LVDS
output off an A site or without its B site, and a site taken twice.

Banks
-----

====== ======= ====================================================== ========
Bank   VCCIO   Use                                                    Pins
====== ======= ====================================================== ========
{bank_rows}
====== ======= ====================================================== ========

We use {total} of the package's 205 user pins.

Clock inputs
------------

* The 25 MHz oscillator is on P3, the true side of the lower-left PLL's
  dedicated reference input, in bank 6 at 2.5 V. That PLL drives the left
  edge clock of bank 7 through ``ECLKSYNCB``, which a place and route of the
  PLL, the edge clock and seven ODDRX2F outputs on these sites confirmed. The
  upper-left reference input (A4) was the other choice. It also works, but it
  would take one of bank 7's eight A/B pairs, leaving none spare.
* Both receive clocks are on true-side PCLK inputs of bank 6 (G2 and H2), and
  the bridge's ``CLKOUT`` on J20 in bank 2.
* The configuration flash clock has no user pin. It is driven through the
  ``USRMCLK`` primitive.

Interface timing
----------------

Figures marked (a) are assumed from the parts' usual data sheets and are to
be replaced by the board's own.

=================== ==========================================================
Interface           Budget
=================== ==========================================================
RGMII receive       RGMII-ID PHY, data centred on RXC with 1.2 ns setup and
                    hold at the pins (a). RXC enters a PCLK pin and the
                    global clock. Each data and control input passes a
                    ``DELAYG`` of 68 steps in ``USER_DEFINED`` mode, which
                    centres the window on the clock after its injection
                    delay, before its ``IDDRX1F``.
RGMII transmit      TXD and TX_CTL leave ``ODDRX1F`` cells on ``eth_clk``,
                    and TXC leaves one more ``ODDRX1F`` driven high for the
                    rising half and low for the falling half, so clock and
                    data change together at the pins. The PHY in RGMII-ID
                    mode delays TXC by about 2 ns (a), which centres the
                    data in each 4 ns half period. The skew between the
                    six outputs, pins and board traces included, must stay
                    within 0.5 ns (a).
MDIO                MDC is 2.5 MHz from a register on ``eth_clk``, high for
                    200 ns. MDIO changes at MDC's falling edge, which gives
                    the PHY 200 ns of setup and hold against the 10 ns that
                    IEEE 802.3 clause 22 (MDIO timing) asks. A PHY may drive
                    read data up to 300 ns after MDC rises, and we sample it
                    at the next rising edge, 100 ns later, less the pin and
                    trace delays. MDIO floats between frames and in the
                    turnaround, so the board carries its pull-up (1.5 kOhm
                    (a)).
USB FIFO bridge     60 MHz, a 16.7 ns cycle. Every bridge input passes a
                    ``DELAYG`` with a fixed delay before its register, as
                    derived below. The bridge needs its inputs 7.5 ns
                    before the edge (a), which leaves 9.2 ns for the FPGA's
                    clock to output path.
LVDS link           500 Mb/s per pair from ODDRX2F on the edge clock, so
                    lane skew is set by the pairs' trace lengths on the
                    board, which must match to 100 ps (a) to keep the
                    receiver's sampling point inside a 2 ns bit.
SDRAM               125 MHz from ``eth_clk``, forwarded inverted by an
                    ``ODDRX1F``, so the part samples commands and write data
                    half a cycle after they leave their I/O cell registers
                    (1.55 ns setup and 2.81 ns hold margin). Read data is
                    captured in the I/O cells by ``eth_clk`` four edges after
                    the READ leaves, with 1.08 ns setup and 2.42 ns hold
                    margin, if the clock and data traces stay within 2.0 ns
                    there and back (a). Derived in the specification's SDRAM
                    section.
Configuration flash SPI mode 0 at 30 MHz from ``usb_clk``. Select and MOSI
                    leave output registers in their I/O cells, and the clock
                    leaves a fabric register through ``USRMCLK``, 2 to 9 ns
                    to the pin (a). MISO is captured in its I/O cell at the
                    end of each bit's high phase, 33.3 ns after the falling
                    edge that launched it. Against a flash clock to output
                    of 7 ns (a) that leaves 15.5 ns of setup and 2.7 ns of
                    hold. The specification derives these figures.
=================== ==========================================================

USB bridge inputs
-----------------

The bridge chip drives ``DATA``, ``RXF#`` and ``TXE#`` from its own
``CLKOUT``, and its outputs may change anywhere from 0 to 9 ns after the
rising edge ("FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC
Datasheet", section 4.4, Table 4.1). ``CLKOUT`` enters on a PCLK pin and
reaches our input registers through the global clock tree, so the registers
clock well after the chip may already have changed the data. Without a delay
on the data, hold fails by 2.34 ns.

Each of the ten inputs therefore passes a ``DELAYG`` in ``USER_DEFINED`` mode
with ``DEL_VALUE`` 127, the largest setting, before its register. The data bus
uses an explicit ``BB`` buffer so that only its input side is delayed. Setup
keeps a wide margin at 60 MHz even with the longest delay, so we take the
whole range for hold.

We count the hold margin as the earliest data arrival less the latest clock
arrival and the register's hold time. The setup margin is the period plus the
earliest clock arrival, less the latest data arrival and the setup time. All
figures are in ns at the FPGA's pins, with the ``CLKOUT`` and data traces
matched on the board (a).

========================================================= ======= =======
Path                                                      Hold    Setup
========================================================= ======= =======
Chip output after ``CLKOUT``, data sheet                  0.00    9.00
Input buffer, LVCMOS33, timing database                   0.92    0.97
``DELAYG``, 127 steps of 25 ps (a)                        3.18    3.18
Data at the register                                      4.10    13.15
``CLKOUT`` pin to register clock, clock tree (a)          3.00    2.50
Clock period                                                      16.67
Register hold and setup, timing database                  0.26    0.32
Margin                                                    0.84    5.70
========================================================= ======= =======

The timing database is the Project Trellis ECP5 database for speed grade 8
(``PIO`` at LVCMOS33 and the ``IOLOGIC`` input register). Hold stays met as
long as a delay step is at least 18.4 ps, and setup as long as it is at most
70 ps. The clock tree delay is not modelled by nextpnr, which treats the
global clock as ideal, so it stays an assumption to be measured on the board.

The table is for registers in the I/O cells, which nextpnr packs together
with the ``DELAYG`` when the registers carry ``syn_useioff``. A register in
the fabric adds 0.35 to 1.06 ns of routing in a trial place and route of the
bridge pins. That only widens the hold margin and leaves at least 4.9 ns for
setup.

Routed margins
--------------

After every place and route, ``scripts/routed_margins.py`` works out the
setup and hold margin of each input capture above from the routed design, and
a negative margin fails the run. The capture register, its clock and the
``DELAYG`` setting come from the routed netlist, and the routes into and out
of the I/O cells from the SDF that nextpnr writes. Buffers and I/O registers
come from the timing database. The figures marked (a) here and in the
specification's SDRAM pin timing and flash interface timing complete each
budget. The flash's select and MOSI are checked as well, because the flash
samples them on a clock that nextpnr routes through the fabric.

nextpnr gives every global clock 0 ns in the SDF. The clock insertion of a
capture from a PCLK pin therefore stays the 2.5 to 3.0 ns (a) of the bridge
table, and we allow 0.30 ns (a) of skew between any two cells on one global
clock. The check only confirms that each capture register is clocked by the
global buffer of its own clock. A listed pin without its register in the I/O
cell fails, and so does a delay setting without a delayed path.

The RGMII capture needs 41 to 94 ``DELAYG`` steps against the PHY's 1.2 ns
window. Fewer fail hold and more fail setup, and 68 steps leave 0.68 ns on
each side, so the inputs use 68 steps in ``USER_DEFINED`` mode.
``SCLK_CENTERED`` gives 39 steps in nextpnr, which misses hold by 0.05 ns,
and the runs of commit 80e1b96 had no delay at all, because the synthesis
front end passes the cell library's default ``DEL_VALUE`` of 0 on with the
mode and nextpnr takes a given value over the mode.

The flash clock leaves a register in the fabric and reaches ``USRMCLK``
after 5.0 to 6.6 ns of routing in the runs of commit 80e1b96. We add that
ahead of the assumed 2 to 9 ns of ``USRMCLK`` itself, and MOSI then changed
before the flash's assumed 5 ns of hold had passed. The register is now held
in a box beside ``USRMCLK``.

Worst margins in ns on the routed SDF of commit 80e1b96, seeds 1 to 4:

============================== ======= =======
Capture                        Setup   Hold
============================== ======= =======
RGMII receive, 10 inputs       2.37    -1.02
Bridge inputs, 10              5.56    0.99
SDRAM read data, 32            0.93    2.57
Flash MISO                     7.67    7.79
Flash select, at the flash     48.26   14.44
Flash MOSI, at the flash       17.93   -2.22
============================== ======= =======

The outputs to the SDRAM and the PHYs leave I/O cell registers next to their
forwarded clocks, so only the I/O cells' own fixed delays, alike on clock and
data, enter their budgets. The run record "Hold analysis of nextpnr-ecp5"
keeps these runs and the bad inputs that the check failed on.

The check also bounds the MDIO read sample. MDC leaves a fabric register on
``eth_clk``, and a fabric register samples MDIO on every ``eth_clk`` edge and
keeps the sample of the edge that raises MDC. A PHY answers 0 to 300 ns
after MDC rises at its pin (IEEE 802.3 clause 22, MDIO timing). A bit must
therefore arrive within one MDC period (50 ``eth_clk`` cycles) of the rise
that it answers, and the next bit must not arrive before the sampling rise
has gone out and come back. The routes come from the SDF, the LVCMOS25
buffers from the timing database, and each way has 0 to 0.5 ns (a) of
trace. The figures, in ns, come from the routed SDF of seed 3 of the final
RTL (the design of commit 92f14cc, built at commit f218350):

=========================================================== ======= =======
Path                                                        Hold    Setup
=========================================================== ======= =======
MDC register clock to output and route to the pin (SDF)     2.79    3.29
Output buffer, LVCMOS25, timing database                    1.74    1.77
Trace to the PHY and back (a)                               0.00    1.00
PHY output after MDC rises, IEEE 802.3 clause 22            0.00    300.00
Input buffer, LVCMOS25, timing database                     0.83    0.88
Route from the pin to the sample register (SDF)             1.93    2.21
Data at the register after the MDC edge                     7.28    309.14
MDC period                                                          400.00
Skew, register hold and setup                               0.53    0.53
Margin                                                      6.75    90.33
=========================================================== ======= =======

Pin table
---------

=================== ====== ==== ========= ====== ==========================================
Port                Site   Bank Standard  Dir    Use
=================== ====== ==== ========= ====== ==========================================
{pin_rows}
=================== ====== ==== ========= ====== ==========================================

An LVDS port names the A site. Its B site carries the complement and is
listed under Pair.

{pairs}
"""

BANK_USE = {
    0: "SDRAM data, masks and address",
    1: "SDRAM data, masks, address and commands",
    2: "USB FIFO bridge, reset button, LEDs",
    3: "spare",
    6: "RGMII ports 0 and 1, PHY management, oscillator",
    7: "LVDS link, seven true-LVDS pairs",
    8: "configuration flash",
}

BANK_SIZE = {0: 27, 1: 33, 2: 34, 3: 33, 6: 33, 7: 32, 8: 13}


def doc_text(pins, sites):
    counts = {bank: 0 for bank in BANK_SIZE}
    for port, site, bank, standard, direction, need, use in pins:
        counts[bank] += 2 if need == "lvds" else 1
    bank_rows = "\n".join(
        f"{bank:<6} {VCCIO[bank]:<7} {BANK_USE[bank]:<54} {counts[bank]:>2} of {BANK_SIZE[bank]}"
        for bank in sorted(BANK_SIZE))
    pin_rows = "\n".join(
        f"{port:<19} {site:<6} {bank:<4} {standard:<9} {direction:<6} {use}"
        for port, site, bank, standard, direction, need, use in pins)
    pair_lines = ["==================== ====== ======", "Port                 A site Pair", "==================== ====== ======"]
    for port, site, bank, standard, direction, need, use in pins:
        if need == "lvds":
            pair_lines.append(f"{port:<20} {site:<6} {partner(sites, site)}")
    pair_lines.append("==================== ====== ======")
    return DOC_HEAD.format(bank_rows=bank_rows, total=sum(counts.values()), pin_rows=pin_rows,
                           pairs="\n".join(pair_lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    arguments = parser.parse_args()

    if not DATABASE.exists():
        sys.exit(f"pins: device database {DATABASE} not found")
    sites = load_sites()
    pins = PINS + sdram_pins()
    faults = check(pins, sites)
    if faults:
        for fault in faults:
            print(f"pins: {fault}", file=sys.stderr)
        sys.exit(f"pins: {len(faults)} faults, nothing written")

    outputs = {
        ROOT / "constraints" / "top.lpf": lpf_text(pins),
        ROOT / "constraints" / "fallback.lpf":
            lpf_text([pin for pin in pins if pin[0].startswith(FALLBACK_PORTS)], FALLBACK_CLOCKS),
        ROOT / "doc" / "pins.rst": doc_text(pins, sites),
    }
    stale = []
    for path, text in outputs.items():
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        sys.exit(f"pins: out of date with the table: {', '.join(stale)}")
    print(f"pins: {len(pins)} ports checked against {PACKAGE}")


if __name__ == "__main__":
    main()

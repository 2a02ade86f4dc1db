#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
LPF = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "top.lpf")

# ASSUMED FIGURES (a)
# Taken from the pin plan and the specification's pin timing, in ps. The
# bridge's clock tree figure serves every PCLK pin.
CLOCK_TREE = (2500, 3000)            # PCLK pin to an I/O cell's clock
DELAY_STEP = 25                      # one DELAYG step
GLOBAL_SKEW = 300                    # between two cells on one global clock
RGMII_WINDOW = 1200                  # PHY setup and hold at the pins
BRIDGE_OUTPUT = (0, 9000)            # chip output after CLKOUT, data sheet
SDRAM_ACCESS = 5400                  # tAC at CAS latency 3
SDRAM_OUTPUT_HOLD = 2500             # tOH
SDRAM_TRACE = 500                    # each way
USRMCLK_PATH = (2000, 9000)          # USRMCLK input to the flash's clock pin
FLASH_OUTPUT = (0, 7000)             # flash clock low to MISO
FLASH_TRACE = (0, 500)
FLASH_INPUT = {"flash_mosi": (2000, 5000), "flash_cs_n": (5000, 5000)}   # setup, hold
MDIO_TRACE = (0, 500)                # each way

# HANDSHAKE CYCLES
# usb_clk cycles between the flash's launching edge and the capturing or
# changing edge, from flash_access. A bit is captured when its high phase
# ends, MOSI changes with the falling clock a cycle after the rise, and select
# falls three cycles before the first rise and rises two after the last.
MISO_CYCLES = 2
FLASH_SETUP_CYCLES = {"flash_mosi": 1, "flash_cs_n": 3}
FLASH_HOLD_CYCLES = {"flash_mosi": 1, "flash_cs_n": 2}

# MDIO READ
# mdio_master samples the pin on every eth_clk edge and keeps the sample
# taken on the edge that raises MDC. A PHY answers 0 to 300 ns after it sees
# MDC rise (IEEE 802.3 clause 22, MDIO timing), so each bit is sampled one
# MDC period after the rise it answers, and the next bit can start to
# arrive once that edge's own rise has gone out and back.
MDIO_CYCLES = 50                     # eth_clk cycles per MDC period
PHY_MDIO_OUTPUT = (0, 300000)

# First stages named as crossing_delays.py finds them are bounded there.
FIRST_STAGE = re.compile(r"^.*meta_TRELLIS_FF_Q(?:_\d+)?$")

# Data that crosses beside a synchronized request or pointer. The request or
# pointer passes two registers and the data register loads on the edge after
# the second, so the data has two destination cycles. The sources are RTL
# files, or for LUT RAM the capture's name and the memory's instance path.
CROSSING_FIELDS = [
    ("register access fields", "reg_crossing.sv", "reg_crossing.sv", 2),
    ("trace read count", "trace_capture_ring.sv", "trace_capture_readback.sv", 2),
    ("FIFO RAM in LUTs", "ram_data", ".distributed.memory", 2),
]
# Each block RAM between two clocks names the Gray pointers that publish its
# words to the reader and its free words to the writer, as (FIFO, pointer):
# its own by default. The trace's chunk buffer publishes a slot by the
# command FIFO's write pointer and frees it by the return FIFO's.
OWN_POINTERS = ((None, "write"), (None, "read"))
BLOCK_RAM_FIFOS = [
    ("cdc_fifo block RAM", re.compile(r"^(.+)\.block\.memory"), OWN_POINTERS),
    ("MAC frame FIFO lane", re.compile(r"^(mac[01]\.fifo)\.lanes\[\d+\]\.memory"), OWN_POINTERS),
    ("trace chunk buffer", re.compile(r"^(trace\.buffer)\[\d+\]\.memory"),
     (("trace.command_fifo", "write"), ("trace.return_fifo", "write"))),
]

# BLOCK RAM PORTS
# A block RAM FIFO publishes a word by its Gray write pointer, which leaves
# its register no earlier than the edge that writes the word. The reader
# reads the word on the edge after its second synchronizer stage, and the
# writer writes a freed word three or more write edges after its first stage
# takes the read pointer, which moves on the edge that reads the word.
POINTER_STAGE = re.compile(r"^(.+)\.pointers\.(write|read)_pointer_sync\.meta_TRELLIS_FF_(?:Q|DI)(?:_\d+)?$")
READ_CYCLES = 2
WRITE_CYCLES = 3

# The watched clock's count restarts from wherever its bits leave reset, which
# only moves the first beat that the loss detector sees.
FREE_RUNNING = [("clock_reset_monitor.sv", "free-running beat count")]

INTERFACES = [
    ("RGMII receive", re.compile(r"^rgmii([01])_(rxd\[\d\]|rx_ctl)$"), 10),
    ("bridge input", re.compile(r"^usb_(data\[\d\]|rxf_n|txe_n)$"), 10),
    ("SDRAM read", re.compile(r"^sdram_dq\[\d+\]$"), 32),
    ("flash MISO", re.compile(r"^flash_miso$"), 1),
    ("flash input", re.compile(r"^flash_(mosi|cs_n)$"), 2),
    ("MDIO read", re.compile(r"^phy_mdio$"), 1),
]

CLOCK_CELLS = ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL")
CLOCK_OUTPUTS = ("CLKO", "ECLKO", "CDIVX", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
CLOCK_PINS = re.compile(r"^(CLK[AB0-3]?|WCK|ECLK)$")
REGISTER_OUTPUTS = re.compile(r"^(Q|DO[AB]\d+|INFF|RXDATA\d|P\d+|IOLDO|IOLTO)$")
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")

# Every cell type that nextpnr may write for this design. Any other stops the
# check, because its paths would be passed over.
CELL_TYPES = ("top", "TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
              "USRMCLK") + IO_REGISTERS + CLOCK_CELLS

# Pins where a routed path leaves the hold check, with the reason. Every
# other pin that a launched path reaches must be timed in the SDF.
OUTSIDE = {
    ("TRELLIS_IO", "I"): "output to a pin, in the pin plan's budgets",
    ("TRELLIS_IO", "T"): "output enable of a pin, in the pin plan's budgets",
    ("USRMCLK", "PADDO"): "flash clock, bounded with the flash inputs",
    ("USRMCLK", "PADDT"): "output enable of the flash clock, which no register samples",
    ("IOLOGIC", "PADDI"): "pin into its I/O cell, bounded with the input captures",
    ("SIOLOGIC", "PADDI"): "pin into its I/O cell, bounded with the input captures",
    ("IOLOGIC", "INDD"): "delayed pin, bounded with the input captures",
    ("IOLOGIC", "IOLDO"): "I/O register to its pin, in the pin plan's budgets",
    ("SIOLOGIC", "IOLDO"): "I/O register to its pin, in the pin plan's budgets",
    ("SIOLOGIC", "IOLTO"): "I/O register to its pin's output enable, in the pin plan's budgets",
    ("DCCA", "CLKI"): "clock network",
    ("EHXPLLL", "CLKI"): "clock network",
    ("ECLKSYNCB", "STOP"): "edge clock stop, static after power-on",
    ("CLKDIVF", "RST"): "divider reset, static after power-on",
}

# A LUT RAM write port passes each input to one output, and an output whose
# input is not connected carries nothing.
RAM_WRITE_INPUTS = {"WADO3": "A0", "WADO2": "C0", "WADO1": "B0", "WADO0": "D0",
                    "WDO3": "B1", "WDO2": "D1", "WDO1": "A1", "WDO0": "C1"}


class Failure(Exception):
    pass


def ns(picoseconds):
    return f"{picoseconds / 1000:.3f}"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# SDF
TRIPLE = r"\((-?\d+):-?\d+:(-?\d+)\)"
INTERCONNECT = re.compile(rf"^\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
IOPATH = re.compile(rf"^\(IOPATH (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD = re.compile(rf"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) {TRIPLE} {TRIPLE}\)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "(\w+)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(.*)\)$")
HEADER = ("(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER")
SECTIONS = ("(DELAYFILE", "(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")")


class Sdf:
    def __init__(self, path):
        self.kinds = {}
        self.paths = collections.defaultdict(dict)    # instance: (from, to): (least, most)
        self.checks = collections.defaultdict(dict)   # instance: data pin: (clock pin, setup, hold)
        self.into = collections.defaultdict(list)     # sink pin: [(source pin, least, most)]
        self.out = collections.defaultdict(list)      # source pin: [(sink pin, least, most)]
        timescale = None
        kind = instance = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line in SECTIONS:
                    continue
                match = INTERCONNECT.match(line)
                if match:
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    least = min(int(match.group(3)), int(match.group(5)))
                    most = max(int(match.group(4)), int(match.group(6)))
                    self.into[sink].append((source, least, most))
                    self.out[source].append((sink, least, most))
                    continue
                match = IOPATH.match(line)
                if match and instance is not None:
                    self.paths[instance][match.group(1), match.group(2)] = (
                        min(int(match.group(3)), int(match.group(5))), max(int(match.group(4)), int(match.group(6))))
                    continue
                match = SETUPHOLD.match(line)
                if match and instance is not None:
                    pin, clock = match.group(1), match.group(2)
                    old = self.checks[instance].get(pin, (clock, 0, 0))
                    self.checks[instance][pin] = (clock, max(old[1], int(match.group(4))),
                                                  max(old[2], int(match.group(6))))
                    continue
                match = CELLTYPE.match(line)
                if match:
                    kind = match.group(1)
                    if kind not in CELL_TYPES:
                        raise Failure(f"{path}:{number}: cell type {kind} is not known to the check")
                    continue
                match = INSTANCE.match(line)
                if match:
                    instance = unescape(match.group(1).strip())
                    self.kinds[instance] = kind
                    continue
                if line.startswith("(TIMESCALE"):
                    timescale = line
                    continue
                if line.startswith(HEADER):
                    continue
                raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
        if timescale != "(TIMESCALE 1ps)":
            raise Failure(f"{path}: timescale {timescale}, expected 1ps")
        if "" not in self.kinds or not self.into:
            raise Failure(f"{path}: no interconnect section")
        if not any(kind == "TRELLIS_FF" for kind in self.kinds.values()):
            raise Failure(f"{path}: no registers")

    def reset_buffers(self):
        # A global buffer fed by a flip-flop carries a reset, not a clock: its
        # path from the reset register to the reset pins is timed like any
        # other, with the buffer's own delay from the SDF.
        buffers = set()
        for instance, kind in self.kinds.items():
            if kind != "DCCA":
                continue
            sources = self.into.get(f"{instance}/CLKI", [])
            if len(sources) == 1 and self.kinds.get(sources[0][0].rsplit("/", 1)[0]) == "TRELLIS_FF":
                buffers.add(instance)
        return buffers

    def driver(self, pin):
        sources = self.into.get(pin, [])
        if len(sources) != 1:
            raise Failure(f"{pin} has {len(sources)} drivers in the SDF")
        return sources[0]

    def arc(self, source, sink):
        for other, least, most in self.out.get(source, []):
            if other == sink:
                return least, most
        return None

    def path(self, instance, start, end):
        delay = self.paths.get(instance, {}).get((start, end))
        if delay is None:
            raise Failure(f"no {start} to {end} delay for {instance} in the SDF")
        return delay


# ROUTED NETLIST, DATABASE AND PERIODS
class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                module = json.load(handle)["modules"]["top"]
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"{path}: {error}")
        self.cells = module["cells"]
        self.ports = module["ports"]
        pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B"):
                pads[cell["connections"]["B"][0]] = name
        self.pad = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                label = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                if bit in pads:
                    self.pad[label] = pads[bit]

    def parameter(self, name, key):
        if name not in self.cells:
            raise Failure(f"{name} is not in the routed netlist")
        return self.cells[name]["parameters"].get(key)

    def source(self, name):
        cell = self.cells.get(name, {})
        return [part.split(":")[0].split("/")[-1]
                for part in cell.get("attributes", {}).get("src", "").split("|") if part.startswith("rtl/")]


class Database:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"timing database: {error}")

    def entry(self, cell, **wanted):
        for entry in self.cells.get(cell, []):
            if all(entry.get(key) == value for key, value in wanted.items()):
                return entry
        raise Failure(f"timing database has no {cell} {wanted}")

    def delay(self, cell, start, end):
        entry = self.entry(cell, type="IOPath", from_pin=start, to_pin=end)
        return (min(entry["rising"][0], entry["falling"][0]), max(entry["rising"][2], entry["falling"][2]))

    def setup_hold(self, cell, pin):
        entry = self.entry(cell, type="SetupHold", pin=pin)
        return entry["setup"][2], entry["hold"][2]

    def io_entries(self, **wanted):
        return [entry for cell, entries in self.cells.items() if cell.startswith("IOLOGIC:") for entry in entries
                if all(entry.get(key) == value for key, value in wanted.items())]

    def io_launch(self, pin):
        entries = self.io_entries(type="IOPath", from_pin="CLK", to_pin=pin)
        if not entries:
            raise Failure(f"timing database has no I/O register clock to {pin}")
        return min(min(entry["rising"][0], entry["falling"][0]) for entry in entries)

    def io_hold(self, pin):
        return max((entry["hold"][2] for entry in self.io_entries(type="SetupHold", pin=pin)), default=0)


def read_periods(path):
    periods = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"constraints: {error}")
    for name, mhz in re.findall(r'^FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHZ;', text, re.M):
        periods[name] = round(1e6 / float(mhz))
    if not periods:
        raise Failure(f"{path}: no FREQUENCY lines")
    return periods


def clock_name(driver):
    instance = driver.rsplit("/", 1)[0]
    if instance.startswith("$gbuf$"):
        instance = instance[len("$gbuf$"):]
    return instance.split("$")[0]


# PROPAGATION
# Arrival of each launching clock at every pin, from the registers, RAM
# outputs and LUT RAM write clocks, through routing and logic. nextpnr gives
# the I/O cells a clock to INDD path, which is the delayed pad and no register.
class Arrivals:
    def __init__(self, sdf, database):
        self.sdf = sdf
        self.reset_buffers = sdf.reset_buffers()
        self.clock_of = {}
        for sink, sources in sdf.into.items():
            instance, _, pin = sources[0][0].rpartition("/")
            if instance in self.reset_buffers:
                continue
            if sdf.kinds.get(instance) in CLOCK_CELLS and pin in CLOCK_OUTPUTS:
                self.clock_of[sink] = clock_name(sources[0][0])

        lut_ram_write = database.delay("SDPRAME", "WCK", "F1")
        self.launch = {}
        for instance, paths in sdf.paths.items():
            kind = sdf.kinds[instance]
            if kind in CLOCK_CELLS:
                continue
            for (start, end), delay in paths.items():
                if not CLOCK_PINS.match(start) or end == "INDD":
                    continue
                clock = self.clock_of.get(f"{instance}/{start}")
                if clock is None:
                    raise Failure(f"{instance}/{start} launches {end} but is not on a clock network")
                if not REGISTER_OUTPUTS.match(end):
                    raise Failure(f"{instance}: clocked output {end} is not a known register output")
                # nextpnr writes a fixed 500 ps for an I/O register, so the
                # database's figure is taken when it is shorter.
                if kind in IO_REGISTERS:
                    delay = (min(delay[0], database.io_launch(end)), delay[1])
                self.launch[f"{instance}/{end}"] = (clock, *delay)
            if kind == "TRELLIS_COMB" and f"{instance}/WCK" in self.clock_of:
                self.launch[f"{instance}/F"] = (self.clock_of[f"{instance}/WCK"], *lut_ram_write)
        for source in sdf.out:
            instance, _, pin = source.rpartition("/")
            kind = sdf.kinds.get(instance)
            if kind == "TRELLIS_IO" and pin == "O" or kind == "EHXPLLL" and pin == "LOCK":
                self.launch.setdefault(source, ("pin", 0, 0))

        self.next = collections.defaultdict(list)
        for source, sinks in sdf.out.items():
            for sink, least, most in sinks:
                if sink not in self.clock_of:
                    self.next[source].append((sink, least, most))
        self.through = set()
        for instance, paths in sdf.paths.items():
            if sdf.kinds[instance] in CLOCK_CELLS and instance not in self.reset_buffers:
                continue
            for (start, end), (least, most) in paths.items():
                if not CLOCK_PINS.match(start):
                    self.next[f"{instance}/{start}"].append((f"{instance}/{end}", least, most))
                    self.through.add(f"{instance}/{end}")

        self.at = collections.defaultdict(dict)   # pin: clock: [least, most, launch of most, launch of least]
        for pin in self.order():
            if pin in self.launch:
                clock, least, most = self.launch[pin]
                self.merge(pin, clock, least, most, pin, pin)
            for sink, least, most in self.next.get(pin, ()):
                for clock, (early, late, latest, earliest) in self.at.get(pin, {}).items():
                    self.merge(sink, clock, early + least, late + most, latest, earliest)

    def merge(self, pin, clock, least, most, latest, earliest):
        old = self.at[pin].get(clock)
        if old is None:
            self.at[pin][clock] = [least, most, latest, earliest]
            return
        if least < old[0]:
            old[0], old[3] = least, earliest
        if most > old[1]:
            old[1], old[2] = most, latest

    def untimed(self):
        # Every pin that a launched path reaches must go on through its cell,
        # be checked against a clock, or be one of the listed ends. An output
        # that drives nothing and a cell that drives nothing end a path too.
        driving = {source.rsplit("/", 1)[0] for source in self.sdf.out}
        outside, missing = collections.Counter(), []
        for pin in self.at:
            instance, _, name = pin.rpartition("/")
            kind = self.sdf.kinds.get(instance)
            if pin in self.next or name in self.sdf.checks.get(instance, {}):
                continue
            if (kind, name) in OUTSIDE:
                outside[kind, name] += 1
            elif pin not in self.launch and pin not in self.through and instance in driving:
                missing.append(f"{pin} ({kind}) is reached by a launched path and has no timing in the SDF")

        # Every output that drives a pin must be launched by a clock or reached
        # through its cell.
        for source in self.sdf.out:
            instance, _, name = source.rpartition("/")
            kind = self.sdf.kinds.get(instance)
            if (source in self.launch or source in self.through or instance in CONSTANTS
                    or kind in CLOCK_CELLS and name in CLOCK_OUTPUTS):
                continue
            if kind == "TRELLIS_RAMW" and f"{instance}/{RAM_WRITE_INPUTS.get(name)}" not in self.sdf.into:
                continue
            if (kind, name) in OUTSIDE:
                outside[kind, name] += 1
            else:
                missing.append(f"{source} ({kind}) drives a pin and has no delay to it in the SDF")
        return outside, missing

    def order(self):
        done, active, postorder = set(), set(), []
        for start in self.launch:
            if start in done:
                continue
            stack = [(start, iter(self.next.get(start, ())))]
            active.add(start)
            while stack:
                pin, successors = stack[-1]
                for sink, _, _ in successors:
                    if sink in active:
                        raise Failure(f"combinational loop through {sink}")
                    if sink not in done:
                        active.add(sink)
                        stack.append((sink, iter(self.next.get(sink, ()))))
                        break
                else:
                    stack.pop()
                    active.discard(pin)
                    done.add(pin)
                    postorder.append(pin)
        return reversed(postorder)

    def capture_pins(self):
        # Every data pin that a clock samples, with its clock, setup and hold.
        for instance, checks in self.sdf.checks.items():
            for pin, (clock_pin, setup, hold) in checks.items():
                clock = self.clock_of.get(f"{instance}/{clock_pin}")
                if clock is None:
                    raise Failure(f"{instance}/{clock_pin} has no clock")
                yield instance, pin, clock, setup, hold


# INPUT CAPTURES
def clock_path(sdf, register, expected):
    driver, least, most = sdf.driver(f"{register}/CLK")
    buffer = driver.rsplit("/", 1)[0]
    if sdf.kinds.get(buffer) != "DCCA" or clock_name(driver) != expected:
        raise Failure(f"{register} is clocked by {driver}, not by the {expected} global clock")
    return least, most


def capture_register(sdf, design, database, pad):
    iol = f"{pad}$IOL"
    into = sdf.arc(f"{pad}/O", f"{iol}/PADDI")
    if into is None:
        raise Failure(f"{pad} does not reach an I/O cell")
    least, most = into
    delayed = sdf.arc(f"{iol}/INDD", f"{iol}/DI")
    taps = int(design.parameter(iol, "DELAY.DEL_VALUE") or "0", 2)
    if delayed:
        least += delayed[0] + taps * DELAY_STEP
        most += delayed[1] + taps * DELAY_STEP
    elif taps:
        raise Failure(f"{iol} has DEL_VALUE {taps} but no delayed input")
    outputs = [end for (start, end) in sdf.paths.get(iol, {}) if start == "CLK" and end in ("INFF", "RXDATA0")
               and sdf.out.get(f"{iol}/{end}")]
    if not outputs:
        raise Failure(f"{pad} is not captured in its I/O cell")
    mode = "IDDRX1F" if outputs[0] == "RXDATA0" else "IREG"
    setup, hold = database.setup_hold(f"IOLOGIC:MODE={mode}", "DI")
    return iol, mode, taps, least, most, setup, hold


def input_captures(sdf, design, database, periods):
    rows, missing = [], []
    found = collections.Counter()
    for label, pattern, expected in INTERFACES:
        for port in sorted(design.pad):
            if pattern.match(port):
                found[label] += 1
        if found[label] != expected:
            missing.append(f"{label}: {found[label]} of {expected} ports in the routed netlist")

    buffers = {standard: database.delay(f"PIO:IOTYPE={standard}", "PAD", "PADDI")
               for standard in ("LVCMOS25", "LVCMOS33")}
    outputs = {"LVCMOS33": database.delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")}

    for label, pattern, _ in INTERFACES:
        for port in sorted(design.pad):
            match = pattern.match(port)
            if not match:
                continue
            pad = design.pad[port]
            standard = design.cells[pad]["attributes"].get("IO_TYPE")
            try:
                if label == "flash input":
                    rows.append(flash_input(sdf, database, port, pad, outputs, periods))
                    continue
                if label == "MDIO read":
                    rows.append(mdio_read(sdf, design, database, port, pad, periods))
                    continue
                buffer = buffers[standard]
                iol, mode, taps, early, late, setup, hold = capture_register(sdf, design, database, pad)
                early += buffer[0]
                late += buffer[1]
                if label == "RGMII receive":
                    clock = clock_path(sdf, iol, f"rgmii{match.group(1)}_rxc")
                    clock_early, clock_late = CLOCK_TREE[0] + clock[0], CLOCK_TREE[1] + clock[1]
                    setup_margin = RGMII_WINDOW + clock_early - late - setup
                    hold_margin = RGMII_WINDOW + early - clock_late - hold
                elif label == "bridge input":
                    clock = clock_path(sdf, iol, "usb_clkout")
                    clock_early, clock_late = CLOCK_TREE[0] + clock[0], CLOCK_TREE[1] + clock[1]
                    period = periods["usb_clkout"]
                    setup_margin = period + clock_early - (BRIDGE_OUTPUT[1] + late) - setup
                    hold_margin = BRIDGE_OUTPUT[0] + early - clock_late - hold
                elif label == "SDRAM read":
                    setup_margin, hold_margin = sdram_read(sdf, design, database, iol, early, late,
                                                           setup, hold, outputs, periods)
                else:
                    setup_margin, hold_margin = flash_miso(sdf, iol, early, late, setup, hold, periods)
                rows.append((label, port, f"{mode} {taps}", early, late, setup_margin, hold_margin, None))
            except Failure as error:
                rows.append((label, port, "-", 0, 0, None, None, str(error)))
    return rows, missing


def sdram_read(sdf, design, database, iol, early, late, setup, hold, outputs, periods):
    # The part's clock is eth_clk inverted by an ODDRX1F, so its edge for a
    # READ falls half a cycle after the command leaves, and the word is read
    # four eth_clk edges after it.
    clock_pad = design.pad.get("sdram_clk")
    if clock_pad is None:
        raise Failure("no sdram_clk pad")
    clock_iol = f"{clock_pad}$IOL"
    launch = clock_path(sdf, clock_iol, "eth_clk")
    capture = clock_path(sdf, iol, "eth_clk")
    forward = sdf.arc(f"{clock_iol}/IOLDO", f"{clock_pad}/IOLDO")
    if forward is None:
        raise Failure("sdram_clk does not leave its ODDRX1F")
    gearing = database.delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    period = periods["eth_clk"]
    part_early = period // 2 + launch[0] + gearing[0] + forward[0] + outputs["LVCMOS33"][0] + SDRAM_TRACE
    part_late = period // 2 + launch[1] + gearing[1] + forward[1] + outputs["LVCMOS33"][1] + SDRAM_TRACE
    opens = part_late + 2 * period + SDRAM_ACCESS + SDRAM_TRACE + late
    closes = part_early + 3 * period + SDRAM_OUTPUT_HOLD + SDRAM_TRACE + early
    edge = 4 * period
    return (edge + capture[0] - GLOBAL_SKEW - opens - setup,
            closes - (edge + capture[1] + GLOBAL_SKEW) - hold)


def flash_clock(sdf):
    # The flash clock leaves a fabric register and is routed to USRMCLK.
    pins = [instance for instance, kind in sdf.kinds.items() if kind == "USRMCLK"]
    if len(pins) != 1:
        raise Failure(f"{len(pins)} USRMCLK cells")
    early, late = register_output(sdf, f"{pins[0]}/PADDO", "USRMCLK", "usb_clkout")
    return early + USRMCLK_PATH[0] + FLASH_TRACE[0], late + USRMCLK_PATH[1] + FLASH_TRACE[1]


def register_output(sdf, pin, name, expected):
    # Clock, clock to output and route of the fabric register that drives a pin.
    driver, least, most = sdf.driver(pin)
    register = driver.rsplit("/", 1)[0]
    if sdf.kinds.get(register) != "TRELLIS_FF":
        raise Failure(f"{name} is driven by {driver}, not by a register")
    clock = clock_path(sdf, register, expected)
    launch = sdf.path(register, "CLK", "Q")
    return clock[0] + launch[0] + least, clock[1] + launch[1] + most


def flash_miso(sdf, iol, early, late, setup, hold, periods):
    capture = clock_path(sdf, iol, "usb_clkout")
    clock_early, clock_late = flash_clock(sdf)
    period = periods["usb_clkout"]
    data_early = clock_early + FLASH_OUTPUT[0] + FLASH_TRACE[0] + early
    data_late = clock_late + FLASH_OUTPUT[1] + FLASH_TRACE[1] + late
    return (MISO_CYCLES * period + capture[0] - GLOBAL_SKEW - data_late - setup,
            data_early - capture[1] - GLOBAL_SKEW - hold)


def flash_input(sdf, database, port, pad, outputs, periods):
    # Select and MOSI leave output registers in their I/O cells and are
    # sampled by the flash on the rising edge of the routed flash clock.
    iol = f"{pad}$IOL"
    forward = sdf.arc(f"{iol}/IOLDO", f"{pad}/IOLDO")
    if forward is None:
        raise Failure(f"{port} does not leave an I/O cell register")
    clock = clock_path(sdf, iol, "usb_clkout")
    register = database.delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    early = clock[0] + register[0] + forward[0] + outputs["LVCMOS33"][0] + FLASH_TRACE[0]
    late = clock[1] + register[1] + forward[1] + outputs["LVCMOS33"][1] + FLASH_TRACE[1]
    clock_early, clock_late = flash_clock(sdf)
    period = periods["usb_clkout"]
    need_setup, need_hold = FLASH_INPUT[port]
    setup_margin = FLASH_SETUP_CYCLES[port] * period + clock_early - late - need_setup - GLOBAL_SKEW
    hold_margin = FLASH_HOLD_CYCLES[port] * period + early - clock_late - need_hold - GLOBAL_SKEW
    return ("flash input", port, "OREG", early, late, setup_margin, hold_margin, None)


def mdio_read(sdf, design, database, port, pad, periods):
    # MDC leaves a fabric register, and the pin comes back into one.
    sinks = sdf.out.get(f"{pad}/O", [])
    if len(sinks) != 1 or sdf.kinds.get(sinks[0][0].rsplit("/", 1)[0]) != "TRELLIS_FF":
        raise Failure(f"{port} does not go to exactly one fabric register")
    sample_pin, route_least, route_most = sinks[0]
    sample, _, data_pin = sample_pin.rpartition("/")
    capture = clock_path(sdf, sample, "eth_clk")
    _, setup, hold = sdf.checks.get(sample, {}).get(data_pin, (None, None, None))
    if hold is None:
        raise Failure(f"{sample_pin} has no setup or hold in the SDF")

    clock_pad = design.pad.get("phy_mdc")
    if clock_pad is None:
        raise Failure("no phy_mdc pad")
    mdc = register_output(sdf, f"{clock_pad}/I", "phy_mdc", "eth_clk")

    standard = design.cells[pad]["attributes"].get("IO_TYPE")
    output = database.delay(f"PIO:IOTYPE={standard}", "PADDO", "PAD")
    buffer = database.delay(f"PIO:IOTYPE={standard}", "PAD", "PADDI")
    early = mdc[0] + output[0] + 2 * MDIO_TRACE[0] + PHY_MDIO_OUTPUT[0] + buffer[0] + route_least
    late = mdc[1] + output[1] + 2 * MDIO_TRACE[1] + PHY_MDIO_OUTPUT[1] + buffer[1] + route_most
    period = periods["eth_clk"]
    setup_margin = MDIO_CYCLES * period + capture[0] - GLOBAL_SKEW - late - max(setup, hold)
    hold_margin = early - capture[1] - GLOBAL_SKEW - hold
    return ("MDIO read", port, "fabric", early, late, setup_margin, hold_margin, None)


# RESETS
def asynchronous(design, instance, pin):
    if pin == "LSR":
        return design.parameter(instance, "SRMODE") == "ASYNC"
    return pin in ("RSTA", "RSTB") and design.parameter(instance, "RESETMODE") == "ASYNC"


def synchronizer_stage(sdf, instance, pin):
    # A reset synchronizer stage loads a constant, or the stage before it
    # when that stage shares its reset.
    if sdf.kinds.get(instance) != "TRELLIS_FF":
        return False
    reset = sdf.driver(f"{instance}/{pin}")[0]
    for data in ("M", "DI"):
        sources = sdf.into.get(f"{instance}/{data}")
        if not sources:
            continue
        source = sources[0][0].rsplit("/", 1)[0]
        if source in CONSTANTS:
            return True
        if sdf.kinds.get(source) == "TRELLIS_FF" and sdf.into.get(f"{source}/LSR", [[None]])[0][0] == reset:
            return True
    return False


def resets(sdf, design, arrivals, periods):
    groups = {}
    crossings = []
    domains, needed = set(), set()
    for instance, pin, clock, setup, hold in arrivals.capture_pins():
        if not asynchronous(design, instance, pin):
            continue
        needed.add(clock)
        for launch, (least, most, origin, _) in arrivals.at.get(f"{instance}/{pin}", {}).items():
            if launch == clock:
                key = origin.rsplit("/", 1)[0]
                group = groups.setdefault(key, [clock, 0, None, None])
                group[1] += 1
                recovery = periods[clock] - most - setup - GLOBAL_SKEW
                removal = least - hold - GLOBAL_SKEW
                group[2] = recovery if group[2] is None else min(group[2], recovery)
                group[3] = removal if group[3] is None else min(group[3], removal)
                domains.add(clock)
                continue
            sources = design.source(instance)
            reason = next((text for name, text in FREE_RUNNING if name in sources), None)
            if reason is None:
                reason = "reset synchronizer" if synchronizer_stage(sdf, instance, pin) else None
            crossings.append((instance, clock, launch, origin, reason))
    return groups, crossings, needed - domains


# CROSSING DATA
def crossing_fields(sdf, design, arrivals, periods):
    rows, inputs = [], []
    for instance, pin, clock, setup, hold in arrivals.capture_pins():
        if asynchronous(design, instance, pin):
            continue
        for launch, (least, most, origin, _) in arrivals.at.get(f"{instance}/{pin}", {}).items():
            if launch == clock or pin == "M" and FIRST_STAGE.match(instance):
                continue
            if launch == "pin":
                inputs.append((f"{instance}/{pin}", origin.rsplit("/", 1)[0], most))
                continue
            launcher = origin.rsplit("/", 1)[0]
            rule = None
            for name, capture_source, launch_source, cycles in CROSSING_FIELDS:
                if capture_source.endswith(".sv"):
                    matched = capture_source in design.source(instance) and launch_source in design.source(launcher)
                else:
                    prefix = launcher.split(launch_source)[0]
                    matched = launch_source in launcher and instance.startswith(f"{prefix}.{capture_source}")
                if matched:
                    rule = (name, cycles)
                    break
            # The timing database, and nextpnr's SDF after it, give a slice's M
            # input its time as hold with no setup, so the larger one is used.
            margin = None
            if rule:
                margin = rule[1] * periods[clock] - most - max(setup, hold) - 2 * GLOBAL_SKEW
            rows.append((rule[0] if rule else None, f"{instance}/{pin}", launcher, launch, clock, most, margin))

    return rows, inputs


# HOLD INSIDE EACH CLOCK
# Least clock to output and data path against the capture's hold and the
# skew of one global clock. Asynchronous sets and resets are bounded as
# removal above. The SDF gives each slice pin either a setup or a hold time
# and zero for the other, so the margin with the larger of the two as hold
# is printed beside it. An I/O register's hold is the larger of the SDF's
# and the database's.
def hold_paths(sdf, design, arrivals, database):
    worst, stricter, counts, failures = {}, {}, collections.Counter(), []
    for instance, pin, clock, setup, hold in arrivals.capture_pins():
        entry = arrivals.at.get(f"{instance}/{pin}", {}).get(clock)
        if entry is None or asynchronous(design, instance, pin):
            continue
        least, _, _, origin = entry
        if sdf.kinds[instance] in IO_REGISTERS:
            hold = max(hold, database.io_hold(pin))
        launch = arrivals.launch[origin][1]
        margin = least - hold - GLOBAL_SKEW
        row = (margin, origin, f"{instance}/{pin}", launch, least - launch, hold)
        counts[clock] += 1
        if clock not in worst or margin < worst[clock][0]:
            worst[clock] = row
        if sdf.kinds[instance] in ("TRELLIS_FF", "TRELLIS_COMB"):
            other = least - max(setup, hold) - GLOBAL_SKEW
            stricter[clock] = min(stricter.get(clock, other), other)
        if margin < 0:
            failures.append((clock, *row))
    return worst, stricter, counts, failures


# BLOCK RAM PORTS
def block_ram_ports(sdf, arrivals, database, periods):
    # The cross-port time of a block RAM is in neither the SDF nor the timing
    # database. A write is taken as done one least EBR cycle (two of the
    # database's least pulse widths) after its edge (a), and a read once its
    # output is valid, the SDF's clock to output (a).
    width = database.entry("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", type="Width",
                           clock=["posedge", "CLKA"])["width"][2]
    write_done = 2 * width

    stages = collections.defaultdict(list)
    for instance, kind in sdf.kinds.items():
        match = POINTER_STAGE.match(instance) if kind == "TRELLIS_FF" else None
        if match:
            stages[match.group(1), match.group(2)].append(instance)

    def stage_clock(prefix, side):
        clocks = {arrivals.clock_of.get(f"{instance}/CLK") for instance in stages.get((prefix, side), [])}
        return clocks.pop() if len(clocks) == 1 else None

    def published(prefix, side, launch):
        # Least time from the pointer's launching edge to its first stage,
        # less that stage's hold.
        least = None
        for instance in stages.get((prefix, side), []):
            for pin, (_, _, hold) in sdf.checks.get(instance, {}).items():
                entry = arrivals.at.get(f"{instance}/{pin}", {}).get(launch)
                if entry and pin in ("M", "DI"):
                    least = entry[0] - hold if least is None else min(least, entry[0] - hold)
        return least

    one_clock, fifos, errors = {}, {}, []
    for instance, kind in sdf.kinds.items():
        if kind != "DP16KD":
            continue
        clocks = [arrivals.clock_of.get(f"{instance}/{pin}") for pin in ("CLKA", "CLKB")]
        outputs = [(arrivals.clock_of.get(f"{instance}/{start}"), most)
                   for (start, end), (_, most) in sdf.paths.get(instance, {}).items()
                   if start in ("CLKA", "CLKB") and f"{instance}/{end}" in sdf.out]
        if None in clocks or not outputs:
            errors.append(f"{instance} has {'no clock' if None in clocks else 'no clock to output'} in the SDF")
            continue
        if clocks[0] == clocks[1]:
            clock = clocks[0]
            need = max(write_done, max(most for _, most in outputs))
            margin = periods[clock] - GLOBAL_SKEW - need
            count, worst = one_clock.get(clock, (0, margin))
            one_clock[clock] = (count + 1, min(worst, margin))
            continue

        rule = next(((name, pattern.match(instance).group(1), pointers) for name, pattern, pointers
                     in BLOCK_RAM_FIFOS if pattern.match(instance)), None)
        if rule is None:
            errors.append(f"{instance} ({' and '.join(sorted(clocks))}) is not a listed crossing")
            continue
        name, prefix, ((written_by, written_side), (freed_by, freed_side)) = rule
        written_by = written_by or prefix
        freed_by = freed_by or prefix
        read_clock = stage_clock(written_by, written_side)
        write_clock = stage_clock(freed_by, freed_side)
        if sorted([str(read_clock), str(write_clock)]) != sorted(clocks):
            errors.append(f"{instance} has no pointer synchronizers of {prefix} between its clocks")
            continue
        read_out = max((most for clock, most in outputs if clock == read_clock), default=None)
        write_pointer = published(written_by, written_side, write_clock)
        read_pointer = published(freed_by, freed_side, read_clock)
        if read_out is None or write_pointer is None or read_pointer is None:
            errors.append(f"{instance} has no read output or no pointer path of {prefix} in the SDF")
            continue
        write_read = write_pointer + READ_CYCLES * periods[read_clock] - 2 * GLOBAL_SKEW
        read_write = read_pointer + WRITE_CYCLES * periods[write_clock] - 2 * GLOBAL_SKEW
        margins = (write_read - write_done, read_write - read_out)
        old = fifos.get(prefix)
        if old:
            margins = (min(old[6], margins[0]), min(old[7], margins[1]))
        fifos[prefix] = (name, write_clock, read_clock, (old[3] if old else 0) + 1, write_read, read_write, *margins)
    found = {row[0] for row in fifos.values()}
    for name, _, _ in BLOCK_RAM_FIFOS:
        if name not in found:
            errors.append(f"no block RAM found for {name}")
    return one_clock, fifos, errors


# REPORT
def verdict(*margins):
    return "FAIL negative margin" if min(margins) < 0 else "ok"


def report_captures(captures, missing):
    failed = 0
    print("INPUT CAPTURES")
    print(f"{'interface':14s} {'port':16s} {'register':12s} {'data ns':>13s} {'setup ns':>9s} {'hold ns':>8s}  result")
    for label, port, register, early, late, setup, hold, error in captures:
        if error:
            print(f"{label:14s} {port:16s} {register:12s} {'':>13s} {'':>9s} {'':>8s}  FAIL {error}")
            failed += 1
            continue
        failed += min(setup, hold) < 0
        print(f"{label:14s} {port:16s} {register:12s} {ns(early):>6s} {ns(late):>6s} {ns(setup):>9s} {ns(hold):>8s}  "
              f"{verdict(setup, hold)}")
    for line in missing:
        print(f"FAIL {line}")
        failed += 1
    return failed


def report_resets(groups, crossings, unreset):
    failed = 0
    print("RESETS")
    print(f"{'reset register':56s} {'clock':11s} {'sinks':>5s} {'recovery ns':>11s} {'removal ns':>10s}  result")
    for source in sorted(groups, key=lambda name: groups[name][2]):
        clock, count, recovery, removal = groups[source]
        failed += min(recovery, removal) < 0
        print(f"{source:56s} {clock:11s} {count:5d} {ns(recovery):>11s} {ns(removal):>10s}  {verdict(recovery, removal)}")
    for clock in sorted(unreset):
        print(f"FAIL no asynchronous reset path found in {clock}")
        failed += 1
    for instance, clock, launch, origin, reason in sorted(crossings):
        print(f"{instance:56s} {clock:11s} released from {launch} by {origin.rsplit('/', 1)[0]}: "
              f"{reason or 'FAIL not a reset synchronizer'}")
        failed += reason is None
    return failed


def report_crossings(fields, inputs):
    failed = 0
    print("CROSSING DATA")
    print(f"{'crossing':24s} {'from':11s} {'to':11s} {'bits':>4s} {'most ns':>8s} {'margin ns':>9s}  result")
    grouped = {}
    for rule, capture, launcher, launch, clock, most, margin in fields:
        if rule is None:
            print(f"{capture} from {launcher} ({launch} to {clock}): FAIL not a listed crossing")
            failed += 1
            continue
        count, late, worst = grouped.get((rule, launch, clock), (0, 0, margin))
        grouped[rule, launch, clock] = (count + 1, max(late, most), min(worst, margin))
    for (rule, launch, clock), (count, late, worst) in sorted(grouped.items(), key=lambda item: item[1][2]):
        failed += worst < 0
        print(f"{rule:24s} {launch:11s} {clock:11s} {count:4d} {ns(late):>8s} {ns(worst):>9s}  {verdict(worst)}")
    for name, _, _, _ in CROSSING_FIELDS:
        if not any(key[0] == name for key in grouped):
            print(f"FAIL no path found for {name}")
            failed += 1
    for capture, source, most in inputs:
        print(f"{capture:40s} pin {source}, {ns(most)} ns of routing, not a listed capture")
    return failed


def report_hold(worst, stricter, counts, failures, outside, untimed):
    print("HOLD INSIDE EACH CLOCK")
    print(f"{'clock':11s} {'pins':>6s} {'launch ns':>9s} {'data ns':>8s} {'hold ns':>8s} {'margin ns':>9s} "
          f"{'larger ns':>9s}  result")
    for clock in sorted(worst, key=lambda name: worst[name][0]):
        margin, origin, capture, launch, data, hold = worst[clock]
        print(f"{clock:11s} {counts[clock]:6d} {ns(launch):>9s} {ns(data):>8s} {ns(hold):>8s} {ns(margin):>9s} "
              f"{ns(stricter[clock]):>9s}  {verdict(margin)}")
        print(f"    from {origin}")
        print(f"    to   {capture}")
    paths = [f"{row[0]} {ns(row[1])} ns: {row[2]} to {row[3]}" for row in sorted(failures, key=lambda row: row[1])]
    print_failures(paths, "paths with a negative margin")
    for (kind, pin), count in sorted(outside.items()):
        print(f"outside the check: {count:5d} x {kind}/{pin}, {OUTSIDE[kind, pin]}")
    print_failures(untimed, "pins without timing")
    return len(failures) + len(untimed)


def print_failures(lines, rest):
    for line in lines[:20]:
        print(f"FAIL {line}")
    if len(lines) > 20:
        print(f"FAIL and {len(lines) - 20} more {rest}")


def report_block_rams(one_clock, fifos, errors):
    failed = 0
    print("BLOCK RAM PORTS")
    print(f"{'clock':11s} {'blocks':>6s} {'margin ns':>9s}  result")
    for clock in sorted(one_clock, key=lambda name: one_clock[name][1]):
        count, margin = one_clock[clock]
        failed += margin < 0
        print(f"{clock:11s} {count:6d} {ns(margin):>9s}  {verdict(margin)}")
    print(f"{'FIFO':24s} {'write':11s} {'read':11s} {'blocks':>6s} {'to read ns':>10s} {'margin ns':>9s} "
          f"{'to write ns':>11s} {'margin ns':>9s}  result")
    for prefix in sorted(fifos, key=lambda name: min(fifos[name][6:])):
        name, write, read, count, write_read, read_write, write_margin, read_margin = fifos[prefix]
        failed += min(write_margin, read_margin) < 0
        print(f"{prefix:24s} {write:11s} {read:11s} {count:6d} {ns(write_read):>10s} {ns(write_margin):>9s} "
              f"{ns(read_write):>11s} {ns(read_margin):>9s}  {verdict(write_margin, read_margin)}")
    for line in errors:
        print(f"FAIL {line}")
    return failed + len(errors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("routed")
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--database", default=DATABASE)
    arguments = parser.parse_args()

    try:
        periods = read_periods(arguments.lpf)
        database = Database(arguments.database)
        sdf = Sdf(arguments.sdf)
        design = Design(arguments.routed)
        arrivals = Arrivals(sdf, database)
        for clock in {launch[0] for launch in arrivals.launch.values()} - {"pin"}:
            if clock not in periods:
                raise Failure(f"clock {clock} has no FREQUENCY line in {arguments.lpf}")
        captures, missing = input_captures(sdf, design, database, periods)
        groups, reset_crossings, unreset = resets(sdf, design, arrivals, periods)
        fields, inputs = crossing_fields(sdf, design, arrivals, periods)
        worst, stricter, counts, failures = hold_paths(sdf, design, arrivals, database)
        outside, untimed = arrivals.untimed()
        one_clock, fifos, errors = block_ram_ports(sdf, arrivals, database, periods)
    except Failure as error:
        sys.exit(f"routed_margins.py: {error}")

    bounded_pads = {design.pad[row[1]] for row in captures if row[1] in design.pad}
    inputs = [row for row in inputs if row[1] not in bounded_pads]
    failed = report_captures(captures, missing)
    print()
    failed += report_resets(groups, reset_crossings, unreset)
    print()
    failed += report_crossings(fields, inputs)
    print()
    failed += report_hold(worst, stricter, counts, failures, outside, untimed)
    print()
    failed += report_block_rams(one_clock, fifos, errors)

    bounded = [row for row in captures if row[7] is None]
    listed = [row[6] for row in fields if row[6] is not None]
    rams = [row[1] for row in one_clock.values()] + [margin for row in fifos.values() for margin in row[6:]]
    print()
    print(f"worst margins in ns: input setup {ns(min((row[5] for row in bounded), default=0))}, "
          f"input hold {ns(min((row[6] for row in bounded), default=0))}, "
          f"reset recovery {ns(min((group[2] for group in groups.values()), default=0))}, "
          f"reset removal {ns(min((group[3] for group in groups.values()), default=0))}, "
          f"crossing data {ns(min(listed, default=0))}, "
          f"hold inside clocks {ns(min((row[0] for row in worst.values()), default=0))}, "
          f"block RAM ports {ns(min(rams, default=0))}; {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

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

# HANDSHAKE CYCLES
# usb_clk cycles between the flash's launching edge and the capturing or
# changing edge, from flash_access. A bit is captured when its high phase
# ends, MOSI changes with the falling clock a cycle after the rise, and select
# falls three cycles before the first rise and rises two after the last.
MISO_CYCLES = 2
FLASH_SETUP_CYCLES = {"flash_mosi": 1, "flash_cs_n": 3}
FLASH_HOLD_CYCLES = {"flash_mosi": 1, "flash_cs_n": 2}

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
BLOCK_RAM_FIFOS = [
    ("cdc_fifo block RAM", re.compile(r"\.block\.memory")),
    ("MAC frame FIFO lane", re.compile(r"^mac[01]\.fifo\.lanes\[\d+\]\.memory")),
]

# The watched clock's count restarts from wherever its bits leave reset, which
# only moves the first beat that the loss detector sees.
FREE_RUNNING = [("clock_reset_monitor.sv", "free-running beat count")]

INTERFACES = [
    ("RGMII receive", re.compile(r"^rgmii([01])_(rxd\[\d\]|rx_ctl)$"), 10),
    ("bridge input", re.compile(r"^usb_(data\[\d\]|rxf_n|txe_n)$"), 10),
    ("SDRAM read", re.compile(r"^sdram_dq\[\d+\]$"), 32),
    ("flash MISO", re.compile(r"^flash_miso$"), 1),
    ("flash input", re.compile(r"^flash_(mosi|cs_n)$"), 2),
]

CLOCK_CELLS = ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL")
CLOCK_OUTPUTS = ("CLKO", "ECLKO", "CDIVX", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
REGISTER_OUTPUTS = re.compile(r"^(Q|DO[AB]\d+|INFF|RXDATA\d|P\d+|IOLDO|IOLTO)$")
SEQUENTIAL_CELLS = ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC", "MULT18X18D")
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")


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
        self.clock_of = {}
        for sink, sources in sdf.into.items():
            instance, _, pin = sources[0][0].rpartition("/")
            if sdf.kinds.get(instance) in CLOCK_CELLS and pin in CLOCK_OUTPUTS:
                self.clock_of[sink] = clock_name(sources[0][0])

        lut_ram_write = database.delay("SDPRAME", "WCK", "F1")
        self.launch = {}
        for instance, paths in sdf.paths.items():
            kind = sdf.kinds[instance]
            if kind in CLOCK_CELLS:
                continue
            for (start, end), delay in paths.items():
                clock = self.clock_of.get(f"{instance}/{start}")
                if clock is None or end == "INDD":
                    continue
                if not REGISTER_OUTPUTS.match(end):
                    raise Failure(f"{instance}: clocked output {end} is not a known register output")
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
        for instance, paths in sdf.paths.items():
            if sdf.kinds[instance] in SEQUENTIAL_CELLS + CLOCK_CELLS:
                continue
            for (start, end), (least, most) in paths.items():
                if f"{instance}/{start}" not in self.clock_of:
                    self.next[f"{instance}/{start}"].append((f"{instance}/{end}", least, most))

        self.at = collections.defaultdict(dict)   # pin: clock: [least, most, launch of most]
        for pin in self.order():
            if pin in self.launch:
                clock, least, most = self.launch[pin]
                self.merge(pin, clock, least, most, pin)
            for sink, least, most in self.next.get(pin, ()):
                for clock, (early, late, origin) in self.at.get(pin, {}).items():
                    self.merge(sink, clock, early + least, late + most, origin)

        # Logic that reads a pin must give it a delay to its outputs.
        driving = {source.rsplit("/", 1)[0] for source in sdf.out}
        for pin in self.at:
            instance, _, name = pin.rpartition("/")
            if (sdf.kinds.get(instance) in ("TRELLIS_COMB", "TRELLIS_RAMW") and instance in driving
                    and pin in sdf.into and pin not in self.next and name not in sdf.checks.get(instance, {})):
                raise Failure(f"{pin} has no delay through its cell in the SDF")

    def merge(self, pin, clock, least, most, origin):
        old = self.at[pin].get(clock)
        if old is None:
            self.at[pin][clock] = [least, most, origin]
            return
        old[0] = min(old[0], least)
        if most > old[1]:
            old[1], old[2] = most, origin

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
    driver, least, most = sdf.driver(f"{pins[0]}/PADDO")
    register = driver.rsplit("/", 1)[0]
    if sdf.kinds.get(register) != "TRELLIS_FF":
        raise Failure(f"USRMCLK is driven by {driver}, not by a register")
    clock = clock_path(sdf, register, "usb_clkout")
    launch = sdf.path(register, "CLK", "Q")
    return (clock[0] + launch[0] + least + USRMCLK_PATH[0] + FLASH_TRACE[0],
            clock[1] + launch[1] + most + USRMCLK_PATH[1] + FLASH_TRACE[1])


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
        for launch, (least, most, origin) in arrivals.at.get(f"{instance}/{pin}", {}).items():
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
        for launch, (least, most, origin) in arrivals.at.get(f"{instance}/{pin}", {}).items():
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

    blocks = []
    for instance, kind in sdf.kinds.items():
        if kind != "DP16KD":
            continue
        clocks = {arrivals.clock_of.get(f"{instance}/{pin}") for pin in ("CLKA", "CLKB")} - {None}
        if len(clocks) < 2:
            continue
        rule = next((name for name, pattern in BLOCK_RAM_FIFOS if pattern.search(instance)), None)
        blocks.append((instance, " and ".join(sorted(clocks)), rule))
    return rows, blocks, inputs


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


def report_crossings(fields, blocks, inputs):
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
    for instance, clocks, rule in sorted(blocks):
        print(f"{instance:40s} {clocks:28s} "
              f"{f'{rule}, written no later than its pointer moves' if rule else 'FAIL not a listed crossing'}")
        failed += rule is None
    for name, _ in BLOCK_RAM_FIFOS:
        if not any(rule == name for _, _, rule in blocks):
            print(f"FAIL no block RAM found for {name}")
            failed += 1
    for capture, source, most in inputs:
        print(f"{capture:40s} pin {source}, {ns(most)} ns of routing, not a listed capture")
    return failed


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
        fields, blocks, inputs = crossing_fields(sdf, design, arrivals, periods)
    except Failure as error:
        sys.exit(f"routed_margins.py: {error}")

    failed = report_captures(captures, missing)
    print()
    failed += report_resets(groups, reset_crossings, unreset)
    print()
    failed += report_crossings(fields, blocks, inputs)

    bounded = [row for row in captures if row[7] is None]
    listed = [row[6] for row in fields if row[6] is not None]
    print()
    print(f"worst margins in ns: input setup {ns(min((row[5] for row in bounded), default=0))}, "
          f"input hold {ns(min((row[6] for row in bounded), default=0))}, "
          f"reset recovery {ns(min((group[2] for group in groups.values()), default=0))}, "
          f"reset removal {ns(min((group[3] for group in groups.values()), default=0))}, "
          f"crossing data {ns(min(listed, default=0))}; {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare the register map and top-level ports of the RTL with doc/interface.rst."""
import argparse
import os
import re
import sys

ACCESS_TYPES = ("R", "RW", "W")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}


class ParseError(Exception):
    pass


# RTL SOURCES
class Source:
    def __init__(self, root, path):
        self.path = path
        try:
            with open(os.path.join(root, path)) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"{path}: cannot read: {error.strerror}")
        self.raw = text
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        self.lines = [line.split("//")[0].rstrip() for line in text.split("\n")]
        self.text = "\n".join(self.lines)

    def where(self, index):
        return f"{self.path}:{index + 1}"

    def line_of(self, offset):
        return self.text.count("\n", 0, offset)

    def search(self, pattern, what):
        match = re.search(pattern, self.text)
        if not match:
            raise ParseError(f"{self.path}: cannot find {what}")
        return match

    def find_all(self, pattern, what):
        matches = list(re.finditer(pattern, self.text))
        if not matches:
            raise ParseError(f"{self.path}: cannot find {what}")
        return matches

    def case_items(self, selector, nth=0, after=None):
        """Labels, body and line of every item of one case statement."""
        start = 0
        if after is not None:
            match = re.search(after, self.raw)
            if not match:
                raise ParseError(f"{self.path}: cannot find '{after}'")
            start = self.raw.count("\n", 0, match.start())
        heads = [i for i in range(start, len(self.lines)) if re.search(r"\bcase \(" + re.escape(selector) + r"\)",
                                                                        self.lines[i])]
        if len(heads) <= nth:
            raise ParseError(f"{self.path}: cannot find case ({selector}) number {nth + 1}")
        items, labels, depth = [], [], 0
        for index in range(heads[nth] + 1, len(self.lines)):
            line = self.lines[index].strip()
            if re.match(r"(unique |priority )?case[xz]? \(", line):
                depth += 1
            if line.startswith("endcase"):
                if depth == 0:
                    return items
                depth -= 1
            if depth:
                items[-1][1].append(line)
                continue
            match = re.match(r"^((?:[\w']+\s*,\s*)*[\w']+)\s*:(?!:)\s*(.*)$", line)
            pending = re.match(r"^((?:[\w']+\s*,\s*)*[\w']+)\s*,$", line)
            if pending:
                labels += [label.strip() for label in pending.group(1).split(",")]
            elif match and match.group(1) not in ("begin", "end"):
                labels += [label.strip() for label in match.group(1).split(",")]
                items.append((labels, [match.group(2)], index))
                labels = []
            elif items:
                items[-1][1].append(line)
            elif line:
                raise ParseError(f"{self.where(index)}: unparsed line in case ({selector}): {line}")
        raise ParseError(f"{self.path}: case ({selector}) has no endcase")


def literal(label, names, source, index):
    match = re.fullmatch(r"\d+'h([0-9A-Fa-f_]+)", label)
    if match:
        return int(match.group(1).replace("_", ""), 16)
    if label in names:
        return names[label]
    raise ParseError(f"{source.where(index)}: unknown case label {label}")


def access(readable, writable):
    return "RW" if readable and writable else "R" if readable else "W"


def decoded(source, items, names, base, writable_in_body=None, writable=()):
    """Registers of one read decode, writable when named or when the item body says so."""
    registers = {}
    has_default = False
    for labels, body, index in items:
        for label in labels:
            if label == "default":
                has_default = True
                continue
            offset = literal(label, names, source, index)
            write = offset in writable or bool(writable_in_body and re.search(writable_in_body, " ".join(body)))
            registers[base + offset] = (access(True, write), source.where(index))
    if not has_default:
        raise ParseError(f"{source.path}: read decode has no default item")
    for offset in writable:
        if base + offset not in registers:
            registers[base + offset] = ("W", source.path)
    return registers


def localparams(source, width):
    pattern = r"localparam logic \[" + width + r"\]\s+(\w+)\s*=\s*\d+'h([0-9A-Fa-f]+);"
    return {match.group(1): int(match.group(2), 16) for match in source.find_all(pattern, "address localparams")}


# TARGETS
def control_registers(root, base):
    source = Source(root, "rtl/shell/reset_controller.sv")
    items = source.case_items("reg_addr", after=r"// REGISTERS")
    return decoded(source, items, {}, base, writable_in_body=r"writable = 1'b1")


def core_registers(root):
    core = Source(root, "rtl/core/packer_core.sv")
    registers = {}

    match = core.search(r"target_core_time = reg_addr\[15:12\] == 4'h([0-9A-F]) && reg_addr\[11:1\] == 11'd0",
                        "the core time decode")
    core.search(r"else if \(target_core_time\) begin\s*local_status <= 3'd4", "the core time write refusal")
    time_base = int(match.group(1), 16) << 12
    for offset in (0, 1):
        registers[time_base + offset] = ("R", core.where(core.line_of(match.start())))

    queue_base = int(core.search(r"queue_reg_valid\s*=\s*reg_valid && reg_addr\[15:12\] == 4'h([0-9A-F])",
                                 "the queue target decode").group(1), 16) << 12
    queue = Source(root, "rtl/core/flow_queue.sv")
    names = {name: value for name, value in localparams(queue, "11:0").items() if name.startswith("ADDRESS_")}
    writable = [literal(match.group(1), names, queue, queue.line_of(match.start())) for match in
                queue.find_all(r"reg_write && reg_addr == (ADDRESS_\w+)\)", "queue register writes")]
    items = queue.case_items("reg_addr", after=r"// REGISTERS")
    registers.update(decoded(queue, items, names, queue_base, writable=writable))
    for match in queue.find_all(r"assign (\w+_range)\s*=\s*reg_addr\[11:6\] == 6'b([01_]+);", "queue ranges"):
        name, first = match.group(1), int(match.group(2).replace("_", ""), 2) << 6
        if re.search(r"\(" + name + r" && !reg_write\)", queue.text):
            kind = "R"
        elif re.search(r"else if \(" + name + r"\) begin", queue.text):
            kind = "RW"
        else:
            raise ParseError(f"{queue.path}: cannot tell the access of {name}")
        for offset in range(64):
            registers[queue_base + first + offset] = (kind, queue.where(queue.line_of(match.start())))

    package = Source(root, "rtl/core/packer_pkg.sv")
    channels = int(package.search(r"localparam int CHANNELS\s*=\s*(\d+);", "CHANNELS").group(1))
    first_channel = int(core.search(r"channel_reg_valid\[c\] = reg_valid && reg_addr\[15:12\] == 4'\(c \+ (\d+)\)",
                                    "the channel target decode").group(1))
    regs = Source(root, "rtl/core/channel_regs.sv")
    names = localparams(regs, "11:0")
    reads = regs.case_items("reg_addr", after=r"// READ DECODE")
    writes = regs.case_items("reg_addr", after=r"write_refused = 1'b0;")
    writable = [literal(label, names, regs, index) for labels, _, index in writes
                for label in labels if label != "default"]
    writable += [literal(match.group(1), names, regs, regs.line_of(match.start()))
                 for match in re.finditer(r"reg_valid && reg_addr == (\w+)\)", regs.text)]
    for channel in range(channels):
        registers.update(decoded(regs, reads, names, (first_channel + channel) << 12, writable=writable))
    return registers


def mac_registers(root, base):
    source = Source(root, "rtl/shell/rgmii_mac.sv")
    count = int(source.search(r"for \(int index = 0; index < (\d+); index\+\+\)\s*decoded\[index\] <= "
                              r"request_addr == 12'\(index\);", "the MAC address decode").group(1))
    reads = {int(match.group(1)) for match in source.find_all(r"\{32\{decoded\[(\d+)\]\}\}", "the MAC read mux")}
    writes = {int(match.group(1)) for match in
              source.find_all(r"decoded_write && status == 3'd0 && decoded\[(\d+)\]", "the MAC write enables")}
    if reads != set(range(count)) or not writes <= reads:
        raise ParseError(f"{source.path}: read mux and address decode disagree")
    where = source.where(source.line_of(source.search(r"decoded\[index\] <=", "decode").start()))
    return {base + offset: (access(True, offset in writes), where) for offset in range(count)}


def trace_registers(root, base):
    source = Source(root, "rtl/shell/trace_capture_ring.sv")
    items = source.case_items("access_addr", after=r"// REGISTER ACCESS")
    return decoded(source, items, {}, base, writable_in_body=r"writable = 1'b1")


def transmit_registers(root, base):
    source = Source(root, "rtl/shell/rgmii_tx.sv")
    reads = source.case_items("access_addr", after=r"// REGISTERS")
    writes = source.case_items("access_addr", nth=1, after=r"// REGISTERS")
    writable = [literal(label, {}, source, index) for labels, body, index in writes
                for label in labels if label != "default" and "<=" in " ".join(body)]
    return decoded(source, reads, {}, base, writable=writable)


def management_registers(root, base):
    source = Source(root, "rtl/shell/mdio_master.sv")
    reads = source.case_items("access_addr", after=r"// REGISTERS")
    writable = [int(match.group(1), 16) for match in
                source.find_all(r"access_write && (?:status == 3'd0 && )?access_addr == 4'h([0-9A-F])", "MDIO writes")]
    return decoded(source, reads, {}, base, writable=writable)


def link_registers(root, base):
    source = Source(root, "rtl/shell/lvds_link.sv")
    reads = source.case_items("request_addr", after=r"// REGISTERS")
    writable = [int(match.group(1), 16) for match in
                source.find_all(r"request_valid && request_write && request_addr == 12'h([0-9A-F]+)", "link writes")]
    refused = source.search(r"if \(request_write && \(([^;]*)\)\)\s*reg_status <= 3'd4", "the link write refusal")
    refused = {int(value, 16) for value in re.findall(r"request_addr == 12'h([0-9A-F]+)", refused.group(1))}
    registers = decoded(source, reads, {}, base, writable=writable)
    if {address - base for address, (kind, _) in registers.items() if kind == "R"} != refused:
        raise ParseError(f"{source.path}: refused writes and writable registers disagree")
    return registers


def bridge_registers(root):
    source = Source(root, "rtl/shell/host_bridge_decoder.sv")
    target = int(source.search(r"LOCAL_TARGET = 4'h([0-9A-F]);", "LOCAL_TARGET").group(1), 16)
    source.search(r"if \(local_status == 3'd0 && opcode == COMMAND_REG_WRITE\)\s*local_status = 3'd4;",
                  "the bridge write refusal")
    items = source.case_items("address[11:0]")
    return decoded(source, items, {}, target << 12), target


# The top level routes bits 15:12 to one crossing per domain. A change of
# that map needs a change here too, so it is checked rather than read.
TOP_TARGETS = {0x0: "CONTROL", 0x1: "CORE", 0x2: "CORE", 0x3: "CORE", 0x4: "CORE", 0x5: "CORE",
               0x6: "RX0", 0x7: "RX1", 0x8: "ETH", 0x9: "LINK", 0xB: "TRACE"}
ETH_UNITS = {"rgmii_tx": transmit_registers, "mdio_master": management_registers}


def rtl_registers(root):
    top = Source(root, "rtl/shell/top.sv")
    targets = {}
    for labels, body, index in top.case_items("host_addr[15:12]"):
        name = re.search(r"selected = 3'\((\w+)\)", " ".join(body))
        for label in labels:
            if label == "default":
                continue
            if not name:
                raise ParseError(f"{top.where(index)}: target item without a selection")
            targets[literal(label, {}, top, index)] = name.group(1)
    if targets != TOP_TARGETS:
        raise ParseError(f"{top.path}: register target decode is not the one this script knows: {targets}")

    registers = {}
    registers.update(control_registers(root, 0x0000))
    registers.update(core_registers(root))
    registers.update(mac_registers(root, 0x6000))
    registers.update(mac_registers(root, 0x7000))
    registers.update(link_registers(root, 0x9000))
    registers.update(trace_registers(root, 0xB000))

    eth = Source(root, "rtl/shell/eth_target.sv")
    eth.search(r"assign selected = reg_addr\[5:4\];", "the eth sub-target decode")
    eth.search(r"assign known\s*=\s*reg_addr\[11:6\] == '0 && PRESENT\[selected\];", "the eth address range")
    present = int(top.search(r"eth_target #\(\.PRESENT\(4'b([01]{4})\)\)", "eth_target PRESENT").group(1), 2)
    units = {}
    for match in top.find_all(r"\n  (\w+)\s+(?:#\([^;]*?\)\s*)?(\w+)\s*\(([^;]*?)\);", "instances"):
        slot = re.search(r"\.reg_valid\(eth_sub_valid\[(\d)\]\)", match.group(3))
        if slot:
            units[int(slot.group(1))] = match.group(1)
    for slot in range(4):
        if present >> slot & 1:
            if units.get(slot) not in ETH_UNITS:
                raise ParseError(f"{top.path}: eth sub-target {slot} is {units.get(slot)}, not a known unit")
            registers.update(ETH_UNITS[units[slot]](root, 0x8000 + 0x10 * slot))

    bridge, bridge_target = bridge_registers(root)
    registers.update(bridge)
    decoded_targets = set(TOP_TARGETS) | {bridge_target}
    return registers, decoded_targets


def rtl_ports(root):
    source = Source(root, "rtl/shell/top.sv")
    header = source.search(r"(?s)module top\b.*?\n\(\n(.*?)\n\);", "the port list of module top").group(1)
    ports = {}
    for line in header.split("\n"):
        line = line.strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            raise ParseError(f"{source.path}: unparsed port line: {line}")
        direction, high, low, name = match.groups()
        direction = DIRECTIONS[direction]
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# DOCUMENT
def document_lines(root, path):
    """Lines of a document with its include directives expanded, each with its place."""
    try:
        with open(os.path.join(root, path)) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"{path}: cannot read: {error.strerror}")
    lines = []
    for number, line in enumerate(text.split("\n"), 1):
        include = re.match(r"\.\. include:: (\S+)$", line)
        if include:
            lines += document_lines(root, os.path.join(os.path.dirname(path), include.group(1)))
        else:
            lines.append((line, f"{path}:{number}"))
    return lines


def sections(lines):
    """Title, underline character, first and last line of every section."""
    titles = []
    for index in range(len(lines) - 1):
        text, underline = lines[index][0], lines[index + 1][0]
        if text.strip() and re.fullmatch(r"([=\-~^])\1+", underline) and len(underline) >= len(text) \
                and not re.fullmatch(r"[=\-~^ ]+", text):
            titles.append((text.strip(), underline[0], index))
    result = []
    for position, (title, kind, index) in enumerate(titles):
        end = len(lines)
        for later_title, later_kind, later_index in titles[position + 1:]:
            if later_kind == kind or "=-~^".index(later_kind) < "=-~^".index(kind):
                end = later_index
                break
        result.append((title, kind, index, end))
    return result


BORDER = re.compile(r"^=+( +=+)+$")


def tables(lines, first, last):
    """Simple tables between two lines: header cells and rows of cells with their places."""
    found = []
    index = first
    while index < last:
        if not BORDER.match(lines[index][0]):
            index += 1
            continue
        border, place = lines[index]
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        if index + 2 >= last or lines[index + 2][0] != border:
            raise ParseError(f"{place}: table without a one-line header")
        header = cells_of(lines[index + 1], spans)
        rows = []
        index += 3
        while index < last and lines[index][0] != border:
            rows.append((cells_of(lines[index], spans), lines[index][1]))
            index += 1
        if index >= last:
            raise ParseError(f"{place}: table without its closing border")
        found.append((header, rows))
        index += 1
    return found


def cells_of(line, spans):
    text, place = line
    if not text.strip():
        raise ParseError(f"{place}: blank line inside a table")
    if BORDER.match(text):
        raise ParseError(f"{place}: border that does not match the table's")
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if text[end:start].strip():
            raise ParseError(f"{place}: text across table columns: {text.strip()}")
    return [text[start:end if column < len(spans) - 1 else None].strip()
            for column, (start, end) in enumerate(spans)]


def target_bases(title, place):
    digits = re.findall(r"0x([0-9A-F])xxx", title)
    if not digits:
        raise ParseError(f"{place}: register section '{title}' names no target")
    if re.search(r"0x[0-9A-F]xxx to 0x[0-9A-F]xxx", title):
        return list(range(int(digits[0], 16), int(digits[1], 16) + 1))
    return [int(digit, 16) for digit in digits]


def document_registers(lines):
    registers, targets = {}, {}
    register_sections = [section for section in sections(lines) if section[0] == "Registers" and section[1] == "-"]
    if len(register_sections) != 1:
        raise ParseError("doc/interface.rst: no single Registers section")
    _, _, first, last = register_sections[0]
    inside = [section for section in sections(lines[:last]) if section[1] == "~" and section[2] > first]

    for header, rows in tables(lines, first, inside[0][2] if inside else last):
        if header[:2] != ["Target", "Domain"]:
            raise ParseError(f"{lines[first][1]}: unknown table before the first register table")
        for cells, place in rows:
            if not cells[0]:
                continue
            match = re.fullmatch(r"0x([0-9A-F])(?:-([0-9A-F]))?", cells[0])
            if not match:
                raise ParseError(f"{place}: unparsed target {cells[0]}")
            high = match.group(2) or match.group(1)
            for target in range(int(match.group(1), 16), int(high, 16) + 1):
                targets[target] = cells[1]

    for title, _, start, end in inside:
        bases = target_bases(title, lines[start][1])
        found = tables(lines, start, end)
        if len(found) != 1:
            raise ParseError(f"{lines[start][1]}: register section '{title}' has {len(found)} tables, not 1")
        header, rows = found[0]
        if header[0] not in ("Address", "Offset") or header[1:] != ["Access", "Content"]:
            raise ParseError(f"{lines[start][1]}: unknown register table header {header}")
        for cells, place in rows:
            if not cells[0]:
                if cells[1]:
                    raise ParseError(f"{place}: access without an address")
                continue
            match = re.fullmatch(r"0x([0-9A-F]+)(?:-0x([0-9A-F]+))?", cells[0])
            if not match or cells[1] not in ACCESS_TYPES:
                raise ParseError(f"{place}: unparsed register line: {cells[0]} {cells[1]}")
            low = int(match.group(1), 16)
            high = int(match.group(2), 16) if match.group(2) else low
            if high < low:
                raise ParseError(f"{place}: empty address range {cells[0]}")
            for address in range(low, high + 1):
                if header[0] == "Offset":
                    if address > 0xFFF:
                        raise ParseError(f"{place}: offset {cells[0]} beyond one target")
                    full = [(base << 12) + address for base in bases]
                else:
                    if address >> 12 not in bases:
                        raise ParseError(f"{place}: address {cells[0]} outside section '{title}'")
                    full = [address]
                for one in full:
                    if one in registers:
                        raise ParseError(f"{place}: address 0x{one:04X} listed twice")
                    registers[one] = (cells[1], place)
    return registers, targets


def document_ports(lines):
    ports, pairs = {}, []
    for header, rows in tables(lines, 0, len(lines)):
        if header[0] != "Port":
            continue
        if "Dir" in header:
            column = header.index("Dir")
            for cells, place in rows:
                if not re.fullmatch(r"\w+(\[\d+\])?", cells[0]) or cells[column] not in DIRECTIONS.values():
                    raise ParseError(f"{place}: unparsed pin line: {cells[0]} {cells[column]}")
                if cells[0] in ports:
                    raise ParseError(f"{place}: port {cells[0]} listed twice")
                ports[cells[0]] = (cells[column], place)
        else:
            pairs += [(cells[0], place) for cells, place in rows]
    if not ports:
        raise ParseError("doc/interface.rst: no pin table (Port ... Dir) in the document or its includes")
    return ports, pairs


# COMPARISON
def compare(root):
    failures = []
    registers, decoded_targets = rtl_registers(root)
    lines = document_lines(root, "doc/interface.rst")
    documented, targets = document_registers(lines)

    for address in sorted(set(registers) | set(documented)):
        if address not in documented:
            failures.append(f"0x{address:04X} {registers[address][0]} in the RTL ({registers[address][1]}) "
                            f"but not in the document")
        elif address not in registers:
            failures.append(f"0x{address:04X} {documented[address][0]} in the document ({documented[address][1]}) "
                            f"but not in the RTL")
        elif registers[address][0] != documented[address][0]:
            failures.append(f"0x{address:04X} is {registers[address][0]} in the RTL ({registers[address][1]}) "
                            f"and {documented[address][0]} in the document ({documented[address][1]})")

    if set(targets) != set(range(16)):
        failures.append(f"target table covers {sorted(targets)}, not 0x0 to 0xF")
    for target, domain in sorted(targets.items()):
        if (domain == "none") == (target in decoded_targets):
            failures.append(f"target 0x{target:X} is '{domain}' in the document but "
                            f"{'decoded' if target in decoded_targets else 'not decoded'} in the RTL")

    ports = rtl_ports(root)
    pins, pairs = document_ports(lines)
    for port in sorted(set(ports) | set(pins)):
        if port not in pins:
            failures.append(f"port {port} ({ports[port]}) in rtl/shell/top.sv but not in the pin table")
        elif port not in ports:
            failures.append(f"port {port} in the pin table ({pins[port][1]}) but not in rtl/shell/top.sv")
        elif ports[port] != pins[port][0]:
            failures.append(f"port {port} is {ports[port]} in rtl/shell/top.sv and {pins[port][0]} "
                            f"in the pin table ({pins[port][1]})")
    for port, place in pairs:
        if port not in ports:
            failures.append(f"pair {port} ({place}) is not a port of rtl/shell/top.sv")
    return failures, registers, documented, ports, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--list", action="store_true", help="print the register map read from the RTL")
    args = parser.parse_args()

    try:
        failures, registers, documented, ports, pins = compare(args.root)
    except ParseError as error:
        print(f"check_registers: {error}")
        return 1

    if args.list:
        for address, (kind, place) in sorted(registers.items()):
            print(f"0x{address:04X}  {kind:2s}  {place}")
    for failure in failures:
        print(f"check_registers: {failure}")
    print(f"check_registers: {len(registers)} register addresses in the RTL, {len(documented)} in the document, "
          f"{len(ports)} port bits in top.sv, {len(pins)} in the pin table, {len(failures)} mismatch(es)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

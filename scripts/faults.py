#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import difflib
import glob
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "anchor", "operator", "replacement", "check", "status"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)

# CHECKS
# The first pattern that matches a file gives its rows their check.
PINS_CHECK = "python3 scripts/pins.py --check"
CHECKS = [
    ("constraints/*.lpf", PINS_CHECK),
    ("scripts/pins.py", PINS_CHECK),
    ("rtl/core/flow_queue*.sv", "make -C tests/unit/flow_queue test"),
    ("rtl/core/capacity_engine.sv", "make -C tests/unit/channel_pipeline test"),
    ("rtl/core/codeword_planner.sv", "make -C tests/unit/channel_pipeline test"),
    ("rtl/core/channel_tables.sv", "make -C tests/unit/channel_pipeline test"),
    ("rtl/core/table_update.sv", "make -C tests/unit/channel_pipeline test"),
    ("rtl/core/channel_pipeline.sv", "make -C tests/unit/channel_pipeline test"),
    ("rtl/shell/rgmii_tx.sv", "make -C tests/unit/rgmii_tx test"),
    ("rtl/shell/mdio_master.sv", "make -C tests/unit/mdio_master test"),
    ("rtl/shell/flash_access.sv", "make -C tests/unit/flash_access test"),
    ("rtl/shell/sdram_ctrl_sequencer.sv", "make -C tests/unit/sdram_ctrl test"),
    ("rtl/shell/trace_capture_ring.sv",
     "make -C tests/unit/trace_ring test && JOBS=2 tb/run.sh --list $PWD/tests/faults/trace.list"),
    ("rtl/shell/trace_capture*.sv", "JOBS=2 tb/run.sh --list $PWD/tests/faults/trace.list"),
]
CONSTRAINT_FILES = ("constraints/*.lpf", "scripts/pins.py")

CHECK_TIMEOUT = 180

# A check that builds the top-level testbench takes longer than a unit bench.
# The run gives it the larger of this and --timeout.
LONG_CHECKS = {"JOBS=2 tb/run.sh --list $PWD/tests/faults/trace.list": 1500,
               "make -C tests/unit/trace_ring test && JOBS=2 tb/run.sh --list $PWD/tests/faults/trace.list": 1500}
BUILD_ERROR = "%Error: Exiting due to"


def check_for(file):
    for pattern, command in CHECKS:
        if pathlib.PurePosixPath(file).match(pattern):
            return command
    return None


def is_constraint(file):
    return any(pathlib.PurePosixPath(file).match(pattern) for pattern in CONSTRAINT_FILES)


# SYSTEMVERILOG TOKENS
TOKEN = re.compile(r"""
    (?P<comment>//.*|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator><<<=|>>>=|<<=|>>=|<<<|>>>|<->|===|!==|->|<<|>>|<=|>=|==|!=|&&|\|\||\+\+|--|\+=|-=|::|[-+*/%<>=!~&|^?:;,.#@()\[\]{}'`])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

DECLARATIONS = {"logic", "wire", "reg", "bit", "input", "output", "inout", "typedef", "module",
                "import", "struct", "enum", "function", "task", "int", "integer", "genvar"}
ENABLE_PORT = re.compile(r"^(?:\w*_)?(?:we|re|enable)$")
ENABLE_NAME = re.compile(r"^\w*_(?:we|re|enable|push|pop)$")
RESET_IF = re.compile(r"\bif\s*\(\s*[!~]\s*\w*(?:rst|reset)\w*\s*\)")


class Token:
    def __init__(self, kind, text, start, end, depth, bracket):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.depth = depth          # parentheses around the token
        self.bracket = bracket      # inside a bit select or range


def tokens(line):
    result = []
    depth = 0
    bracket = 0
    for match in TOKEN.finditer(line):
        kind = match.lastgroup
        text = match.group()
        if kind in ("space", "comment"):
            continue
        if text == ")":
            depth -= 1
        if text == "]":
            bracket -= 1
        result.append(Token(kind, text, match.start(), match.end(), depth, bracket))
        if text == "(":
            depth += 1
        if text == "[":
            bracket += 1
    return result


def splice(line, start, end, text):
    return line[:start] + text + line[end:]


def closing(items, index):
    depth = 0
    for position in range(index, len(items)):
        if items[position].text == "(":
            depth += 1
        elif items[position].text == ")":
            depth -= 1
            if depth == 0:
                return position
    return None


def assignment_position(items):
    start = 1 if items and items[0].text == "assign" else 0
    for position in range(start, len(items)):
        token = items[position]
        if token.depth == 0 and token.bracket == 0 and token.text in ("=", "<="):
            return position
    return None


# SYSTEMVERILOG OPERATORS
# Each returns the mutated versions of one line, one per site.
def invert_condition(line, items, context):
    results = []
    for position, token in enumerate(items):
        if token.text != "if" or position + 1 >= len(items) or items[position + 1].text != "(":
            continue
        end = closing(items, position + 1)
        if end is None:
            continue
        condition = line[items[position + 1].end:items[end].start]
        if RESET_IF.search(line[token.start:items[end].end]):
            continue
        results.append(splice(line, items[position + 1].start, items[end].end, f"(!({condition}))"))
    return results


COMPARISON_SWAP = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}


def swap_comparison(line, items, context):
    if items and items[0].text in DECLARATIONS | {"for"}:
        return []
    assignment = assignment_position(items)
    results = []
    for position, token in enumerate(items):
        if token.text not in COMPARISON_SWAP or token.bracket:
            continue
        if token.text == "<=" and token.depth == 0 and position == assignment and items[0].text != "assign":
            continue
        results.append(splice(line, token.start, token.end, COMPARISON_SWAP[token.text]))
    return results


def shifted_number(text, step):
    sized = re.fullmatch(r"(\d*)(\s*'[sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if sized:
        width, tick, base, space, digits = sized.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        if width == "1" and radix == 2:
            return None
        limit = 1 << int(width) if width else None
        if limit is not None and value + step >= limit or value + step < 0:
            step = -step
        value += step
        if value < 0 or limit is not None and value >= limit:
            return None
        digits_out = {2: format(value, "b"), 8: format(value, "o"), 10: str(value),
                      16: format(value, "X" if any(c.isupper() for c in digits) else "x")}[radix]
        return f"{width}{tick}{base}{space}{digits_out}"
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", ""))
        return str(value + step if value + step >= 0 else value - step)
    return None


def off_by_one(line, items, context):
    if not items or items[0].text in DECLARATIONS or "#" in [token.text for token in items]:
        return []
    results = []
    for position, token in enumerate(items):
        if token.kind != "number" or token.bracket:
            continue
        if position + 1 < len(items) and items[position + 1].text == "'":
            continue
        shifted = shifted_number(token.text, 1)
        if shifted is not None:
            results.append(splice(line, token.start, token.end, shifted))
    return results


def swap_logic(line, items, context):
    swap = {"&&": "||", "||": "&&"}
    return [splice(line, token.start, token.end, swap[token.text])
            for token in items if token.text in swap]


def drop_reset(line, items, context):
    if context["index"] not in context["reset_lines"]:
        return []
    assignment = assignment_position(items)
    if assignment is None or items[assignment].text != "<=" or items[-1].text != ";":
        return []
    return [""]


def stuck_values(expression):
    expression = expression.strip()
    return [value for value in ("1'b0", "1'b1") if value != expression]


def stuck_enable(line, items, context):
    results = []
    for position, token in enumerate(items[:-2]):
        if token.text == "." and items[position + 1].kind == "name" and items[position + 2].text == "(":
            if not ENABLE_PORT.match(items[position + 1].text):
                continue
            end = closing(items, position + 2)
            if end is None:
                continue
            start = items[position + 2].end
            for value in stuck_values(line[start:items[end].start]):
                results.append(splice(line, start, items[end].start, value))
    assignment = assignment_position(items)
    first = 1 if items and items[0].text == "assign" else 0
    if assignment == first + 1 and items[first].kind == "name" and ENABLE_NAME.match(items[first].text) \
            and items[-1].text == ";":
        start = items[assignment].end
        expression = line[start:items[-1].start]
        for value in stuck_values(expression):
            results.append(splice(line, start, items[-1].start, " " + value))
    return results


# CONSTRAINT OPERATORS
LPF_FREQUENCY = re.compile(r'^(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)(\d+(?:\.\d+)?)(\s*MHZ\s*;)', re.IGNORECASE)
TABLE_FREQUENCY = re.compile(r'^(\(\s*"(?:PORT|NET)",\s*"[^"]+",\s*)(\d+(?:\.\d+)?)(\s*\),?)')
LPF_STANDARD = re.compile(r"(IO_TYPE\s*=\s*)(\w+)")
TABLE_STANDARD = re.compile(r'^(\(\s*"[^"]+",\s*"[A-Z]+\d+",\s*\d+,\s*")(\w+)(")')
LPF_SITE = re.compile(r'^(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+\d+)(")')
TABLE_SITE = re.compile(r'^(\(\s*"[^"]+",\s*")([A-Z]+\d+)(",\s*\d+,)')
LPF_STANDARDS = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVDS"]


def change_frequency(line, items, context):
    match = (LPF_FREQUENCY if context["lpf"] else TABLE_FREQUENCY).search(line.strip())
    if not match:
        return []
    offset = len(line) - len(line.lstrip())
    value = float(match.group(2)) * 0.8
    text = f"{value:g}"
    return [splice(line, offset + match.start(2), offset + match.end(2), text)]


def change_iotype(line, items, context):
    match = (LPF_STANDARD if context["lpf"] else TABLE_STANDARD).search(line.strip())
    if not match:
        return []
    offset = len(line) - len(line.lstrip())
    standards = LPF_STANDARDS if context["lpf"] else context["table_standards"]
    return [splice(line, offset + match.start(2), offset + match.end(2), standard)
            for standard in standards if standard != match.group(2)]


def move_locate(line, items, context):
    match = (LPF_SITE if context["lpf"] else TABLE_SITE).search(line.strip())
    if not match or context["sites"] is None:
        return []
    site = match.group(2)
    if site not in context["sites"]:
        return []
    bank = context["sites"][site]["bank"]
    spare = sorted(name for name, place in context["sites"].items()
                   if place["bank"] == bank and name not in context["used_sites"])
    offset = len(line) - len(line.lstrip())
    return [splice(line, offset + match.start(2), offset + match.end(2), name) for name in spare]


OPERATORS = {
    "invert-condition": ("rtl", invert_condition),
    "swap-comparison": ("rtl", swap_comparison),
    "off-by-one": ("rtl", off_by_one),
    "swap-logic": ("rtl", swap_logic),
    "drop-reset": ("rtl", drop_reset),
    "stuck-enable": ("rtl", stuck_enable),
    "change-frequency": ("constraint", change_frequency),
    "change-iotype": ("constraint", change_iotype),
    "move-locate": ("constraint", move_locate),
}


# FILE CONTEXT
def reset_lines(lines):
    inside = set()
    index = 0
    while index < len(lines):
        match = RESET_IF.search(lines[index])
        if not match:
            index += 1
            continue
        position = index
        words = [token.text for token in tokens(lines[index][match.end():])]
        if not words and index + 1 < len(lines):
            position = index + 1
            words = [token.text for token in tokens(lines[position])]
        if not words or words[0] != "begin":
            index += 1
            continue

        depth = 0
        while True:
            closed = False
            for word in words:
                depth += {"begin": 1, "end": -1}.get(word, 0)
                if depth == 0:
                    closed = True
                    break
            if closed or position + 1 >= len(lines):
                break
            if position > index:
                inside.add(position)
            position += 1
            words = [token.text for token in tokens(lines[position])]
        index = position + 1
    return inside


def site_database():
    sys.path.insert(0, str(ROOT / "scripts"))
    try:
        import pins
        if not pins.DATABASE.exists():
            return None, []
        return pins.load_sites(), sorted(pins.STANDARD_VOLTAGE)
    finally:
        sys.path.pop(0)


def file_context(tree, file, lines, database):
    lpf = file.endswith(".lpf")
    context = {"lpf": lpf, "reset_lines": set(), "sites": None, "used_sites": set(),
               "table_standards": []}
    if file.endswith(".sv"):
        context["reset_lines"] = reset_lines(lines)
    if is_constraint(file):
        sites, standards = database()
        context["sites"] = sites
        context["table_standards"] = standards
        for path in sorted((tree / "constraints").glob("*.lpf")):
            context["used_sites"] |= set(re.findall(r'SITE\s+"([A-Z]+\d+)"', path.read_text()))
    return context


def comment_lines(lines):
    skipped = set()
    inside = False
    for index, line in enumerate(lines):
        text = re.sub(r"/\*.*?\*/", "", line)
        if inside:
            skipped.add(index)
            if "*/" in text:
                inside = False
            continue
        if "/*" in text:
            inside = True
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "`")):
            skipped.add(index)
    return skipped


def mutations(file, lines, index, context):
    line = lines[index]
    kind = "rtl" if file.endswith(".sv") else "constraint"
    items = tokens(line) if kind == "rtl" else []
    context["index"] = index
    found = {}
    for name, (operator_kind, operator) in OPERATORS.items():
        if operator_kind != kind:
            continue
        results = [result for result in operator(line, items, context) if result != line]
        if results:
            found[name] = results
    return found


def apply_operator(file, lines, index, context, operator):
    return mutations(file, lines, index, context).get(operator, [])


# TABLE
def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def equivalent(row):
    return row["status"].strip().lower().startswith("equivalent")


# DRAW
def lint_mutant(file, lines, index, replacement):
    if not file.endswith(".sv"):
        return True
    module = None
    for line in lines:
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            break
    if module is None:
        return True
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", module, "-y", "rtl/core", "-y", "rtl/wrap/fpga", "-y", "rtl/shell",
               "-y", "tb/primitives"]
    packages = [str(path.relative_to(ROOT)) for path in sorted((ROOT / "rtl" / "core").glob("*_pkg.sv"))]
    with tempfile.TemporaryDirectory() as folder:
        mutant = pathlib.Path(folder) / pathlib.Path(file).name
        changed = list(lines)
        changed[index] = replacement
        mutant.write_text("\n".join(changed) + "\n")
        original = subprocess.run(command + packages + [file], cwd=ROOT, capture_output=True)
        if original.returncode != 0:
            sys.exit(f"faults: {file} does not lint as it stands")
        result = subprocess.run(command + packages + [str(mutant)], cwd=ROOT, capture_output=True)
    return result.returncode == 0


def draw(arguments):
    rows = read_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    rng = random.Random(arguments.seed)
    cache = {}

    def database():
        if "sites" not in cache:
            cache["sites"] = site_database()
        return cache["sites"]

    groups = []
    for pattern in arguments.files:
        files = sorted(str(pathlib.Path(path).relative_to(ROOT))
                       for path in glob.glob(str(ROOT / pattern)))
        missing = [file for file in files if check_for(file) is None]
        if not files or missing:
            sys.exit(f"faults: {pattern} names no file with a check")
        groups.append(files)

    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = []
    for count in range(arguments.count):
        files = groups[count % len(groups)]
        candidates = []
        contexts = {}
        for file in files:
            lines = (ROOT / file).read_text().splitlines()
            contexts[file] = (lines, file_context(ROOT, file, lines, database))
            skipped = comment_lines(lines)
            stripped = [line.strip() for line in lines]
            for index, text in enumerate(stripped):
                if index in skipped or len(text) < 8 or stripped.count(text) != 1 or (file, text) in taken:
                    continue
                if mutations(file, lines, index, contexts[file][1]):
                    candidates.append((file, index))
        while candidates:
            file, index = rng.choice(candidates)
            candidates.remove((file, index))
            lines, context = contexts[file]
            found = mutations(file, lines, index, context)
            operator = rng.choice(sorted(found))
            replacement = rng.choice(found[operator])
            if not lint_mutant(file, lines, index, replacement):
                print(f"faults: {file}:{index + 1} {operator} does not build, drawn again")
                continue
            row = {"id": str(next_id), "file": file, "anchor": lines[index].strip(),
                   "operator": operator, "replacement": replacement.strip(),
                   "check": check_for(file), "status": f"drawn with seed {arguments.seed}"}
            rows.append(row)
            added.append(row)
            taken.add((file, row["anchor"]))
            next_id += 1
            break
        else:
            sys.exit(f"faults: no line left to draw in {' '.join(files)}")

    write_table(rows)
    for row in added:
        print(f"row {row['id']}: {row['file']} {row['operator']}: {row['anchor']} -> {row['replacement']}")


def mark_equivalent(arguments):
    rows = read_table()
    matches = [row for row in rows if row["id"] == arguments.id]
    if not matches:
        sys.exit(f"faults: no row {arguments.id}")
    matches[0]["status"] = f"equivalent, {arguments.reason}"
    write_table(rows)


# LOCATE
# A row follows its line by the stripped text first. A constraint then follows
# the port or clock it names. A statement follows the closest line in its own
# file, then in any file of its kind, and that line must stand clear of the
# next closest.
FOLLOW_RATIO = 0.75
FOLLOW_MARGIN = 0.05
CONSTRAINT_KEY = [
    (re.compile(r'^(LOCATE)\s+COMP\s+"([^"]+)"'), 1, 2),
    (re.compile(r'^(IOBUF)\s+PORT\s+"([^"]+)"'), 1, 2),
    (re.compile(r'^(FREQUENCY)\s+(?:PORT|NET)\s+"([^"]+)"'), 1, 2),
    (re.compile(r'^\(\s*"(PORT|NET)",\s*"([^"]+)",\s*\d'), 1, 2),
    (re.compile(r'^\(\s*"([^"]+)",\s*"[A-Z]+\d+",\s*\d+,'), None, 1),
]


def constraint_key(text):
    for pattern, kind, name in CONSTRAINT_KEY:
        match = pattern.match(text.strip())
        if match:
            return (match.group(kind) if kind else "PIN", match.group(name))
    return None


def source_files(tree, suffix):
    files = []
    for folder in ("rtl", "constraints", "scripts"):
        files += sorted(str(path.relative_to(tree)) for path in (tree / folder).rglob(f"*{suffix}"))
    return files


def indent_like(line, text):
    return line[:len(line) - len(line.lstrip())] + text if text else ""


def follow(row, tree, files):
    anchor = row["anchor"]
    key = constraint_key(anchor) if is_constraint(row["file"]) else None
    scored = []
    for file in files:
        lines = (tree / file).read_text().splitlines()
        skipped = comment_lines(lines)
        for index, line in enumerate(lines):
            if index in skipped:
                continue
            if key is not None:
                if constraint_key(line) == key:
                    scored.append((1.0, file, index))
                continue
            matcher = difflib.SequenceMatcher(None, anchor, line.strip())
            if matcher.real_quick_ratio() < FOLLOW_RATIO or matcher.quick_ratio() < FOLLOW_RATIO:
                continue
            scored.append((matcher.ratio(), file, index))
    scored.sort(key=lambda item: -item[0])
    if not scored or scored[0][0] < FOLLOW_RATIO:
        return None, "anchor not found; remove the row if its logic was deleted"
    if len(scored) > 1 and scored[1][0] > scored[0][0] - FOLLOW_MARGIN:
        first, second = scored[0], scored[1]
        return None, (f"anchor matches {first[1]}:{first[2] + 1} and {second[1]}:{second[2] + 1} alike; "
                      f"set the anchor to the text of its line")
    return scored[0], None


def locate(row, tree):
    anchor = row["anchor"]
    path = tree / row["file"]
    if path.exists():
        lines = path.read_text().splitlines()
        hits = [index for index, line in enumerate(lines) if line.strip() == anchor]
        if len(hits) > 1:
            return None, f"anchor found {len(hits)} times in {row['file']}"
        if hits:
            return (row["file"], hits[0], indent_like(lines[hits[0]], row["replacement"]), None), None

    files = source_files(tree, pathlib.PurePosixPath(row["file"]).suffix)
    if is_constraint(row["file"]):
        found, error = follow(row, tree, [file for file in files if is_constraint(file)])
    else:
        found, error = follow(row, tree, [row["file"]]) if path.exists() else (None, None)
        if found is None and (error is None or error.startswith("anchor not found")):
            found, error = follow(row, tree, [file for file in files if file != row["file"]])
    if error:
        return None, error
    ratio, file, index = found
    lines = (tree / file).read_text().splitlines()
    context = file_context(tree, file, lines, site_database)
    results = apply_operator(file, lines, index, context, row["operator"])
    if not results:
        return None, f"{file}:{index + 1} follows the anchor but {row['operator']} no longer applies"
    target = indent_like(lines[index], row["replacement"])
    best = max(results, key=lambda result: difflib.SequenceMatcher(None, result, target).ratio())
    return (file, index, best, ratio), None


# RUN
def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)

    def ignore(folder, names):
        return {".git", "build"} & set(names) if pathlib.Path(folder) == ROOT else set()

    shutil.copytree(ROOT, destination, symlinks=True, ignore=ignore)
    (destination / "build").mkdir()


def check_environment():
    # A check runs in its own copy of the tree and builds there. A make that
    # started this script passes its command-line variables (BUILD among them)
    # down through MAKEFLAGS, which would send every copy's build into one
    # shared folder, so those are dropped.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD")}
    environment["TMPDIR"] = "/tmp"
    return environment


def run_check(command, tree, log, timeout):
    start = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(["bash", "-c", command], cwd=tree, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True,
                                   env=check_environment())
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    output = log.read_text(errors="replace")
    summaries = SUMMARY.findall(output)
    failures = int(summaries[-1][1]) if summaries else None
    return {"status": status, "failures": failures, "output": output,
            "seconds": time.monotonic() - start}


def baseline_job(command, tree, log, timeout):
    copy_tree(tree)
    return run_check(command, tree, log, timeout)


def fault_job(row, place, tree, log, timeout):
    copy_tree(tree)
    file, index, replacement, ratio = place
    path = tree / file
    lines = path.read_text().splitlines()
    lines[index] = replacement
    path.write_text("\n".join(lines) + "\n")
    return run_check(row["check"], tree, log, timeout)


def judge(base, result, timeout):
    if base["status"] is None or (base["failures"] is None and base["status"] != 0):
        return "failed", "check cannot run unplanted"
    if result["status"] is None:
        return "failed", f"timed out after {timeout} s"
    if base["failures"] is not None:
        if result["failures"] is None:
            if BUILD_ERROR in result["output"]:
                return "failed", "does not build; remove the row"
            return "failed", f"no summary line (exit {result['status']})"
        if result["failures"] > base["failures"]:
            return "caught", f"{base['failures']} -> {result['failures']} failures"
        return "missed", f"{base['failures']} -> {result['failures']} failures"
    if result["status"] == 0:
        return "missed", "check passed"
    if result["status"] >= 124 or "Traceback (most recent call last)" in result["output"]:
        return "failed", f"check crashed (exit {result['status']})"
    return "caught", f"check failed (exit {result['status']})"


def table_problems(rows):
    problems = []
    active = [row for row in rows if not equivalent(row)]
    if len(active) < 3:
        problems.append(f"the table holds {len(active)} active rows, at least 3 are needed")
    if not any(is_constraint(row["file"]) for row in active):
        problems.append("no active row is in constraints or flow settings")
    for row in rows:
        if row["operator"] not in OPERATORS:
            problems.append(f"row {row['id']}: unknown operator {row['operator']}")
    ids = [row["id"] for row in rows]
    if len(ids) != len(set(ids)):
        problems.append("row ids repeat")
    return problems


def timeout_for(command, arguments):
    return max(arguments.timeout, LONG_CHECKS.get(command, 0))


def run(arguments):
    start = time.monotonic()
    rows = read_table()
    if arguments.rows:
        rows = [row for row in rows if row["id"] in arguments.rows]
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    problems = table_problems(read_table())
    for problem in problems:
        print(f"faults: {problem}")

    passed = 0
    failed = len(problems)
    places = {}
    for row in rows:
        if equivalent(row):
            print(f"row {row['id']}: {row['file']} {row['operator']}: equivalent, not run")
            continue
        place, error = locate(row, ROOT)
        if error:
            print(f"row {row['id']}: {row['file']} {row['operator']}: FAILED, {error}")
            failed += 1
            continue
        places[row["id"]] = place

    commands = sorted({row["check"] for row in rows if row["id"] in places})
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baselines = {command: pool.submit(baseline_job, command, build / f"baseline-{number}",
                                          build / f"baseline-{number}.log", timeout_for(command, arguments))
                     for number, command in enumerate(commands, 1)}
        jobs = {row["id"]: pool.submit(fault_job, row, places[row["id"]], build / row["id"],
                                       build / f"{row['id']}.log", timeout_for(row["check"], arguments))
                for row in rows if row["id"] in places}

        for number, command in enumerate(commands, 1):
            base = baselines[command].result()
            shown = "no summary" if base["failures"] is None else f"{base['failures']} failures"
            print(f"baseline {number}: {command}: exit {base['status']}, {shown}, {base['seconds']:.0f} s")

        results = []
        for row in rows:
            if row["id"] not in jobs:
                continue
            result = jobs[row["id"]].result()
            verdict, detail = judge(baselines[row["check"]].result(), result, timeout_for(row["check"], arguments))
            file, index, replacement, ratio = places[row["id"]]
            followed = "" if ratio is None else f", followed its line ({ratio:.2f})"
            print(f"row {row['id']}: {file}:{index + 1} {row['operator']}: {verdict.upper()}, "
                  f"{detail}{followed}, {result['seconds']:.0f} s")
            if verdict == "caught":
                passed += 1
            else:
                failed += 1
            results.append({"id": row["id"], "file": file, "line": index + 1, "operator": row["operator"],
                            "verdict": verdict, "detail": detail, "seconds": f"{result['seconds']:.0f}"})

    with (build / "results.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["id", "file", "line", "operator", "verdict", "detail",
                                                     "seconds"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(results)

    print(f"faults: {time.monotonic() - start:.0f} s, logs in {build}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Planted faults: draw rows into the table, or run them.")
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append N drawn rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("files", nargs="+", help="files or patterns, drawn from in turn")

    running = commands.add_parser("run", help="plant each row in a copy and run its check")
    running.add_argument("--build", default=str(ROOT / "build" / "faults"))
    running.add_argument("--jobs", type=int, default=max(2, (os.cpu_count() or 4) // 2))
    running.add_argument("--timeout", type=int, default=CHECK_TIMEOUT, help="seconds per check")
    running.add_argument("rows", nargs="*", help="row ids, all when none")

    marking = commands.add_parser("equivalent", help="mark a row equivalent, with the reason")
    marking.add_argument("id")
    marking.add_argument("reason")

    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    if arguments.command == "equivalent":
        mark_equivalent(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())

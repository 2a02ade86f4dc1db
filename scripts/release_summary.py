#!/usr/bin/env python3
"""Judge the place and route seeds of a release and write the release summary."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SEEDS = (1, 2, 3, 4)
STEPS = ("test", "seeds", "rate", "rate-drift", "sim-long", "coverage", "netlist-smoke", "four-state", "model",
         "flash-image")
UTILIZATION = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO")
MURPHI_MODELS = ("messages", "flow_queue")

COUNT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
WORST = re.compile(r"^worst margins in ns: .*; (\d+) failed$", re.M)
RESET_ROW = re.compile(r"^(\S+)\s+(\S+)\s+\d+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+FAIL\b")
SYNCHRONIZERS = re.compile(r"^(\d+) synchronizers, (\d+) with a problem$", re.M)


class Unparsed(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")


def clock_name(net):
    return net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


# WAIVER
# A clock can be waived only while the README's known issues say it misses.
def waived_clocks(text):
    return [name for name in text.split(",") if name]


def check_waiver(names, readme_path):
    readme = read(Path(readme_path))
    known = readme.split("### Known issues", 1)
    if len(known) != 2:
        raise Unparsed("README.md has no Known issues section")
    for name in names:
        if f"**{name} misses" not in known[1]:
            raise Unparsed(f"{name} is not listed as missed in the README's known issues, so it cannot be waived")


# SEEDS
def seed_result(build, seed, waived):
    folder = Path(build) / f"pnr-{seed}"
    result = {"seed": seed, "clocks": [], "utilization": {}, "worst": None, "synchronizers": None,
              "failures": [], "problems": []}

    report_path = folder / "report.json"
    if report_path.exists():
        try:
            report = json.loads(read(report_path))
            for net, figures in sorted(report["fmax"].items()):
                result["clocks"].append((clock_name(net), float(figures["constraint"]), float(figures["achieved"])))
            for cell in UTILIZATION:
                used = report["utilization"][cell]
                result["utilization"][cell] = (int(used["used"]), int(used["available"]))
        except (ValueError, KeyError, TypeError) as error:
            raise Unparsed(f"{report_path}: {type(error).__name__} {error}")
        if not result["clocks"]:
            raise Unparsed(f"{report_path}: no constrained clock")
    else:
        result["problems"].append("no routed report")

    margins_path = folder / "margins.txt"
    if margins_path.exists():
        margins = read(margins_path)
        worst = WORST.search(margins)
        if not worst:
            raise Unparsed(f"{margins_path}: no 'worst margins' line")
        result["worst"] = worst.group(0)
        for line in margins.splitlines():
            if "FAIL" in line:
                row = RESET_ROW.match(line)
                result["failures"].append((line.strip(), row.group(2) if row else None))
        if len(result["failures"]) < int(worst.group(1)):
            raise Unparsed(f"{margins_path}: {worst.group(1)} failed but {len(result['failures'])} FAIL lines")
    else:
        result["problems"].append("no routed margins")

    crossings_path = folder / "crossings.txt"
    if crossings_path.exists():
        found = SYNCHRONIZERS.findall(read(crossings_path))
        if not found:
            raise Unparsed(f"{crossings_path}: no synchronizer count")
        result["synchronizers"] = tuple(map(int, found[-1]))
        if result["synchronizers"][1]:
            result["problems"].append(f"{result['synchronizers'][1]} synchronizers with a problem")
    else:
        result["problems"].append("no crossing delays")

    missed = [name for name, target, achieved in result["clocks"] if achieved < target]
    result["missed"] = missed
    result["unwaived"] = [name for name in missed if name not in waived]
    result["unwaived_failures"] = [line for line, clock in result["failures"] if clock not in waived]
    result["meets"] = not (result["problems"] or missed or result["failures"])
    result["meets_waived"] = not (result["problems"] or result["unwaived"] or result["unwaived_failures"])
    return result


def seed_bar(results, committed):
    """The committed seed and at least one other meet, misses of waived clocks aside."""
    by_seed = {result["seed"]: result for result in results}
    others = [seed for seed in SEEDS if seed != committed and by_seed[seed]["meets_waived"]]
    return by_seed[committed]["meets_waived"] and bool(others), others


def seed_lines(results, committed, waived):
    lines = []
    for result in results:
        name = f"seed {result['seed']}" + (" (committed)" if result["seed"] == committed else "")
        if result["meets"]:
            verdict = "every clock met, no routed margin failed"
        elif result["meets_waived"]:
            verdict = "met but for the waived " + ", ".join(sorted(set(result["missed"]) | {
                clock for _, clock in result["failures"]}))
        else:
            reasons = result["problems"] + [f"{clock} missed" for clock in result["unwaived"]]
            reasons += [f"{len(result['unwaived_failures'])} routed margin failures"] if result["unwaived_failures"] else []
            verdict = "not met: " + ", ".join(reasons)
        lines.append(f"{name}: {verdict}")
    bar, others = seed_bar(results, committed)
    lines.append(f"release bar ({'seed %d and one other' % committed}"
                 f"{', waiving ' + ', '.join(waived) if waived else ''}): "
                 f"{'met' if bar else 'NOT MET'}, other seeds meeting it: {', '.join(map(str, others)) or 'none'}")
    return lines, bar


# STEP LOGS
def last(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise Unparsed(f"no {what}")
    return found[-1]


# The command line that each count follows in the output of make test
TEST_COUNTS = {"scripts/check_docs.py": "documents", "make -C model test": "reference model unit tests",
               "tests/unit/run.sh": "unit testbenches", "run.sh --list short.list": "short set",
               "scripts/faults.py run": "planted faults"}


def parse_test(text):
    counts, label = {}, None
    for line in text.splitlines():
        label = next((name for marker, name in TEST_COUNTS.items() if marker in line), label)
        count = COUNT.match(line)
        if count:
            if label is None or label in counts:
                raise Unparsed(f"count '{line}' follows no test command of its own")
            counts[label] = (int(count.group(1)), int(count.group(2)))
    for needed in ("unit testbenches", "short set", "planted faults"):
        if needed not in counts:
            raise Unparsed(f"no count for the {needed}")
    if any(failed for _, failed in counts.values()):
        raise Unparsed("a count has failures")
    return [f"{label}: {passed} passed, {failed} failed" for label, (passed, failed) in counts.items()]


def parse_rate(text, build):
    passed, failed = map(int, last(COUNT.pattern, text, "'passed, failed' line"))
    verdicts = re.findall(r"^(PASS|FAIL) (\S+): (.*)$", text, re.M)
    if len(verdicts) != passed + failed or not verdicts:
        raise Unparsed(f"{len(verdicts)} verdict lines for {passed + failed} runs")
    rows = []
    for verdict, name, detail in verdicts:
        record = Path(build) / "release" / "rate" / f"rate-{name}.md"
        said = re.search(r"^    ((?:PASS|FAIL) .*)$", read(record), re.M)
        if not said:
            raise Unparsed(f"{record}: no testbench result")
        rows.append((name, verdict, detail, said.group(1), record))
    return rows


def parse_drift(text):
    passed, failed = map(int, last(COUNT.pattern, text, "'passed, failed' line"))
    results = re.findall(r"^(?:PASS|FAIL) .*$", text, re.M)
    if len(results) != passed + failed:
        raise Unparsed(f"{len(results)} result lines for {passed + failed} runs")
    return [results[0], results[-1], f"{passed} passed, {failed} failed"]


def parse_long(text):
    passed, failed = last(COUNT.pattern, text, "'passed, failed' line")
    return [f"{passed} passed, {failed} failed"]


def parse_coverage(text):
    hit, lines, percent = last(r"^RTL line coverage (\d+) of (\d+), ([\d.]+)%", text, "coverage line")
    return [f"{percent}% ({hit} of {lines} lines)"]


def parse_netlist(text):
    return [last(r"^PASS short_frames: .*$", text, "PASS line for short_frames")]


def parse_four_state(text):
    return [last(r"^reset ended at .*$", text, "reset end"), last(r"^PASS four_state: .*$", text, "PASS line")]


def parse_model(text):
    figures = []
    for model in MURPHI_MODELS:
        match = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s\.\s*\n" + model + r": exit 0 after (\d+) s",
                          text)
        if not match:
            raise Unparsed(f"no state count and exit line for {model}")
        figures.append(f"{model}: {int(match.group(1)):,} states, {int(match.group(2)):,} rules fired, "
                       f"{match.group(3)} s of search, {match.group(4)} s in all")
    caught = re.findall(r"^\S+_fault\d+: caught after", text, re.M)
    if not caught:
        raise Unparsed("no planted fault caught")
    figures.append(f"{len(caught)} planted faults caught")
    return figures


# The target checks the image and then a damaged copy, which must fail, so
# only the lines between the first check's command and its verdict count.
def parse_flash(text):
    verdict = last(r"^flash_layout: \S+ matches the layout$", text, "layout verdict")
    checked = text[:text.index(verdict)]
    checked = checked[checked.rfind("scripts/flash_layout.py"):]
    places = re.findall(r"^(?:\S.{13} at 0x[0-9a-f]+: .*|jump command   at .*)$", checked, re.M)
    if not places:
        raise Unparsed("no image lines from the layout check")
    return places + [verdict]


PARSERS = {"test": parse_test, "rate-drift": parse_drift, "sim-long": parse_long, "coverage": parse_coverage,
           "netlist-smoke": parse_netlist, "four-state": parse_four_state, "model": parse_model,
           "flash-image": parse_flash}


# SUMMARY
def read_steps(path):
    lines = read(path).splitlines()
    if not lines or lines[0] != "step\tstatus\tseconds\tcommand":
        raise Unparsed(f"{path}: no header")
    steps = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in STEPS or not fields[1].isdigit() or not fields[2].isdigit():
            raise Unparsed(f"{path}: unparsed line '{line}'")
        steps[fields[0]] = (int(fields[1]), int(fields[2]), fields[3])
    return steps


def minutes(seconds):
    return f"{seconds // 3600} h {seconds % 3600 // 60} min" if seconds >= 3600 else f"{seconds // 60} min {seconds % 60} s"


def summary(arguments):
    build = Path(arguments.build)
    record = build / "release"
    waived = waived_clocks(arguments.waive)
    requested = arguments.steps.split()
    steps = read_steps(record / "steps.tsv")
    for step in steps:
        if step not in requested:
            raise Unparsed(f"step {step} ran but was not requested")

    failed = [step for step in requested if step in steps and steps[step][0]]
    complete = requested == list(STEPS)
    if failed:
        outcome = f"failed at {failed[0]}"
    elif len(steps) < len(requested):
        raise Unparsed("steps missing without a failed step before them")
    elif not complete:
        outcome = "passed the steps it ran, which is no release"
    else:
        outcome = "passed" + (f", with {', '.join(waived)} waived as missed" if waived else "")

    total = sum(seconds for _, seconds, _ in steps.values())
    lines = [f"# Release of commit {arguments.commit}", ""]
    lines.append(f"We ran `make release` (`SEED={arguments.seed}`"
                 f"{', `WAIVE=' + arguments.waive + '`' if waived else ''}) on commit {arguments.commit} from an "
                 f"empty build folder. The release {outcome}. The steps took {minutes(total)} of wall time in all.")
    lines.append("")

    # STEP TABLE
    figures = {}
    lines += ["| Step | Command | Result | Wall time | Record |", "|---|---|---|---|---|"]
    for step in requested:
        log = record / f"{step}.log"
        if step not in steps:
            lines.append(f"| {step} | | not run | | |")
            continue
        status, seconds, command = steps[step]
        text = read(log)
        if step == "seeds":
            figures[step] = [seed_result(build, seed, waived) for seed in SEEDS]
            where = f"`{build}/pnr-1` to `{build}/pnr-4`, `{log}`"
        elif status == 0 and step == "rate":
            try:
                figures[step] = parse_rate(text, build)
            except Unparsed as error:
                raise Unparsed(f"{log}: {error}")
            where = f"`{record}/rate/rate-*.md`"
        elif status == 0:
            try:
                figures[step] = PARSERS[step](text)
            except Unparsed as error:
                raise Unparsed(f"{log}: {error}")
            where = f"`{log}`"
        else:
            where = f"`{log}`"
        result = "pass" if status == 0 else f"FAIL, exit {status}"
        lines.append(f"| {step} | `{command}` | {result} | {minutes(seconds)} | {where} |")
    lines.append("")

    # PLACE AND ROUTE
    if "seeds" in figures:
        results = figures["seeds"]
        clocks = sorted({clock for result in results for clock, _, _ in result["clocks"]})
        lines += ["## Place and route", ""]
        lines += ["| Clock | Target MHz | " + " | ".join(
            f"Seed {seed}{' (committed)' if seed == arguments.seed else ''}" for seed in SEEDS) + " |",
            "|---|---|" + "---|" * len(SEEDS)]
        for clock in clocks:
            cells, target = [], None
            for result in results:
                found = [(goal, achieved) for name, goal, achieved in result["clocks"] if name == clock]
                if not found:
                    cells.append("none")
                    continue
                target, achieved = found[0]
                cells.append(f"{achieved:.1f}" + (", missed" if achieved < target else ""))
            lines.append(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")
        lines += ["", f"Routed margins, worst of each seed (`{build}/pnr-<seed>/margins.txt`):", "", "```"]
        for result in results:
            lines.append(f"seed {result['seed']}: " + (result["worst"] or "none, " + ", ".join(result["problems"])))
        lines += ["```", ""]
        failures = [(result["seed"], line) for result in results for line, _ in result["failures"]]
        if failures:
            lines += ["Routed margin failures:", "", "```"]
            lines += [f"seed {seed}: {line}" for seed, line in failures]
            lines += ["```", ""]
        bar_lines, bar = seed_lines(results, arguments.seed, waived)
        lines += ["```"] + bar_lines + ["```", ""]
        misses = sorted({clock for result in results for clock in result["missed"]} |
                        {clock for result in results for _, clock in result["failures"] if clock in waived})
        waived_misses = [clock for clock in misses if clock in waived]
        if waived_misses:
            lines.append(f"The release went on past {', '.join(waived_misses)} only because `WAIVE` named it. "
                         f"It is not met, with the figures above, as the README's known issues list.")
            lines.append("")
        committed = [result for result in results if result["seed"] == arguments.seed][0]
        if committed["utilization"]:
            lines += [f"Utilization on seed {arguments.seed}:", "", "| Cell | Used | Available |", "|---|---|---|"]
            lines += [f"| {cell} | {used:,} | {available:,} |"
                      for cell, (used, available) in committed["utilization"].items()]
            lines.append("")

    # OTHER STEPS
    if "rate" in figures:
        lines += ["## Rate runs", "", "| Run | Verdict | Testbench result |", "|---|---|---|"]
        lines += [f"| {name} | {verdict} {detail} | {said} |" for name, verdict, detail, said, _ in figures["rate"]]
        lines += ["", "The overload run must fail, and its verdict says whether it did. The records stay in the "
                  "build folder and are not committed by the release.", ""]
    titles = {"test": "CI set", "rate-drift": "Drift run", "sim-long": "Long set", "coverage": "Coverage",
              "netlist-smoke": "Netlist smoke test", "four-state": "Four-state run", "model": "Murphi models",
              "flash-image": "Flash image"}
    for step, title in titles.items():
        if step in figures:
            lines += [f"## {title}", "", "```"] + figures[step] + ["```", ""]

    # FAILURES
    if failed:
        step = failed[0]
        tail = read(record / f"{step}.log").splitlines()[-8:]
        lines += [f"## Failed at {step}", "", "```"] + tail + ["```", ""]
    missing = [step for step in requested if step not in steps]
    skipped = [step for step in STEPS if step not in requested]
    if missing or skipped:
        lines.append("Not run: " + ", ".join(missing + skipped) + ".")
        lines.append("")
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    waiver = commands.add_parser("waiver", help="check that every waived clock is a listed miss")
    waiver.add_argument("--waive", default="")
    waiver.add_argument("--readme", default=str(ROOT / "README.md"))
    seeds = commands.add_parser("seeds", help="judge the release bar on the routed seeds")
    seeds.add_argument("--build", default="build")
    seeds.add_argument("--seed", type=int, required=True)
    seeds.add_argument("--waive", default="")
    write = commands.add_parser("write", help="write the release summary")
    write.add_argument("--build", default="build")
    write.add_argument("--seed", type=int, required=True)
    write.add_argument("--waive", default="")
    write.add_argument("--commit", required=True)
    write.add_argument("--steps", default=" ".join(STEPS))
    write.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "waiver":
            check_waiver(waived_clocks(arguments.waive), arguments.readme)
        elif arguments.command == "seeds":
            if arguments.seed not in SEEDS:
                raise Unparsed(f"seed {arguments.seed} is not one of {SEEDS}")
            waived = waived_clocks(arguments.waive)
            results = [seed_result(arguments.build, seed, waived) for seed in SEEDS]
            lines, bar = seed_lines(results, arguments.seed, waived)
            print("\n".join(lines))
            return 0 if bar else 1
        else:
            text = summary(arguments)
            Path(arguments.out).write_text(text)
    except Unparsed as error:
        print(f"release_summary.py: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

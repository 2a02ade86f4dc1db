#!/usr/bin/env python3
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "release_summary.py"
STEPS = ["test", "seeds", "rate", "rate-drift", "sim-long", "coverage", "netlist-smoke", "four-state", "model",
         "flash-image"]
CLOCKS = {"core_clk": 50, "eth_clk": 125, "link_clk": 125, "rgmii0_rxc$TRELLIS_IO_IN": 125,
          "rgmii1_rxc$TRELLIS_IO_IN": 125, "usb_clkout$TRELLIS_IO_IN": 60.0024}
CELLS = {"TRELLIS_COMB": (59802, 83640), "TRELLIS_FF": (35914, 83640), "DP16KD": (181, 208),
         "MULT18X18D": (28, 156), "TRELLIS_IO": (116, 365)}

# STUB STEP OUTPUTS
# The last lines of each step, as its tools print them.
LOGS = {
    "test": "python3 scripts/check_docs.py doc/*.rst\n7 passed, 0 failed\nBUILD=build/unit tests/unit/run.sh\n"
            "wrap: pass, 4 passed, 0 failed, 22 s\n15 passed, 0 failed\n"
            "BUILD=build/tb ./run.sh --list short.list\n63 passed, 0 failed\n"
            "python3 scripts/faults.py run --build build/faults\nfaults: 400 s, logs in build/faults\n"
            "11 passed, 0 failed\n",
    "seeds": "make seeds exit 2\n",
    "rate": "".join(f"PASS {name}: all checks\n" for name in ("dr6-50k", "dr4"))
            + "PASS overload: as expected\n3 passed, 0 failed\n",
    "rate-drift": "PASS K 9 Ncp 128: 100002 frames, spread 180\nPASS skewed period caught: start off\n"
                  "2 passed, 0 failed\n",
    "sim-long": "PASS pause_reset_marks: 9 ms\n12 passed, 0 failed\n",
    "coverage": "RTL line coverage 4983 of 5179, 96.2%, bar 90%\n",
    "netlist-smoke": "PASS short_frames: 1.804 ms in 85 s, exact, 36 packets\n1 passed, 0 failed\n",
    "four-state": "reset ended at 1002.076 us\nPASS four_state: no unknown output from 1002.076 to 1062.076 us, "
                  "15002 checks, 4 frames per port (282 s)\n",
    "model": "\t19996990 states, 89691363 rules fired in 85s.\nmessages: exit 0 after 85 s\n"
             "\t3768038 states, 9725307 rules fired in 78s.\nflow_queue: exit 0 after 78 s\n"
             "messages_fault1: caught after 12 states, 30 rules fired in 0s. Invariant failed\n"
             "flow_queue_fault1: caught after 99 states, 300 rules fired in 1s. Invariant failed\n",
    "flash-image": "python3 scripts/flash_layout.py build/flash/flash.img build/flash/main.bit\n"
                   "main           at 0x000000: 1000 bytes, 0 rewritten, next 0x300000\n"
                   "fallback       at 0x300000: 500 bytes, 1 rewritten, next 0x600000\n"
                   "jump command   at 0x7fff00: golden image at 0x300000\n"
                   "flash_layout: build/flash/flash.img matches the layout\n"
                   "! python3 scripts/flash_layout.py build/flash/damaged.img build/flash/main.bit\n"
                   "main           at 0x000000: 1000 bytes, 0 rewritten, next 0x300000\n"
                   "flash_layout: fallback: no sync word\n",
}


def margins(recovery):
    rows = ["RESETS", "reset register    clock    sinks recovery ns removal ns  result"]
    verdict = "FAIL negative margin" if recovery < 0 else "ok"
    rows.append(f"clocks.eth_domain.rst_n_TRELLIS_FF_Q     eth_clk        99      {recovery:.3f}      1.569  {verdict}")
    rows.append("clocks.link_domain.rst_n_TRELLIS_FF_Q    link_clk       60       2.379      1.306  ok")
    rows += ["", f"worst margins in ns: input setup 0.669, input hold 0.679, reset recovery {recovery:.3f}, "
             f"reset removal 0.558, crossing data 12.934; {int(recovery < 0)} failed"]
    return "\n".join(rows) + "\n"


def make_build(folder, eth=(101.2, 103.1, 112.6, 103.9), usb=(69.9, 65.4, 64.1, 61.8), recovery=-0.4):
    build = Path(folder)
    record = build / "release"
    (record / "rate").mkdir(parents=True)
    rows = ["step\tstatus\tseconds\tcommand"]
    for step in STEPS:
        (record / f"{step}.log").write_text(LOGS[step])
        rows.append(f"{step}\t0\t{60 + len(step)}\tmake {step}")
    (record / "steps.tsv").write_text("\n".join(rows) + "\n")
    for name in ("dr6-50k", "dr4", "overload"):
        (record / "rate" / f"rate-{name}.md").write_text(f"The testbench said:\n\n    PASS {name}: 1 ms\n")
    for index, seed in enumerate((1, 2, 3, 4)):
        folder = build / f"pnr-{seed}"
        folder.mkdir()
        fmax = {f"$glbnet${clock}": {"constraint": target, "achieved": 150.0 if target > 100 else 55.0}
                for clock, target in CLOCKS.items()}
        fmax["$glbnet$eth_clk"]["achieved"] = eth[index]
        fmax["$glbnet$usb_clkout$TRELLIS_IO_IN"]["achieved"] = usb[index]
        utilization = {cell: {"used": used, "available": available} for cell, (used, available) in CELLS.items()}
        (folder / "report.json").write_text(json.dumps({"fmax": fmax, "utilization": utilization}))
        (folder / "margins.txt").write_text(margins(recovery))
        (folder / "crossings.txt").write_text("67 synchronizers, 0 with a problem\n")
    return build


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def write(build, waive=""):
    out = build / "summary.md"
    if out.exists():
        out.unlink()
    result = run("write", "--build", str(build), "--seed", "3", "--waive", waive, "--commit", "abc1234",
                 "--out", str(out))
    return result, out.read_text() if out.exists() else ""


def seeds(build, waive=""):
    return run("seeds", "--build", str(build), "--seed", "3", "--waive", waive).returncode


failures = []


def expect(name, condition, detail=""):
    if not condition:
        failures.append(f"{name} {detail}".strip())


with tempfile.TemporaryDirectory() as scratch:
    # RELEASE BAR
    met = make_build(Path(scratch) / "met", eth=(126.0, 124.0, 130.0, 120.0), recovery=0.4)
    expect("bar met", seeds(met) == 0)
    eth = make_build(Path(scratch) / "eth")
    expect("eth_clk miss fails without the waiver", seeds(eth) == 1)
    expect("eth_clk miss passes with the waiver", seeds(eth, "eth_clk") == 0)
    usb = make_build(Path(scratch) / "usb", usb=(69.9, 65.4, 59.0, 61.8))
    expect("usb_clkout miss on the committed seed fails with the waiver", seeds(usb, "eth_clk") == 1)
    alone = make_build(Path(scratch) / "alone", eth=(120.0, 120.0, 126.0, 120.0), recovery=0.4)
    expect("committed seed alone fails", seeds(alone) == 1)
    readme = Path(scratch) / "README.md"
    readme.write_text("### Known issues\n\n- **eth_clk misses on two seeds.**\n")
    expect("unlisted waiver refused", run("waiver", "--waive", "usb_clkout", "--readme", str(readme)).returncode == 2)
    expect("listed waiver accepted", run("waiver", "--waive", "eth_clk", "--readme", str(readme)).returncode == 0)
    readme.write_text("### Known issues\n\n- **usb_clk misses on one seed.**\n")
    expect("waiver refused once the README drops it", run("waiver", "--waive", "eth_clk", "--readme",
                                                          str(readme)).returncode == 2)

    # SUMMARY
    result, text = write(eth, "eth_clk")
    expect("summary written", result.returncode == 0, result.stderr)
    for figure in ("| eth_clk | 125.0 | 101.2, missed | 103.1, missed | 112.6, missed | 103.9, missed |",
                   "with eth_clk waived as missed", "96.2% (4983 of 5179 lines)", "12 passed, 0 failed",
                   "messages: 19,996,990 states", "short set: 63 passed, 0 failed", "2 planted faults caught", "PASS four_state: no unknown",
                   "matches the layout", "fallback       at 0x300000", "| dr4 | PASS all checks | PASS dr4: 1 ms |", "| TRELLIS_COMB | 59,802 |",
                   "reset recovery -0.400", "release bar (seed 3 and one other, waiving eth_clk): met"):
        expect("summary figure", figure in text, figure)

    # DAMAGED INPUTS
    # Each copy has one output cut or removed, and the writer must refuse it.
    damages = {
        "truncated report": ("pnr-2/report.json", lambda text: text[:200]),
        "margins without worst line": ("pnr-3/margins.txt", lambda text: text.split("worst")[0]),
        "fewer FAIL lines than counted": ("pnr-3/margins.txt", lambda text: text.replace("FAIL negative", "")),
        "crossings without count": ("pnr-1/crossings.txt", lambda text: "synchronizers\n"),
        "coverage without figure": ("release/coverage.log", lambda text: "RTL line coverage\n"),
        "long set without count": ("release/sim-long.log", lambda text: text.splitlines()[0] + "\n"),
        "rate verdict missing": ("release/rate.log", lambda text: text.replace("PASS dr4: all checks\n", "")),
        "rate record missing": ("release/rate/rate-dr4.md", None),
        "Murphi model without exit line": ("release/model.log", lambda text: text.replace("messages: exit", "x")),
        "four-state without result": ("release/four-state.log", lambda text: text.splitlines()[0] + "\n"),
        "flash without verdict": ("release/flash-image.log", lambda text: text.replace("matches", "has")),
        "test with a failure": ("release/test.log", lambda text: text.replace("63 passed, 0", "62 passed, 1")),
        "test without the short set": ("release/test.log", lambda text: text.replace("--list short.list", "")),
        "step table line cut": ("release/steps.tsv", lambda text: text.replace("\tmake model", "")),
    }
    for name, (path, damage) in damages.items():
        copy = Path(scratch) / "damaged"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(eth, copy)
        target = copy / path
        if damage is None:
            target.unlink()
        else:
            target.write_text(damage(target.read_text()))
        result, text = write(copy, "eth_clk")
        expect(f"damaged input refused: {name}", result.returncode == 2 and not text, result.stderr)

    # FAILED STEP
    # A failing step stops the release, and the summary names it and the steps not run.
    failed = Path(scratch) / "failed"
    shutil.copytree(eth, failed)
    rows = (failed / "release" / "steps.tsv").read_text().splitlines()
    rows = rows[:7] + [rows[7].replace("\t0\t", "\t2\t", 1)]
    (failed / "release" / "steps.tsv").write_text("\n".join(rows) + "\n")
    result, text = write(failed, "eth_clk")
    expect("failed step summary", result.returncode == 0 and "failed at netlist-smoke" in text
           and "Not run: four-state, model, flash-image." in text, result.stderr + text[-400:])

for failure in failures:
    print(f"FAIL {failure}")
print(f"test_release_summary: {'failed' if failures else 'passed'}")
sys.exit(1 if failures else 0)

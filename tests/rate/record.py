#!/usr/bin/env python3
import argparse
import re
import sys

GRANT_CEILING = 2.1           # Gb/s of payload capacity
QUEUE_BLOCKS = 1984           # free blocks of an empty queue
GROWTH_BLOCKS = 128           # 8 KiB, the queue margin of the specification
ADMIT_WORDS = 1014            # the trace buffer's admission limit

TITLES = {
    "dr6-50k": "DR-6 at 50 kHz, 446.25 us frames",
    "dr6-25k": "DR-6 at 25 kHz, K = 6, Ncp 640, 277.5 us frames",
    "dr10": "DR-10, mean parts of 75 bytes",
    "profile-mix": "Second profile, the DR-10 load on both profiles of every channel",
    "dr4": "DR-4, 4,095-minislot grants over 17 frames",
    "r1": "R-1, grants of three whole 400 us frames",
    "overload": "Overload, grants at 90% of the arrivals",
    "trace-105": "DR2-1, 105-byte one-codeword parts, 1,000 released at once",
    "trace-75": "DR2-1, 75-byte one-codeword parts, 1,008 released at once",
}

# Keys the testbench must print. A missing one fails the run.
KEYS = ("port0_frame_gbps port1_frame_gbps port0_queue_gbps port1_queue_gbps ports_frame_gbps ports_queue_gbps "
        "port0_line_use port1_line_use grant_coded_gbps grant_capacity_gbps grant_flow_gbps link_payload_gbps link_packets "
        "queue_polls queue_samples queue_poll_errors queue_peak_blocks queue_peak_bytes queue_peak_at_us "
        "queue_mean_blocks queue_peak_tenths queue_peak_early_blocks queue_peak_late_blocks port0_committed port1_committed "
        "trace_parts_captured trace_parts_lost trace_laps trace_bytes_read trace_chunks_written trace_chunks_compared "
        "trace_records_checked trace_write_failures trace_buffer_peak_words trace_buffer_peak_at_us mac_drops queue_drops pause_frames pause_frames_counted paused_us parts_released parts_model late_codewords deadline_margin_min_us "
        "deadline_margin_packet pin_bound_margin_min_us reorder_most_ahead reorder_limit parts_checked parts_off_capacity codewords_late_at_pins scoreboard_failures "
        "frames_rebuilt read_errors").split()


def parse(log):
    text = open(log).read() if log else ""
    block = re.search(r"^RATE BEGIN \S+\n(.*?)^RATE END", text, re.S | re.M)
    values = {}
    if block:
        for line in block.group(1).splitlines():
            words = line.split(None, 1)
            if len(words) == 2:
                values[words[0]] = words[1]
    result = re.search(r"^(PASS|FAIL) .*$", text, re.M)
    wall = re.search(r"^wall ([0-9.]+) s, peak memory ([0-9]+) KB", text, re.M)
    failures = re.findall(r"^  (.*)$", text[result.end():], re.M)[:5] if result else []
    return values, result.group(0) if result else None, wall, failures


def checks(values, result):
    """Each check gives its name, the figure and whether it holds."""
    number = lambda key: float(values[key])
    rows = [("testbench result", result or "none", bool(result) and result.startswith("PASS"))]
    missing = [key for key in KEYS if key not in values]
    rows.append(("summary block complete", "missing " + " ".join(missing) if missing else "all keys", not missing))
    if missing:
        return rows
    rows += [
        ("port 0 at line rate", f"{number('port0_line_use'):.5f} of the line", number("port0_line_use") >= 0.999),
        ("port 1 at line rate", f"{number('port1_line_use'):.5f} of the line", number("port1_line_use") >= 0.999),
        ("grants at 2.1 Gb/s", f"{number('grant_capacity_gbps'):.4f} Gb/s",
         2.08 <= number("grant_capacity_gbps") <= GRANT_CEILING + 0.0005),
        ("frames dropped", f"{int(number('mac_drops'))} in the MACs, {int(number('queue_drops'))} in the queue",
         number("mac_drops") == 0 and number("queue_drops") == 0),
        ("late codewords", f"{int(number('late_codewords'))} counted, {int(number('codewords_late_at_pins'))} "
         f"at the pins", number("late_codewords") == 0 and number("codewords_late_at_pins") == 0),
        ("parts off capacity", f"{int(number('parts_off_capacity'))} of {int(number('parts_checked'))}",
         number("parts_off_capacity") == 0 and number("parts_checked") > 0),
        ("scoreboard failures", values["scoreboard_failures"], number("scoreboard_failures") == 0),
        ("queue polls answered", f"{values['queue_samples']} of {values['queue_polls']}",
         number("queue_poll_errors") == 0 and number("queue_samples") >= 0.9 * number("queue_polls") > 0),
        ("queue steady", f"peak {values['queue_peak_early_blocks']} then {values['queue_peak_late_blocks']} blocks",
         number("queue_peak_late_blocks") <= number("queue_peak_early_blocks") + GROWTH_BLOCKS),
        ("register reads", f"{values['read_errors']} failed", number("read_errors") == 0),
    ]
    rows.append(("trace without loss", f"{values['trace_parts_captured']} parts captured, "
                 f"{values['trace_parts_lost']} lost, {values['trace_laps']} laps",
                 values["trace_parts_lost"] == "0" and number("trace_parts_captured") > 0))
    rows.append(("trace checked as written", f"{values['trace_chunks_written']} chunks, "
                 f"{values['trace_chunks_compared']} compared again, {values['trace_records_checked']} records, "
                 f"{values['trace_write_failures']} failures",
                 values["trace_write_failures"] == "0" and number("trace_chunks_written") > 0
                 and values["trace_chunks_compared"] == values["trace_chunks_written"]
                 and number("trace_records_checked") >= number("trace_parts_captured")))
    rows.append(("trace buffer below its admission limit", f"peak {values['trace_buffer_peak_words']} words "
                 f"at {float(values['trace_buffer_peak_at_us']):.1f} us, limit {ADMIT_WORDS}",
                 0 < number("trace_buffer_peak_words") < ADMIT_WORDS))
    rows.append(("no PAUSE", f"{values['pause_frames']} frames at the stations, {values['pause_frames_counted']} "
                 f"counted", values["pause_frames"] == "0" and values["pause_frames_counted"] == "0"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge a rate run and write its record.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--scale", default="1")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        values, result, wall, failures = parse(args.log)
        plan = dict(line.split(None, 1) for line in open(args.figures).read().splitlines() if " " in line)
    except OSError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    rows = checks(values, result)
    missed = [row for row in rows if not row[2]]
    passed = not missed if args.expect == "pass" else bool(missed) and result is not None

    # RECORD
    title = TITLES.get(args.name, args.name)
    frames = plan.get("frames", "?")
    period = float(plan.get("period_us", 0))
    lines = [f"# Rate run {args.name}: {title}", ""]
    lines.append(
        f"We ran `make rate` ({args.name}, scale {args.scale}) on commit {args.commit} in Verilator: both ports "
        f"back to back with frames of 64 to 1,522 bytes with the VLAN tag and PAUSE enabled, PHY 0 at +100 ppm, "
        f"PHY 1 and the link receiver at -100 and +100 ppm, and {frames} frames of {period:g} us on four channels, "
        f"{float(plan.get('traffic_us', 0)) / 1000:.1f} ms of traffic. The generator planned "
        f"{float(plan.get('grant_capacity_gbps', 0)):.4f} Gb/s of payload capacity in mean parts of "
        f"{float(plan.get('mean_part_bytes', 0)):,.1f} bytes against {float(plan.get('arrival_gbps', 0)):.4f} Gb/s "
        f"of arrivals, and its tightest flow is granted {float(plan.get('worst_flow_ratio', 0)):.3f} times "
        f"its arrivals.")
    lines.append("")
    if wall:
        lines.append(f"The run took {float(wall.group(1)) / 60:.1f} minutes of wall time and "
                     f"{int(wall.group(2)) // 1024} MB of memory. The testbench said:")
    else:
        lines.append("The testbench said:")
    lines += ["", "    " + (result or "no result line")] + ["    " + text for text in failures] + [""]

    lines += ["| Figure | Value |", "|---|---|"]
    shown = [
        ("Port 0 frames, Gb/s", "port0_frame_gbps"), ("Port 1 frames, Gb/s", "port1_frame_gbps"),
        ("Into the queue, both ports, Gb/s", "ports_queue_gbps"),
        ("Grant coded bits (model), Gb/s", "grant_coded_gbps"),
        ("Grant payload capacity (model), Gb/s", "grant_capacity_gbps"),
        ("Flow bytes the grants can carry (model), Gb/s", "grant_flow_gbps"),
        ("Link payload, Gb/s", "link_payload_gbps"), ("Link packets", "link_packets"),
        ("Largest queue occupancy, blocks", "queue_peak_blocks"), ("Largest queue occupancy, bytes", "queue_peak_bytes"),
        ("Mean queue occupancy, blocks", "queue_mean_blocks"),
        ("Peak in each tenth of the run, blocks", "queue_peak_tenths"),
        ("Peak in the first and second half after the fill, blocks", None),
        ("Frames committed, ports 0 and 1", None), ("Frames dropped, MACs and queue", None),
        ("Late codewords (registers)", "late_codewords"), ("Smallest margin to a deadline at the pins, us",
                                                          "deadline_margin_min_us"),
        ("Smallest margin to the derived bound at the pins, us", "pin_bound_margin_min_us"),
        ("Far end's reorder depth used, limit", None),
        ("Parts checked, off capacity", None), ("Frames rebuilt by the far end", "frames_rebuilt"),
        ("Scoreboard failures", "scoreboard_failures"),
        ("PAUSE frames at the stations (zero quanta not counted)", "pause_frames"),
        ("Time the stations were paused, us", "paused_us"),
        ("Trace parts captured, lost", None), ("Trace bytes read back", "trace_bytes_read"),
        ("Trace chunks written, compared with the records cut into chunks again", None),
        ("Trace records checked as written, failures", None),
        ("Trace buffer peak, words", "trace_buffer_peak_words"),
    ]
    for label, key in shown:
        if label.startswith("Peak in the first"):
            value = f"{values.get('queue_peak_early_blocks', '?')}, {values.get('queue_peak_late_blocks', '?')}"
        elif label.startswith("Frames committed"):
            value = f"{values.get('port0_committed', '?')}, {values.get('port1_committed', '?')}"
        elif label.startswith("Frames dropped"):
            value = f"{values.get('mac_drops', '?')}, {values.get('queue_drops', '?')}"
        elif label.startswith("Far end's reorder"):
            value = f"{values.get('reorder_most_ahead', '?')}, {values.get('reorder_limit', '?')}"
        elif label.startswith("Trace parts"):
            value = f"{values.get('trace_parts_captured', '?')}, {values.get('trace_parts_lost', '?')}"
        elif label.startswith("Trace chunks written"):
            value = f"{values.get('trace_chunks_written', '?')}, {values.get('trace_chunks_compared', '?')}"
        elif label.startswith("Trace records checked"):
            value = f"{values.get('trace_records_checked', '?')}, {values.get('trace_write_failures', '?')}"
        elif label.startswith("Parts checked"):
            value = f"{values.get('parts_checked', '?')}, {values.get('parts_off_capacity', '?')}"
        else:
            value = values.get(key, "missing")
        lines.append(f"| {label} | {value} |")
    lines.append("")

    lines += ["| Check | Figure | Holds |", "|---|---|---|"]
    lines += [f"| {name} | {figure} | {'yes' if holds else 'no'} |" for name, figure, holds in rows]
    lines.append("")
    if args.expect == "fail":
        lines.append("This run must fail: its grants carry less than the ports deliver. "
                     + ("It failed as it must, on " + ", ".join(row[0] for row in missed) + "."
                        if passed else "It did not fail, so the checks are blind to queue growth."))
    elif missed:
        lines.append("The run missed on " + ", ".join(row[0] for row in missed) + ".")
    else:
        lines.append("Every check held.")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    status = "PASS" if passed else "FAIL"
    detail = "as expected" if args.expect == "fail" and passed else ", ".join(row[0] for row in missed) or "all checks"
    print(f"{status} {args.name}: {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

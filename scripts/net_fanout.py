#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_margins import Failure, Sdf, clock_name, ns  # noqa: E402


def unit(instance, depth):
    return ".".join(instance.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--clock", default="eth_clk")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    try:
        sdf = Sdf(args.sdf)
    except (OSError, Failure) as error:
        print(f"FAIL net_fanout: {error}")
        return 1

    # CLOCK OF EACH CELL
    clocks = {}
    for instance, kind in sdf.kinds.items():
        for pin in ("CLK", "CLKA", "CLKB", "WCK"):
            sources = sdf.into.get(f"{instance}/{pin}")
            if sources:
                clocks[instance] = clock_name(sources[0][0])
                break

    # NETS
    # A net belongs to the clock of its driver, or of its sinks when a LUT
    # drives it.
    rows = []
    for source, sinks in sdf.out.items():
        driver = source.rsplit("/", 1)[0]
        if driver.startswith("$gbuf$") or sdf.kinds.get(driver) == "DCCA":
            continue
        sink_cells = [sink.rsplit("/", 1)[0] for sink, _, _ in sinks]
        clock = clocks.get(driver)
        if clock is None:
            counted = collections.Counter(clocks.get(cell) for cell in sink_cells if clocks.get(cell))
            clock = counted.most_common(1)[0][0] if counted else None
        if clock != args.clock:
            continue
        pins = collections.Counter(sink.rsplit("/", 1)[1] for sink, _, _ in sinks)
        units = collections.Counter(unit(cell, args.depth) for cell in sink_cells)
        worst = max(most for _, _, most in sinks)
        rows.append((len(sinks), worst, source, pins, units))

    if not rows:
        print(f"FAIL net_fanout: no net of {args.clock}")
        return 1

    def show(title, ordered):
        print(title)
        print(f"{'fanout':>6} {'ns':>6}  driver / sink pins / units reached")
        for fanout, worst, source, pins, units in ordered[:args.top]:
            pin_text = " ".join(f"{pin}:{count}" for pin, count in pins.most_common(4))
            unit_text = " ".join(f"{name}:{count}" for name, count in units.most_common(4))
            print(f"{fanout:>6} {ns(worst):>6}  {source}")
            print(f"{'':>14}{pin_text}  |  {unit_text}")
        print()

    show(f"LARGEST FANOUT ({args.clock})", sorted(rows, key=lambda row: -row[0]))
    show(f"LONGEST ROUTED DELAY ({args.clock})", sorted(rows, key=lambda row: -row[1]))
    print(f"{len(rows)} nets of {args.clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

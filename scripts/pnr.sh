#!/usr/bin/env bash
# Place and route the synthesized top on one seed, then report each clock.
# usage: scripts/pnr.sh BUILD SEED
set -u
build=$1
seed=$2
out=$build/pnr-$seed
mkdir -p "$out"

# The shell units are held beside their banks by scripts/regions.py, which
# prints what it constrained on standard output.
# A placement that has not finished in PNR_TIMEOUT seconds (45 minutes unless
# set) is stopped: one seed's simulated annealing refinement has been seen to
# stop making progress, and a release run must not wait on it for ever.
# Router1 routes here because router2 came within a few wires of a legal
# routing on this design and then diverged, on most seeds.
timeout "${PNR_TIMEOUT:-2700}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$build/synth/top.json" --lpf constraints/top.lpf \
  --pre-place scripts/regions.py \
  --placer static --router router1 --seed "$seed" \
  --textcfg "$out/top.config" --report "$out/report.json" --write "$out/routed.json" \
  --sdf "$out/top.sdf" \
  --log "$out/nextpnr.log" > "$out/stdout.log" 2>&1
status=$?
[ $status -eq 124 ] && { echo "pnr seed $seed: nextpnr stopped after ${PNR_TIMEOUT:-2700} s"; tail -2 "$out/nextpnr.log"; exit 1; }
grep "^region " "$out/stdout.log" || { echo "pnr seed $seed: no region report, nextpnr exit $status"; exit 1; }

# A timing miss makes nextpnr exit non-zero after writing its report, so the
# figures are printed first and the status is returned afterwards.
[ -f "$out/report.json" ] || { echo "pnr seed $seed: no report, nextpnr exit $status"; exit 1; }
python3 scripts/timing.py "$out/report.json" --log="$out/nextpnr.log" || exit 1

# A failed delay check is reported and the other checks still run, so every
# seed leaves its complete set of results.
checks=0
python3 scripts/crossing_delays.py "$out/top.sdf" > "$out/crossings.txt" \
  || { cat "$out/crossings.txt"; echo "pnr seed $seed: crossing delays failed"; checks=1; }
tail -1 "$out/crossings.txt"
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" || exit 1
python3 scripts/net_fanout.py "$out/top.sdf" --clock eth_clk > "$out/fanout.txt" || exit 1
grep -A1 "Critical path report" "$out/nextpnr.log" > /dev/null || { echo "pnr seed $seed: no critical path section"; exit 1; }
python3 scripts/routed_margins.py "$out/top.sdf" "$out/routed.json" > "$out/margins.txt" \
  || { grep FAIL "$out/margins.txt"; echo "pnr seed $seed: routed margins failed"; checks=1; }
tail -1 "$out/margins.txt"
echo "pnr seed $seed: nextpnr exit $status"
[ $checks -eq 0 ] || exit 1
exit $status

#!/usr/bin/env bash
# Elaborates the top level's RTL with yosys, runs it in Icarus with X kept and
# requires that no control output is unknown once reset has ended.
# usage: tests/four_state/run.sh BUILD
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/four-state}
timeout=${TIMEOUT:-3600}
mkdir -p "$build"
cd "$root"

# ELABORATION
FOUR_STATE_BUILD=$build yosys -q -l "$build/yosys.log" -c scripts/four_state.tcl > /dev/null 2>&1 \
  || { tail -5 "$build/yosys.log"; echo "FAIL four_state: elaboration failed"; exit 1; }

# COMPILE
# The USRMCLK model of tb/primitives shows its pin through a package, which
# Icarus cannot assign, so a bare cell stands in for it.
primitives=$(ls tb/primitives/*.sv | grep -v '/USRMCLK\.sv$')
iverilog -g2012 -o "$build/four_state.vvp" -s four_state $primitives "$here/USRMCLK.v" \
  "$build/top.v" "$here/four_state.sv" > "$build/iverilog.log" 2>&1 \
  || { tail -20 "$build/iverilog.log"; echo "FAIL four_state: Icarus could not compile the design"; exit 1; }

# RUN
start=$(date +%s)
timeout "$timeout" vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(unknown|reset ended)' "$build/run.log"
result=$(grep -m1 -E '^(PASS|FAIL) four_state' "$build/run.log")
if [ $status -eq 124 ]; then
  result="FAIL four_state: timed out after $timeout s"
elif [ -z "$result" ]; then
  result="FAIL four_state: vvp exited with status $status and no result"
elif [ $status -ne 0 ]; then
  result="FAIL four_state: vvp exited with status $status"
fi
echo "$result ($seconds s)"
[[ $result == PASS* ]]

#!/usr/bin/env bash
# Usage: tb/run.sh [--coverage | --netlist] --short | --long | --list <file> | --case <file> [testbench arguments]
set -u
cd "$(dirname "$0")"
root=$(cd .. && pwd)
build=${BUILD:-$root/build/tb}
jobs=${JOBS:-4}
timeout=${TIMEOUT:-900}
make_flags=()

# ARGUMENTS
entries=()
while [ $# -gt 0 ]; do
  case "$1" in
    --short) list=short.list ;;
    --long) list=long.list ;;
    --list) shift; list=$1 ;;
    --coverage) make_flags+=(COVERAGE=1) ;;
    --netlist) make_flags+=(NETLIST=1) ;;
    --case)
      shift
      entries+=("$*")
      set --
      break ;;
    *) echo "unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
if [ -n "${list:-}" ]; then
  while IFS= read -r line; do
    line=${line%%#*}
    [ -n "${line// }" ] && entries+=("$line")
  done < "$list"
fi
if [ ${#entries[@]} -eq 0 ]; then
  echo "usage: tb/run.sh --short | --long | --list <file> | --case <file> [arguments]" >&2
  exit 2
fi

# BUILD
make -s BUILD="$build" "${make_flags[@]}" binary || { echo "0 passed, ${#entries[@]} failed"; exit 1; }
logs=$build/logs
if [[ " ${make_flags[*]} " == *" COVERAGE=1 "* ]]; then
  binary=$build/coverage-obj/testbench
  mkdir -p "$build/coverage"
elif [[ " ${make_flags[*]} " == *" NETLIST=1 "* ]]; then
  binary=$build/netlist-obj/testbench
  logs=$build/netlist-logs
else
  binary=$build/obj/testbench
fi
mkdir -p "$logs"

# CASES
# Each entry is a case file, its arguments, and "expect-fail" for a case whose
# damage the scoreboard must catch, or "expect-fail=<text>" where the first
# failure must also contain that text, which names the check that must catch it.
run_one() {
  local index=$1 entry=$2
  local words=($entry) case_file args=() expect=pass catch= name
  case_file=${words[0]}
  for word in "${words[@]:1}"; do
    case "$word" in
      expect-fail) expect=fail ;;
      expect-fail=*) expect=fail; catch=${word#expect-fail=} ;;
      *) args+=("$word") ;;
    esac
  done
  name=$(basename "$case_file" .case)
  [ $expect = fail ] && name=$name-damaged
  [ -f "$case_file" ] || case_file=$root/$case_file
  local log=$logs/$name.log result
  local coverage=()
  [[ $binary == */coverage-obj/* ]] && coverage=("+coverage=$build/coverage/$name.dat")
  timeout "$timeout" "$binary" --case "$case_file" --name "$name" "${args[@]}" "${coverage[@]}" > "$log" 2>&1
  local status=$?
  result=$(grep -m1 -E '^(PASS|FAIL) ' "$log")
  if [ $status -eq 124 ]; then
    result="FAIL $name: timed out after $timeout s"
  elif [ -z "$result" ]; then
    result="FAIL $name: testbench exited with status $status and no result"
  elif [ $status -ne 0 ] && [[ $result == PASS* ]]; then
    result="FAIL $name: testbench exited with status $status"
  fi
  if [ $expect = fail ]; then
    if [[ $result == PASS* ]]; then
      result="FAIL $name: the damaged payload went unnoticed"
    elif [ $status -eq 1 ] && [ -n "$catch" ] && [[ $result != *"$catch"* ]]; then
      result="FAIL $name: not caught by the check that names $catch (${result#FAIL $name: })"
    elif [ $status -eq 1 ]; then
      result="PASS $name: caught (${result#FAIL $name: })"
    fi
  fi
  echo "$result" > "$logs/result.$index"
}

rm -f "$logs"/result.*
running=0
for index in "${!entries[@]}"; do
  run_one "$index" "${entries[$index]}" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# REPORT
passed=0
failed=0
for index in "${!entries[@]}"; do
  line=$(cat "$logs/result.$index" 2>/dev/null || echo "FAIL ${entries[$index]}: no result")
  echo "$line"
  if [[ $line == PASS* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

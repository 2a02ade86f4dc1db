#!/bin/bash
set -e

if [ $# -lt 3 ]; then
  echo "usage: scripts/ooc.sh OUT TOP FILE..." >&2
  exit 2
fi

out=$1
top=$2
shift 2
mkdir -p "$out"

# An out-of-context run has no I/O cells, so registers meant for them stay in the fabric.
yosys -q -l "$out/synth.log" -p "read_slang $* --top $top; synth_ecp5 -nowidelut -top $top; setattr -unset syn_useioff a:syn_useioff; write_json $out/$top.json; tee -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq "${FREQ:-66.7}" --seed "${SEED:-1}" \
  --json "$out/$top.json" --report "$out/report.json" -l "$out/pnr.log"

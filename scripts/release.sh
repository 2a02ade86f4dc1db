#!/usr/bin/env bash
# The release runs in order from an empty build folder, with their summary in runs/release-<commit>.md.
# usage: scripts/release.sh  (SEED, JOBS, WAIVE, FORCE, DRY_RUN and STEPS from the environment)
set -u
cd "$(dirname "$0")/.."
seed=${SEED:-2}
jobs=${JOBS:-12}
waive=${WAIVE:-}
build=build
record=$build/release
all_steps="test seeds rate rate-drift sim-long coverage netlist-smoke four-state model flash-image"
steps=${STEPS:-$all_steps}

# The steps take the committed seed only where their commands name it. Left
# in the environment, SEED also set the seed of the unit testbenches under
# make test, unlike CI, and a planted fault that the channel pipeline bench
# catches with its own seed 1 went uncaught with seed 2.
unset SEED

for step in $steps; do
  [[ " $all_steps " == *" $step "* ]] || { echo "release: no step $step (steps: $all_steps)"; exit 1; }
done

# CHECKOUT
commit=$(git rev-parse --short HEAD) || exit 1
label=$commit
if [ -n "$(git status --porcelain)" ]; then
  if [ -z "${FORCE:-}" ]; then
    git status --short
    echo "release: the checkout has local changes, commit them or give FORCE=1"
    exit 1
  fi
  label="$commit plus local changes"
fi
python3 scripts/release_summary.py waiver --waive "$waive" || exit 1

commands() {
  case $1 in
    test)          echo "make test JOBS=$jobs" ;;
    seeds)         echo "make seeds" ;;
    rate)          echo "make rate JOBS=$jobs RECORDS=$record/rate" ;;
    rate-drift)    echo "make rate-drift JOBS=$jobs" ;;
    sim-long)      echo "make sim-long JOBS=$jobs" ;;
    coverage)      echo "make coverage JOBS=$jobs" ;;
    netlist-smoke) echo "make netlist-smoke" ;;
    four-state)    echo "make four-state" ;;
    model)         echo "make model" ;;
    flash-image)   echo "make flash-image SEED=$seed" ;;
  esac
}

if [ -n "${DRY_RUN:-}" ]; then
  echo "release of $label, seed $seed${waive:+, waiving $waive}"
  echo "find $build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +"
  for step in $steps; do
    commands "$step"
    [ "$step" = seeds ] && echo "python3 scripts/release_summary.py seeds --build $build --seed $seed --waive '$waive'"
  done
  exit 0
fi

# EMPTY BUILD FOLDER
# build/ may be a link to a cache folder, so its contents go and the link stays.
mkdir -p "$build"
find "$build/" -mindepth 1 -maxdepth 1 -exec rm -rf {} +
mkdir -p "$record/rate"
printf 'step\tstatus\tseconds\tcommand\n' > "$record/steps.tsv"

# SUMMARY
# A subset of the steps is no release, so its summary stays in the build folder.
summary=runs/release-$commit.md
[ "$steps" = "$all_steps" ] || summary=$record/summary.md
summarize() {
  python3 scripts/release_summary.py write --build "$build" --seed "$seed" --waive "$waive" \
    --commit "$label" --steps "$steps" --out "$summary" || { echo "release: no summary written"; return 1; }
  echo "release: summary in $summary"
}

# STEPS
# A step's status is its command's, except for the seeds, whose bar is judged
# on the routed results because a seed that misses timing fails make seeds.
for step in $steps; do
  command=$(commands "$step")
  echo "release: $step: $command"
  start=$(date +%s)
  $command 2>&1 | tee "$record/$step.log"
  status=${PIPESTATUS[0]}
  if [ "$step" = seeds ]; then
    echo "make seeds exit $status" >> "$record/seeds.log"
    python3 scripts/release_summary.py seeds --build "$build" --seed "$seed" --waive "$waive" \
      2>&1 | tee "$record/seeds-bar.log"
    status=${PIPESTATUS[0]}
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%s\t%s\t%s\t%s\n' "$step" "$status" "$seconds" "$command" >> "$record/steps.tsv"
  echo "release: $step: exit $status after $seconds s"
  if [ "$status" -ne 0 ]; then
    summarize
    echo "release: failed at $step"
    exit 1
  fi
done

summarize || exit 1
[ "$steps" = "$all_steps" ] || echo "release: only $steps run, which is no release"

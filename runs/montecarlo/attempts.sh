#!/usr/bin/env bash
# Sweeps and studies behind the default settings, chosen on the tuning seed (101)
set -euo pipefail
mc=${MC:-build/montecarlo/montecarlo}
study=${STUDY:-build/montecarlo/edge_study}
window=${WINDOW:-141}
out=${OUT:-build/montecarlo/attempts_w$window}
threads=${THREADS:-6}
steps=" ${*:-window threshold edge margin guard} "
for step in $steps; do
  case $step in
    window | threshold | edge | margin | guard) ;;
    *) echo "attempts: unknown step $step" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# Exit 1 only says that a bar was missed, which is expected in a sweep
run() {
  local file=$1
  shift
  local status=0
  "$mc" --window "$window" --threads "$threads" "$@" > "$out/$file" 2>/dev/null || status=$?
  if [ "$status" -gt 1 ]; then
    echo "attempts: $file failed with status $status" >&2
    exit 1
  fi
}

# Energy window: threshold sweep from the taps, 15,000 noise subframes and 1500 accesses per profile
if [[ $steps == *" window "* ]]; then
  for energy_window in 4 5 6 7 8 10 12; do
    run "window_$energy_window.txt" --seed 101 --sweep --only noise,case1,case3 --scale 0.15 \
      --set energy_window=$energy_window
  done
fi

# Threshold: the grid step nearest 3.5e-4 in the sweep and its neighbours, each judged on the worst
# single code, the reports after a reset, rejoin or noise step, and the ghosts beside an access
if [[ $steps == *" threshold "* ]]; then
  for threshold in ${THRESHOLDS:-3200 3264 3328}; do
    run "threshold_$threshold.txt" --seed 101 --only noise,case1,case3,reset,rejoin,noise-step \
      --set threshold=$threshold
  done
fi

# Leading edge: profiles of every accepted access at -12 dB on the tuning seed, a held-out seed and
# a second code bank, then every estimator with its offset calibrated on the tuning seed
if [[ $steps == *" edge "* ]]; then
  run edge_tuning.txt --seed 101 --only case1,case3 --dump "$out/tuning.dump"
  run edge_held_out.txt --seed 202 --only case1,case3 --dump "$out/held_out.dump"
  run edge_bank2.txt --seed 303 --code-seed 2 --only case1,case3 --dump "$out/bank2.dump"
  "$study" "$out/tuning.dump" "$out/held_out.dump" "$out/bank2.dump" > "$out/edge_study.txt"
fi

nearfar=nearfar-12,nearfar-9,nearfar-6,nearfar-3,nearfar+0,nearfar+3,nearfar+6,nearfar+10
pairs=pair-case1+10-6,pair-case1+10-9,pair-case1+10-12,pair-case3+10-6,pair-case3+10-9,pair-case3+10-12
pairs=$pairs,pair-case1-12-0,pair-case3-12-0,pair-case3-12-3

# Leakage margin against the ghosts beside one access and the weaker of two accesses, then
# two arrivals on one code at +10 dB with 5,000 pairs per margin
if [[ $steps == *" margin "* ]]; then
  for margin in 0.8 1.0 1.5; do
    run "margin_$margin.txt" --seed 101 --only "$nearfar,$pairs" --set leakage_margin=$margin
  done
  for margin in 0.8 1.0; do
    run "same_margin_$margin.txt" --seed 101 --scale 10 --only same-case1+10-0,same-case3+10-0 \
      --set leakage_margin=$margin
  done
fi

# The former guard alone (LEAKAGE_RATIO 80, no bound) on the same trials
if [[ $steps == *" guard "* ]]; then
  run guard_ratio80.txt --seed 101 --only "$nearfar,$pairs" --set leakage_ratio=80 --set leakage_margin=0
fi

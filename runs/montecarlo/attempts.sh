#!/usr/bin/env bash
# Sweeps and studies behind the default settings
set -euo pipefail
mc=${MC:-build/montecarlo/montecarlo}
study=${STUDY:-build/montecarlo/edge_study}
out=${OUT:-build/montecarlo/attempts}
threads=${THREADS:-6}
mkdir -p "$out"

# Exit 1 only says that a bar was missed, which is expected in a sweep
run() {
  local file=$1
  shift
  local status=0
  "$mc" --threads "$threads" "$@" > "$out/$file" 2>/dev/null || status=$?
  if [ "$status" -gt 1 ]; then
    echo "attempts: $file failed with status $status" >&2
    exit 1
  fi
}

# Energy window: threshold sweep from the taps, 15,000 noise subframes and 1500 accesses per profile
for window in 4 5 6 7 8 10 12; do
  run "window_$window.txt" --sweep --only noise,case1,case3 --scale 0.15 --set energy_window=$window
done

# Leading edge: profiles of every accepted access at -12 dB on the tuning seed, a held-out seed and
# a second code bank, then every estimator with its offset calibrated on the tuning seed
run edge_tuning.txt --seed 101 --only case1,case3 --dump "$out/tuning.dump"
run edge_held_out.txt --seed 202 --only case1,case3 --dump "$out/held_out.dump"
run edge_bank2.txt --seed 303 --code-seed 2 --only case1,case3 --dump "$out/bank2.dump"
"$study" "$out/tuning.dump" "$out/held_out.dump" "$out/bank2.dump" > "$out/edge_study.txt"

# Leakage margin against the ghosts beside one access and the weaker of two accesses
nearfar=nearfar-12,nearfar-9,nearfar-6,nearfar-3,nearfar+0,nearfar+3,nearfar+6,nearfar+10
pairs=pair-case1+10-6,pair-case1+10-9,pair-case1+10-12,pair-case3+10-6,pair-case3+10-9,pair-case3+10-12
pairs=$pairs,pair-case1-12-0,pair-case3-12-0,pair-case3-12-3
for margin in 0.8 1.0 1.5; do
  run "margin_$margin.txt" --seed 101 --only "$nearfar,$pairs" --set leakage_margin=$margin
done

# The former guard alone (LEAKAGE_RATIO 80, no bound) on the same trials
run guard_ratio80.txt --seed 101 --only "$nearfar,$pairs" --set leakage_ratio=80 --set leakage_margin=0

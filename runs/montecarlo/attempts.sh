#!/usr/bin/env bash
# Sweeps and studies behind the default settings, chosen on the tuning seed (101)
set -euo pipefail
mc=${MC:-build/montecarlo/montecarlo}
study=${STUDY:-build/montecarlo/edge_study}
window=${WINDOW:-141}
out=${OUT:-build/montecarlo/attempts_w$window}
threads=${THREADS:-6}
steps=" ${*:-window threshold edge margin guard floor pairs busy busy-threshold fall} "
for step in $steps; do
  case $step in
    window | threshold | edge | margin | guard | floor | pairs | busy | busy-threshold | fall) ;;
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

# Release 2.0's guard and floor as settings of the resolver
release2="--set bounds=code --set excess_windows=1 --set guard_share=256 --set floor_mode=0 --set floor_fall=0"
release2="$release2 --set multipath_window=32"

# Floor: level taps after a +10 dB access and during a +6 dB noise step, with release 2.0's rule
# and with the floor following the smaller of two levels
if [[ $steps == *" floor "* ]]; then
  only=case1,case3,after-case1,after-case3,noise-step
  run floor_release2.txt --seed 101 --scale 0.25 --only $only $release2 --levels "$out/levels_release2.txt"
  run floor_mode1.txt --seed 101 --scale 0.25 --only $only $release2 --set floor_mode=1 \
    --levels "$out/levels_mode1.txt"
fi

# Pair bounds of both code banks and the nominal limits of each guard beside one, two and seven
if [[ $steps == *" pairs "* ]]; then
  "${GUARD_STUDY:-build/montecarlo/guard_study}" > "$out/guard_study.txt"
fi

# Guard: unbinned pair bounds summed (share 256) or largest term (share 0 and 64, and at lower
# margins), then lag-binned bounds over GUARD_SHARE and the host margin, then R at the chosen point.
# The 16-position bins of the first binned attempt need a build with kBoundBinShift 4 and 32 bins,
# so this step runs the 8-position bins of the chosen design only.
busy=triple-case1+10-9,triple-case3+10-9,triple-case1+10-6,triple-case3+10-6,pair-case1+10-0,pair-case3+10-0
busy=$busy,same-case1+10-0,same-case3+10-0,case2+10,nearfar+10,pair-case1+10-9,pair-case3+10-9
if [[ $steps == *" busy "* ]]; then
  for share in 256 64 0; do
    run "busy_unbinned_$share.txt" --seed 101 --only "$busy" --set binned=0 --set guard_share=$share \
      --set leakage_margin=1.0
  done
  for point in 0:0.8 0:0.6; do
    run "busy_unbinned_${point/:/_}.txt" --seed 101 --only "$busy" --set binned=0 \
      --set guard_share=${point%:*} --set leakage_margin=${point#*:}
  done
  for point in 128:0.9 160:0.9 176:0.9 192:0.9 256:0.9 192:1.0 256:1.0; do
    run "busy_${point/:/_}.txt" --seed 101 --only "$busy" --set guard_share=${point%:*} \
      --set leakage_margin=${point#*:}
  done
  for windows in 1 2 4; do
    run "busy_windows_$windows.txt" --seed 101 --only "$busy" --set excess_windows=$windows
  done
fi

# Threshold at the chosen guard: noise alone, the reports after each event, lone and eight accesses
if [[ $steps == *" busy-threshold "* ]]; then
  run busy_threshold_3264.txt --seed 101 \
    --only noise,case1,case3,reset,rejoin,noise-step,after-case1,after-case3,eight-case1+0,eight-case3+0
fi

# Floor jump: level taps around the end of a 16-subframe noise step and of four strong accesses,
# without the jump and at the share of the first proposal, then 256 L / F on steady noise without
# the jump, then the rows after both events at each candidate share. The share is the largest
# candidate that lies at least 16/256 below the smallest ratio of steady noise.
if [[ $steps == *" fall "* ]]; then
  for share in 0 192; do
    run "fall_taps_$share.txt" --seed 101 --scale 0.005 --only step-case1,run-case1,noise-step \
      --set floor_fall=$share --levels "$out/fall_levels_$share.txt"
  done
  "${FLOOR_STUDY:-build/montecarlo/floor_study}" "$out/fall_levels_0.txt" "$out/fall_levels_192.txt" \
    > "$out/floor_study.txt"
  run fall_noise_0.txt --seed 101 --scale 0.5 --only noise --set floor_fall=0
  for share in ${FALL_SHARES:-0 160 192}; do
    run "fall_events_$share.txt" --seed 101 --scale 0.25 \
      --only case1,case3,noise-step,step-case1,step-case3,run-case1,run-case3 --set floor_fall=$share
  done
fi

#!/usr/bin/env bash
# Energy window and timing fraction sweeps behind the default settings
set -euo pipefail
mc=${MC:-build/montecarlo/montecarlo}
out=${OUT:-build/montecarlo/attempts}
threads=${THREADS:-12}
mkdir -p "$out"

# Exit 1 only says that a bar was missed, which is expected in a sweep. A calibration run with
# the offset at zero also fails its own offset check (exit 3), so it passes a higher limit.
run() {
  local limit=1
  if [ "$1" = --calibration ]; then
    limit=3
    shift
  fi
  local file=$1
  shift
  local status=0
  "$mc" --threads "$threads" "$@" > "$out/$file" 2>/dev/null || status=$?
  if [ "$status" -gt "$limit" ]; then
    echo "attempts: $file failed with status $status" >&2
    exit 1
  fi
}

# Energy window: threshold sweep from the taps, 3000 noise subframes and 1500 accesses per profile
for window in 4 5 6 7 8 10 12; do
  run "window_$window.txt" --sweep --only noise,case1,case3 --scale 0.15 --set energy_window=$window
done

# Timing fraction: the noise-free offset first, then Case 1 and Case 3 at -12 dB
for fraction in 96 128 160 176 192 208; do
  run --calibration "offset_$fraction.txt" --only calibrate-flat --scale 0.5 --set timing_fraction=$fraction \
    --set timing_offset=0
  offset=$(awk '/timing error mean/ { sub(",", "", $4); print $4 }' "$out/offset_$fraction.txt")
  test -n "$offset"
  run "fraction_$fraction.txt" --only case1,case3 --scale 0.2 --set timing_fraction=$fraction \
    --set timing_offset="$offset"
done

# Timing offset centred on the noisy Case 3 error instead of the noise-free one
run offset_centred.txt --only case1,case3 --scale 0.2 --set timing_offset=-3.45

# Offset at the sensitivity level, on another seed: the mean error of Case 1 and Case 3 at -12 dB,
# then the chosen offset and its neighbours on the same seed
run offset_seed7.txt --seed 7 --only case1,case3 --scale 0.2 --set timing_offset=-3.10
for offset in -3.30 -3.43 -3.55 -3.70; do
  run "offset_seed7_$offset.txt" --seed 7 --only case1,case3 --scale 0.3 --set timing_offset=$offset
done

# First settings, for the before-and-after table
run baseline.txt --only noise,case1,case3 --scale 0.3 --set threshold=4352 --set energy_window=8 \
  --set timing_fraction=128 --set timing_offset=-3.77 --set leakage_ratio=40

# Leakage ratio and collision ratio against the ghosts beside one access
for setting in leakage_ratio=40 leakage_ratio=64 leakage_ratio=96 collision_ratio=128 collision_ratio=192; do
  run "nearfar_${setting/=/_}.txt" --scale 0.6 --set "$setting" \
    --only nearfar-9,nearfar-6,nearfar-3,nearfar+0,nearfar+3,nearfar+10
done

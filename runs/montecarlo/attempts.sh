#!/usr/bin/env bash
# Energy window and timing fraction sweeps behind the default settings
set -euo pipefail
mc=${MC:-build/montecarlo/montecarlo}
out=${OUT:-build/montecarlo/attempts}
threads=${THREADS:-12}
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

# Energy window: threshold sweep from the taps, 3000 noise subframes and 1500 accesses per profile
for window in 4 5 6 7 8 10 12; do
  run "window_$window.txt" --sweep --only noise,case1,case3 --scale 0.15 --set energy_window=$window
done

# Timing fraction: the noise-free offset first, then Case 1 and Case 3 at -12 dB
for fraction in 96 128 160 176 192 208; do
  run "offset_$fraction.txt" --only calibrate-flat --scale 0.5 --set timing_fraction=$fraction \
    --set timing_offset=0
  offset=$(awk '/timing error mean/ { sub(",", "", $4); print $4 }' "$out/offset_$fraction.txt")
  test -n "$offset"
  run "fraction_$fraction.txt" --only case1,case3 --scale 0.2 --set timing_fraction=$fraction \
    --set timing_offset="$offset"
done

# Timing offset centred on the noisy Case 3 error instead of the noise-free one
run offset_centred.txt --only case1,case3 --scale 0.2 --set timing_offset=-3.45

# First settings, for the before-and-after table
run baseline.txt --only noise,case1,case3 --scale 0.3 --set threshold=4352 --set energy_window=8 \
  --set timing_fraction=128 --set timing_offset=-3.77 --set leakage_ratio=40

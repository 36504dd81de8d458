#!/bin/bash
# ------------------------------------------------------------------------------------------------
# run_layouts.sh : lane testbench on the first-sweep layouts (section Lane scheduling, D stage)
# ------------------------------------------------------------------------------------------------
# Runs tb/lane/run.sh on the dense, relink, last, overflow and edge_rows layouts of
# make_vectors.py (96 lines, two jobs) and fails when any run fails; each run's checks include
# the records against the bit-exact model and the layout's checks file (D lead, sweep count).
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
runs=("--keypoints 240 --layout dense"
      "--keypoints 128 --layout relink"
      "--keypoints 240 --layout last"
      "--keypoints 240 --layout overflow"
      "--keypoints 84 --layout edge_rows")
failed=0
for args in "${runs[@]}"; do
  echo "== run.sh --lines 96 --jobs 2 $args"
  # shellcheck disable=SC2086
  if output=$(bash "$root/tb/lane/run.sh" --lines 96 --jobs 2 $args 2>&1); then
    status=0
  else
    status=1
  fi
  grep -E '^(FAIL|job [0-9]+ timing|job [0-9]+: [0-9]+ sweeps|[0-9]+ passed, [0-9]+ failed$)' \
    <<< "$output"
  if [ "$status" -ne 0 ]; then
    echo "FAIL run.sh --lines 96 --jobs 2 $args"
    failed=$((failed + 1))
  fi
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]

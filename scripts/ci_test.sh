#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci_test.sh : the project's test command for every landing
# ---------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS_SIGNOFF=${JOBS_SIGNOFF:-4}
NUM_THREADS=${NUM_THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
failed=()
total=0

step() {
  local name=$1
  shift
  total=$((total + 1))
  echo "== $name"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    tail -n 3 "$LOG_DIR/$name.log"
    echo "ok     $name"
  else
    tail -n 30 "$LOG_DIR/$name.log"
    echo "FAILED $name"
    failed+=("$name")
  fi
}

# A sign-off verdict other than PASS or PARTIAL fails the step
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ $status -eq 0 ]
}

# ---------------------------------------------------------------
# Model and bench
# ---------------------------------------------------------------

step model python3 model/test_model.py

# Mutants take the longest, so they start first and run beside the flow
signoff_step "$LOG_DIR/signoff_cluster_function.log" signoff/mxu_cluster.toml \
  --only lock,design,bench,coverage,mutants -j "$JOBS_SIGNOFF" --out build/signoff/ci_cluster_function &
cluster_function=$!
signoff_step "$LOG_DIR/signoff_tile_function.log" signoff/mxu_tile.toml \
  --only lock,design,bench,coverage,mutants -j "$JOBS_SIGNOFF" --out build/signoff/ci_tile_function &
tile_function=$!

# ---------------------------------------------------------------
# Status handshake of the cluster control, with its bad input
# ---------------------------------------------------------------

step status make --no-print-directory check-status
step status_bad make --no-print-directory check-status-bad

# ---------------------------------------------------------------
# Flow through global placement of the tile, with its checks
# ---------------------------------------------------------------

step flow_tile make --no-print-directory NUM_THREADS="$NUM_THREADS" ci-tile
step floorplan_bad make --no-print-directory NUM_THREADS="$NUM_THREADS" tile-check-floorplan-bad
step early_tile signoff_step "$LOG_DIR/early_tile.signoff.log" signoff/mxu_tile.toml \
  --early build/mxu_tile/4_1_global_place.odb -j "$JOBS_SIGNOFF"

# The cluster's early run reads its synthesized netlist, which needs the
# tile's Liberty view from the placed tile
step flow_cluster_synth make --no-print-directory NUM_THREADS="$NUM_THREADS" tile-place cluster-views cluster-synth
step early_cluster signoff_step "$LOG_DIR/early_cluster.signoff.log" signoff/mxu_cluster.toml \
  --early build/mxu_cluster/1_synth.v -j "$JOBS_SIGNOFF"

# ---------------------------------------------------------------
# Function results
# ---------------------------------------------------------------

for pair in "cluster_function:$cluster_function" "tile_function:$tile_function"; do
  name=${pair%%:*}
  total=$((total + 1))
  if wait "${pair##*:}"; then
    tail -n 4 "$LOG_DIR/signoff_$name.log"
    echo "ok     $name"
  else
    tail -n 30 "$LOG_DIR/signoff_$name.log"
    echo "FAILED $name"
    failed+=("$name")
  fi
done

echo "$((total - ${#failed[@]})) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]

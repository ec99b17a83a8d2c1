#!/usr/bin/env bash
# ---------------------------------------------------------------
# handoff_check.sh : every step of the hand-off check, two at a time
# ---------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

TILE_DIR=${TILE_DIR:-build/mxu_tile}
CLUSTER_DIR=${CLUSTER_DIR:-build/mxu_cluster}
# The tile's timing views that the cluster is timed with: the in-context
# hand-off views
TILE_LIB_DIR=${TILE_LIB_DIR:-$TILE_DIR/handoff}
SDC_DIR=${SDC_DIR:-$CLUSTER_DIR/views}
OUT=${HANDOFF_OUT:-build/handoff}
CLUSTER_LEF=${CLUSTER_LEF:-$CLUSTER_DIR/views/mxu_cluster.lef}
TILE_LEF=${TILE_LEF:-$TILE_DIR/views/mxu_tile.lef}
STEPS=${HANDOFF_STEPS:-timing views compare}
OPENROAD="openroad -no_init -no_splash -exit -threads 1"
STA="sta -no_init -no_splash -exit -threads 1"
mkdir -p "$OUT"

# Exit code of each step: 0 passed, 1 missed, anything else did not run
declare -A status

views() {
  local level=$1 lef=$2 cell_lefs=$CELL_LEFS dir=$TILE_DIR libs=$TILE_LIB_DIR
  if [ "$level" = mxu_cluster ]; then
    cell_lefs="$CELL_LEFS $TILE_LEF"
    dir=$CLUSTER_DIR
    libs=$CLUSTER_DIR/views
  fi
  HANDOFF_STEP=views TOP=$level CELL_LEFS="$cell_lefs" HANDOFF_LEF=$lef HANDOFF_NETLIST=$dir/6_final.v \
    HANDOFF_LIBS="$libs/${level}_ss.lib $libs/${level}_ff.lib $libs/${level}_tt.lib" \
    $OPENROAD scripts/handoff_check.tcl > "$OUT/views_$level.log" 2>&1
}

timing() {
  local corner=$1 tiles=$2 lower
  lower=$(echo "$corner" | tr 'A-Z' 'a-z')
  HANDOFF_STEP=time TOP=mxu_cluster HANDOFF_CORNER=$corner HANDOFF_TILES=$tiles \
    HANDOFF_SDC=$SDC_DIR/mxu_cluster.func.$lower.sdc HANDOFF_FIGURES=$OUT/${lower}_$tiles.tsv \
    HANDOFF_TILE_LIB=$TILE_LIB_DIR/mxu_tile_$lower.lib HANDOFF_TILE_EARLY_SDC=$TILE_LIB_DIR/mxu_tile_${lower}_early.sdc \
    HANDOFF_TILE_NETLIST=$TILE_DIR/6_final.v HANDOFF_TILE_SPEF=$TILE_DIR/6_final.spef \
    HANDOFF_NETLIST=$CLUSTER_DIR/6_final.v HANDOFF_SPEF=$CLUSTER_DIR/6_final.spef \
    $STA scripts/handoff_check.tcl > "$OUT/${lower}_$tiles.log" 2>&1
}

# Two sessions at a time, the flat ones first since they take longest
if [[ " $STEPS " == *" timing "* ]]; then
  timing SS netlist & first=$!
  timing FF netlist & second=$!
  wait $first; status[ss_netlist]=$?
  wait $second; status[ff_netlist]=$?

  timing SS views & first=$!
  timing FF views & second=$!
  wait $first; status[ss_views]=$?
  wait $second; status[ff_views]=$?
fi

if [[ " $STEPS " == *" views "* ]]; then
  views mxu_tile "$TILE_LEF" & first=$!
  views mxu_cluster "$CLUSTER_LEF" & second=$!
  wait $first; status[views_mxu_tile]=$?
  wait $second; status[views_mxu_cluster]=$?
fi

if [[ " $STEPS " == *" compare "* ]]; then
  HANDOFF_STEP=compare TOP=mxu_cluster HANDOFF_FIGURES_DIR=$OUT HANDOFF_REPORT=$OUT/views_against_flat.txt \
    $STA scripts/handoff_check.tcl > "$OUT/compare.log" 2>&1
  status[compare]=$?
fi

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

worst=0
for step in ss_netlist ff_netlist ss_views ff_views views_mxu_tile views_mxu_cluster compare; do
  [ -n "${status[$step]:-}" ] || continue
  code=${status[$step]}
  echo "exit $code  $step"
  if [ "$code" -gt 1 ]; then
    worst=2
  elif [ "$code" -eq 1 ] && [ $worst -eq 0 ]; then
    worst=1
  fi
done
grep -h -E '^(PASS|FAIL|note:)' "$OUT"/views_*.log "$OUT"/compare.log 2> /dev/null
exit $worst

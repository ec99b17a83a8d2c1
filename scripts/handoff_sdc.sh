#!/usr/bin/env bash
# ---------------------------------------------------------------
# handoff_sdc.sh : hand-off SDC of each level, mode and corner
# ---------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

TILE_DIR=${TILE_DIR:-build/mxu_tile}
CLUSTER_DIR=${CLUSTER_DIR:-build/mxu_cluster}
# The tile's timing views that the cluster is timed with: the in-context
# hand-off views
TILE_LIB_DIR=${TILE_LIB_DIR:-$TILE_DIR/handoff}
OUT=${HANDOFF_OUT:-build/handoff/sdc}
OPENROAD="openroad -no_init -no_splash -exit -threads 1"
mkdir -p "$OUT"

for name in HANDOFF_RUN_TILE HANDOFF_RUN_CLUSTER LIBS_SS LIBS_FF TECH_LEF CELL_LEFS; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL  $name is not set"
    exit 2
  fi
done

# Write from the routed database, then time the final netlist once with
# the project's SDC and once with the written one, each in a fresh session
one() {
  local level=$1 mode=$2 corner=$3 dir=$TILE_DIR run=$HANDOFF_RUN_TILE
  local libs_ss=$LIBS_SS libs_ff=$LIBS_FF cell_lefs=$CELL_LEFS
  if [ "$level" = mxu_cluster ]; then
    dir=$CLUSTER_DIR
    run=$HANDOFF_RUN_CLUSTER
    libs_ss="$LIBS_SS $TILE_LIB_DIR/mxu_tile_ss.lib"
    libs_ff="$LIBS_FF $TILE_LIB_DIR/mxu_tile_ff.lib"
    cell_lefs="$CELL_LEFS $TILE_DIR/views/mxu_tile.lef"
  fi
  local name=$level.$mode.$corner sdc=$dir/views/$level.$mode.$corner.sdc
  local settings=(TOP=$level LIBS_SS="$libs_ss" LIBS_FF="$libs_ff" CELL_LEFS="$cell_lefs"
                  HANDOFF_MODE=$mode HANDOFF_CORNER=$corner)

  mkdir -p "$(dirname "$sdc")"
  env "${settings[@]}" BUILD_DIR=$dir REPORTS=$OUT HANDOFF_RUN="$run" HANDOFF_SDC=$sdc \
    $OPENROAD flow/handoff_sdc.tcl > "$OUT/$name.write.log" 2>&1 || return 2
  env "${settings[@]}" HANDOFF_NETLIST=$dir/6_final.v HANDOFF_SPEF=$dir/6_final.spef \
    HANDOFF_CHECK_SDC=constraints/$level.$mode.sdc HANDOFF_FIGURES=$OUT/$name.project.tsv \
    $OPENROAD scripts/handoff_sdc_check.tcl > "$OUT/$name.project.log" 2>&1 || return 2
  env "${settings[@]}" HANDOFF_NETLIST=$dir/6_final.v HANDOFF_SPEF=$dir/6_final.spef \
    HANDOFF_CHECK_SDC=$sdc HANDOFF_FIGURES=$OUT/$name.written.tsv HANDOFF_AGAINST=$OUT/$name.project.tsv \
    $OPENROAD scripts/handoff_sdc_check.tcl > "$OUT/$name.check.log" 2>&1
}

# Two sessions at a time, one for each corner
worst=0
for level in mxu_tile mxu_cluster; do
  for mode in func shift; do
    one $level $mode ss & slow=$!
    one $level $mode ff & fast=$!
    for job in $slow $fast; do
      wait $job
      code=$?
      [ $code -gt $worst ] && worst=$code
    done
    for corner in ss ff; do
      tail -n 1 "$OUT/$level.$mode.$corner.check.log" 2> /dev/null \
        || echo "FAIL  $level $mode $corner did not run: see $OUT/$level.$mode.$corner.*.log"
    done
  done
done
exit $worst

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh
# Continuous integration steps with a pass and fail count
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

# One step: a name and a command, its log under build/ci
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes with SIGNOFF PASS, OPEN or PARTIAL (exit 0) only
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/signoff/ci-$name"
}

# -----------------------------------------------------------------------------
# Function and logic, beside the layout flow
# -----------------------------------------------------------------------------
function_checks() {
  signoff_step function-quadrant signoff/lfc_quadrant.toml -j 3 --only lock,design,bench,coverage,mutants &
  signoff_step function-cluster signoff/lfc_cluster.toml -j 3 --only lock,design,bench,coverage,mutants &
  step reset-x make reset-x
  step prove-bank-gate make prove-bank-gate
  step prove-site-shift make prove-site-shift
  wait
}

# -----------------------------------------------------------------------------
# Layout flow at full size, both levels to their final databases
# -----------------------------------------------------------------------------
QUADRANT_STAGE=${QUADRANT_STAGE:-finish}
CLUSTER_STAGE=${CLUSTER_STAGE:-finish}

layout_flow() {
  step flow-quadrant make "$QUADRANT_STAGE-quadrant"
  step abstract-quadrant make abstract-quadrant ABSTRACT_FROM="${ABSTRACT_FROM:-}"
  step flow-cluster make "$CLUSTER_STAGE-cluster"
}

# -----------------------------------------------------------------------------
# On the placed and routed layouts, in three groups side by side
# -----------------------------------------------------------------------------
signoff_checks() {
  signoff_step early-quadrant signoff/lfc_quadrant.toml -j 4 --early build/lfc_quadrant/3_place.def
  signoff_step early-cluster signoff/lfc_cluster.toml -j 4 --early build/lfc_cluster/3_place.def
  # East band leaves of the top under revision B's load, on its latest stage
  step east-leaves python3 scripts/listed.py east-leaves-lfc_cluster -- make check-east-leaves
  step flow-gate make flow-gate
  step bad-cases make verify-bad-cases check-floorplan-cases flow-gate-cases listed-cases \
    flat-bad-cases scan-coverage-cases check-east-leaves-cases handoff-cases
  step bad-reset-x-ack python3 scripts/listed.py bad-case-reset_x_ack -- make bad-reset-x-ack
}

netlist_checks() {
  step eq-quadrant make eq-quadrant EQ_STAGE=latest
  step eq-cluster make eq-cluster EQ_STAGE=latest
  step scan-shift-quadrant make scan-shift-quadrant
  step scan-shift-cluster make scan-shift-cluster
  step scan-coverage-quadrant make scan-coverage-quadrant
  step scan-coverage-cluster make scan-coverage-cluster
}

# Own layout checks: a failure passes only where signoff/pending lists it.
# Flat timing runs on each level's last database.
layout_checks() {
  for level in quadrant cluster; do
    step floorplan-$level python3 scripts/listed.py floorplan-lfc_$level -- make check-floorplan-$level
    step vt-share-$level python3 scripts/listed.py vt-share-lfc_$level -- make check-vt-$level CHECK_STAGE=$([ $level = quadrant ] && echo final || echo 3_place)
    step skew-$level python3 scripts/listed.py skew-lfc_$level -- make check-skew-$level SKEW_STAGE=$([ $level = quadrant ] && echo final || echo 4_cts)
  done
  step flat-quadrant make flat-quadrant
  step flat-cluster make flat-cluster FLAT_STAGE_lfc_cluster=$(ls build/lfc_cluster/[0-9]_*.odb | sort | tail -1 | xargs basename | sed 's/\.odb$//')
}

# -----------------------------------------------------------------------------
# Run and count
# -----------------------------------------------------------------------------
# The function checks run beside the layout flow and the checks on its
# layouts; each group's lines are counted once every group has ended
function_checks > "$LOG_DIR/function_checks.out" 2>&1 &
layout_flow
for group in signoff_checks netlist_checks layout_checks; do
  $group > "$LOG_DIR/$group.out" 2>&1 &
done
wait
for group in function_checks signoff_checks netlist_checks layout_checks; do
  cat "$LOG_DIR/$group.out"
  passed=$((passed + $(grep -c '^PASS' "$LOG_DIR/$group.out")))
  failed=$((failed + $(grep -c '^FAIL' "$LOG_DIR/$group.out")))
  failures+=($(awk '/^FAIL/ {print $2}' "$LOG_DIR/$group.out"))
done

echo
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

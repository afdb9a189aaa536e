#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cases.sh
# Layout checks on each bad case; each must fail
# -----------------------------------------------------------------------------
# Every tests/cases/CHECK/*.tcl (CHECK: floorplan, vt_share, skew) names its
# level and the item that must fail. The case damages a copy of the level's
# DEF of its stage (its own, or STAGE, default 3_place), and checks/CHECK.tcl
# must then report that item as FAIL, with a line that matches '# says:'
# where the case gives one, since the level may miss that item already.
# Run from the project's root with the kit's LEF variables set, as the make
# rules do.
set -u

checker=${CHECKER:-openroad -no_init -no_splash -threads 4 -exit}
stage=${STAGE:-3_place}
out=build/checks/cases
mkdir -p "$out"
caught=0
missed=0
skipped=0

for case in tests/cases/floorplan/*.tcl tests/cases/vt_share/*.tcl tests/cases/skew/*.tcl; do
  check=$(basename "$(dirname "$case")")
  name=$check-$(basename "$case" .tcl)
  level=$(sed -n 's/^# level: *//p' "$case")
  item=$(sed -n 's/^# fails: *//p' "$case")
  says=$(sed -n 's/^# says: *//p' "$case")
  extra=$(sed -n 's/^# env: *//p' "$case")
  case_stage=$(sed -n 's/^# stage: *//p' "$case")
  good=build/$level/${case_stage:-$stage}.def
  bad=$out/$name.def

  # A case of a later stage than the flow reached is skipped, and said so;
  # one of the stage that the runs start from must find its DEF
  if [ ! -f "$good" ]; then
    if [ -n "$case_stage" ] && [ "$case_stage" != "$stage" ]; then
      echo "case $name: skipped, no $good yet"
      skipped=$((skipped + 1))
    else
      echo "case $name: no $good to damage"
      missed=$((missed + 1))
    fi
    continue
  fi
  if ! LEVEL=$level DEF=$good CASE=$case OUT=$bad $checker checks/plant.tcl \
       > "$out/$name.plant.log" 2>&1; then
    echo "case $name: the case could not be planted (see $out/$name.plant.log)"
    missed=$((missed + 1))
    continue
  fi

  env $extra LEVEL=$level DEF=$bad SDC_FILE=constraints/$level.sdc $checker checks/$check.tcl \
    > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep "^FAIL $item:" "$out/$name.log" | grep -q -E "$says"; then
    echo "case $name: seen to fail, $(grep "^FAIL $item:" "$out/$name.log" | cut -c1-150)"
    caught=$((caught + 1))
  else
    echo "case $name: NOT caught, item $item did not fail (exit $status)"
    missed=$((missed + 1))
  fi
done

echo "$caught passed, $missed failed, $skipped skipped"
[ $missed -eq 0 ]

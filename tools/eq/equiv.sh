#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Reference, job file and eqcheck run of one netlist
# -----------------------------------------------------------------------------
# Only exit 0 of eqcheck is a pass. Its other codes (1 not equivalent, 2 no
# answer, 3..5 refused or could not run) come back unchanged.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

top= netlist= run= libs= clocks= hints= threads=4 wall=1800 control_rule=
boxes=() removed=()
while [ $# -gt 0 ]; do
  case $1 in
    --top)         top=$2 ; shift 2 ;;
    --netlist)     netlist=$2 ; shift 2 ;;
    --run)         run=$2 ; shift 2 ;;
    --libs)        libs=$2 ; shift 2 ;;
    --clocks)      clocks=$2 ; shift 2 ;;
    --blackbox)    boxes+=("$2") ; shift 2 ;;
    --remove-port) removed+=("$2") ; shift 2 ;;
    --hints)       hints=$2 ; shift 2 ;;
    --control-rule) control_rule=$2 ; shift 2 ;;
    --threads)     threads=$2 ; shift 2 ;;
    --wall)        wall=$2 ; shift 2 ;;
    --*)           echo "equiv: unknown option $1" >&2 ; exit 5 ;;
    *)             break ;;
  esac
done
rtl=("$@")
for name in top netlist run libs clocks; do
  if [ -z "${!name}" ]; then
    echo "equiv: --$name is required" >&2
    exit 5
  fi
done
if [ ! -f "$netlist" ]; then
  echo "equiv: no netlist $netlist" >&2
  exit 5
fi

# Run folder, with no symbolic link on its path and the inputs one folder below
mkdir -p "$run"
run=$(cd "$run" && pwd -P)
rm -rf "$run/in" "$run/report.json" "$run/equiv.log" "$run/job.yaml"
mkdir -p "$run/in"

# Reference
ref_args=(--top "$top" -o "$run/in/ref.v" --findings "$run/in/ref.findings")
for lib in $libs; do
  ref_args+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
  ref_args+=(--blackbox "$box")
done
for port in "${removed[@]}"; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" "${rtl[@]}" > "$run/ref.log" 2>&1 || {
  tail -20 "$run/ref.log"
  echo "equiv: the reference of $top could not be written" >&2
  exit 4
}

# Netlist copy without the removed output ports
python3 "$repo/verify/strip_ports.py" --top "$top" ${removed[@]/#/--port } \
  "$netlist" "$run/in/net.v"

# Synthesis stages as hints, copied since links are refused
hint_list=
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$run/in/stages"
  hint_list="'in/stages'"
fi

# Job file
quote_list() {
  local out= word
  for word in "$@"; do
    out="${out:+$out, }'$word'"
  done
  echo "$out"
}
# The control rule only where one clock is listed, unless the caller decides
if [ -z "$control_rule" ]; then
  control_rule=on
  if [ $(wc -w <<< "$clocks") -gt 1 ]; then
    control_rule=off
  fi
fi
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote_list $libs)|" \
    -e "s|@CLOCKS@|$(quote_list $clocks)|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@HINTS@|$hint_list|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$here/job.yaml.in" > "$run/job.yaml"

# Proof
cd "$run"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" eqcheck.out | sed 's/^.*Verdict: /equiv: /' || tail -20 eqcheck.out
echo "equiv: $top exit $status after $seconds s ($run)"
exit $status

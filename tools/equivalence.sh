#!/bin/bash
# usage: tools/equivalence.sh LEVEL NETLIST RTL_FILES...
set -euo pipefail
level=$1
netlist=$2
shift 2

fail() {
    echo "equivalence $level: FAIL: $*" >&2
    exit 1
}

[[ -s $netlist ]] || fail "no netlist $netlist"
stages=build/$level/stages
[[ -s $stages/hints.lec ]] || fail "no synthesis stages in $stages"

# eqcheck refuses a working folder reached through a link, and inputs that lie in it
work=$(realpath "$(dirname "$netlist")")/equiv
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"

# The reference is read from a copy of the RTL that synthesis read, as the checkout can
# change under a running check.
rtl_copies=()
for file in "$@"; do
    snapshot=$work/rtl/$(basename "$file")
    cp "$file" "$snapshot"
    hash=$(sha256sum < "$snapshot" | cut -d ' ' -f 1)
    grep -q -x -F "$hash  $file" "build/$level/synth.sum" || fail "$file changed since synthesis"
    rtl_copies+=("$snapshot")
done

# reference and job file
gatesyn tools/reference.tcl "$level" "$work" "${rtl_copies[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; fail "no reference"; }
grep -E '^(clocks|open value)' "$work/reference.log" || fail "no clocks in $work/reference.log"

# Copies without the scan path: the netlist loses scan_out, and in all three the hardened
# blocks' scan_in pins are left open, since the flow restitches them.
copy="python3 tools/scan_copy.py --boxes $work/in/ref.v.boxes"
$copy "$work/in/ref.v" "$work/in/ref.v"
$copy --top "$level" --drop-output scan_out "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"
shopt -s nullglob
for stage in "$work"/in/stages/*.v "$work"/in/stages/*.v.gz; do
    $copy "$stage" "$stage" > /dev/null
done

# A run past its budget is ended from outside too.
budget=$(awk '$1 == "budget_wall_s:" {print $2}' "$work/job.yaml")
start=$SECONDS
status=0
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 \
    || status=$?
verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -1 | sed 's/^.*\] //')
echo "${verdict:-no verdict (exit $status)}"
echo "equivalence $level: $netlist against the RTL, $((SECONDS - start)) s, exit $status"

# exit 0 alone is a pass; 1 is a difference, 2 no answer, 3 to 5 a refusal or crash
case $status in
    0) [[ $verdict == 'Verdict: EQUIVALENT (exit 0)'* ]] || fail "exit 0 without an equivalent verdict" ;;
    1) grep -h -E 'Found difference|suspect' "$work/eqcheck.out" | head -5; fail "not equivalent" ;;
    2) fail "no answer" ;;
    124|137) fail "ended after $((budget + 120)) s" ;;
    *) tail -5 "$work/eqcheck.out"; fail "the check did not run (exit $status)" ;;
esac
echo "equivalence $level: PASS"

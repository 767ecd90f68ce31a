#!/bin/bash
# usage: tools/mutant_equivalence.sh WORK TOP MUTANT_TOP "CLOCKS" "RESETS" FILES... -- MUTANT_FILES...
# Compares a mutant of one unit with the unit's RTL at the unit's ports: gatesyn writes the
# reference of the RTL and synthesizes the mutant, and eqcheck compares them in mode reset
# with free registers (tools/mutant_equivalence.yaml). RESETS are active-high inputs.
# Exit 0: EQUIVALENT. Exit 1: a difference. Exit 2: no answer. Exit 3: the check did not run.
set -uo pipefail
work=$1
top=$2
mutant_top=$3
clocks=$4
resets=$5
shift 5
files=()
while [[ $# -gt 0 && $1 != -- ]]; do files+=("$1"); shift; done
[[ ${1:-} == -- ]] || { echo "mutant equivalence: no -- before the mutant's files" >&2; exit 3; }
shift
mutant_files=("$@")
[[ ${#files[@]} -gt 0 && ${#mutant_files[@]} -gt 0 ]] || { echo "mutant equivalence: no files" >&2; exit 3; }

# eqcheck refuses a working folder reached through a link, and inputs that lie in it
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.log "$work"/*.out "$work/report.json" "$work/difference.vcd"
mkdir -p "$work/in/rtl" "$work/in/mutant"
copies=(); for file in "${files[@]}"; do cp "$file" "$work/in/rtl/"; copies+=("$work/in/rtl/$(basename "$file")"); done
mutant_copies=(); for file in "${mutant_files[@]}"; do cp "$file" "$work/in/mutant/"; mutant_copies+=("$work/in/mutant/$(basename "$file")"); done

gatesyn tools/mutant_equivalence.tcl reference "$top" "$work/in/reference.v" "${copies[@]}" \
    > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; echo "mutant equivalence: no reference" >&2; exit 3; }
gatesyn tools/mutant_equivalence.tcl netlist "$mutant_top" "$work/in/mutant.v" "${mutant_copies[@]}" \
    > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; echo "mutant equivalence: no mutant netlist" >&2; exit 3; }
[[ -s $work/in/reference.v && -s $work/in/mutant.v && -s $work/in/reference.v.libraries ]] \
    || { echo "mutant equivalence: a reference, netlist or library list is missing" >&2; exit 3; }

quoted() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
libraries=$(quoted $(cat "$work/in/reference.v.libraries"))
reset_map=""; for reset in $resets; do reset_map+="${reset_map:+, }$reset: 1"; done
sed -e "s|@TOP@|$top|; s|@MUTANT_TOP@|$mutant_top|; s|@LIBRARIES@|$libraries|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|; s|@RESETS@|$reset_map|; s|@THREADS@|$THREADS|" \
    tools/mutant_equivalence.yaml > "$work/job.yaml"

budget=$(awk '$1 == "budget_wall_s:" {print $2}' "$work/job.yaml")
status=0
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 \
    || status=$?
verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -1 | sed 's/^.*\] //')
echo "${verdict:-no verdict (exit $status)}"
case $status in
    0) [[ $verdict == 'Verdict: EQUIVALENT (exit 0)'* ]] && exit 0
       echo "mutant equivalence: exit 0 without an equivalent verdict" >&2; exit 3 ;;
    1) [[ $verdict == 'Verdict: NOT-EQUIVALENT (exit 1)'* ]] || { echo "mutant equivalence: exit 1 without a difference verdict" >&2; exit 3; }
       grep -h -E 'Found difference for' "$work/eqcheck.out" | head -3; exit 1 ;;
    2) exit 2 ;;
    *) tail -5 "$work/eqcheck.out"; exit 3 ;;
esac

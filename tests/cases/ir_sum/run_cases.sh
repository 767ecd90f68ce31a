#!/bin/sh
# Runs scripts/ir_sum.py on each case from the project's root; within must pass, the rest fail.
cases=tests/cases/ir_sum
status=0
for case in within over no_section one_rail no_value stale no_file; do
    echo "== $case"
    python3 scripts/ir_sum.py --slice $cases/$case/slice --top $cases/$case/top
    result=$?
    if [ $case = within ] && [ $result -ne 0 ]; then status=1; fi
    if [ $case != within ] && [ $result -eq 0 ]; then echo "$case passed, expected a failure"; status=1; fi
done
exit $status

#!/bin/sh
# Runs the view checks on each broken copy from break_views.py; each case must fail.
# LAYOUT and MAKE come from the Makefile's check-views-cases.
cases=build/checks/views/cases
python3 tests/cases/views/break_views.py build/jujube_src/views $cases || exit 1
status=0

for case in pin_moved overlap_first ff_is_ss cell_changed; do
    echo "== $case"
    ${MAKE:-make} --no-print-directory check-views VIEWS_CASE=$cases/$case > $cases/$case.txt 2>&1
    result=$?
    grep -E '^(FAIL|VIEWS)' $cases/$case.txt
    if [ $result -eq 0 ]; then echo "$case passed, expected a failure"; status=1; fi
done

# The hand-off file of a case is read at its corner against the source constraints' own session.
for entry in sdc_unmatched:SS sdc_period:SS sdc_corner:TT; do
    case=${entry%:*}
    corner=${entry#*:}
    echo "== $case"
    mkdir -p $cases/$case/sdc
    cp build/checks/views/sdc/jujube_src_func_${corner}_source.txt $cases/$case/sdc/
    LEVEL=jujube_src MODE=func CORNER=$corner ROLE=handoff SDC=$cases/$case/jujube_src_func_$corner.sdc \
        REPORT=$cases/$case/sdc/jujube_src_func_${corner}_handoff.txt \
        $LAYOUT -log $cases/$case/sdc/handoff.log scripts/handoff_timing.tcl > /dev/null || { tail -5 $cases/$case/sdc/handoff.log; status=1; }
    python3 scripts/check_views.py sdc --level jujube_src --reports $cases/$case/sdc --modes func --corners $corner \
        > $cases/$case.txt 2>&1
    result=$?
    grep -E '^(FAIL|VIEWS)' $cases/$case.txt | cut -c1-300
    if [ $result -eq 0 ]; then echo "$case passed, expected a failure"; status=1; fi
done
exit $status

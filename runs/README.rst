Runs
====

One row per run that decided something. Slack is the worst at SS with
propagated clocks from the clock tree on (ideal before it), hold the worst of
SS and FF, and overflow is global routing's (global placement's for runs that
stop at placement). The record of each run is beside this file.

==========================  =========  ======================  ================  ==============  ===============  ==============  ==============  ============================
Run                         Commit     Stage reached           WNS (ps)          TNS (ps)        Hold (ps)        Overflow        DRC markers     Area
==========================  =========  ======================  ================  ==============  ===============  ==============  ==============  ============================
first-placement             0bcc890    detailed placement,     slice -5.1,       slice -24.6,    not judged       0.098, 0.099    not routed      slice 205.58 x 200.34 um,
                                       both levels, 28         top +22.5         top 0                                                            top 563.44 x 408.24 um
                                       streams
streams-sizing              b9efcca    synthesis of the slice  none              none            none             none            none            67,687 cells at 23 streams
                                       at 12, 22, 23, 28
                                       streams
request-rate                c9f3efd    bench ``workload``      none              none            none             none            none            none
first-route                 d57bae4    GDS, both levels        slice +15.5,      slice 0,        slice +7.3,      none over the   slice 0,        slice 184.41 x 200.34 um,
                                                               top -37.5         top -37.5       top +6.1         real capacity   top 15,274      top 521.10 x 408.51 um
top-pin-plan                f01c270    GDS, top                top -9.2          top -9.2        top +7.0         none over the   top 3,720       unchanged
                                                                                                                  real capacity
slice-signoff               d57bae4    sign-off run of the     slack passed      slack passed    slack passed     none            drc passed      as first-route
                                       slice, stopped after
                                       its DRC check
flat-timing                 669fb9a    flat timing of the top  flat +15.5        0               flat +3.9        none            top 0           as first-route
                                       with the four slices
top-fixes                   669fb9a    GDS, top                top +54.9         0               top +3.9         none over the   top 0           unchanged
                                                                                                                  real capacity
rebudget                    10f8799    GDS, both levels        slice +18.7,      0               slice +5.8,      none over the   0               unchanged
                                                               top +42.1                         top +8.9         real capacity
grid-and-gating             78ed767    GDS, both levels        slice +11.6,      top hold -0.96  slice +8.9,      none over the   0               unchanged
                                                               top +23.2         ns              top -16.1        real capacity
rtl-freeze                  bd1bdb8    GDS, both levels, flat  slice +8.7,       0               slice +9.0,      none over the   0               slice 184.41 x 200.34 um,
                                       timing                  top +32.9,                        top +6.4,        real capacity                   top 521.10 x 408.51 um
                                                               flat +8.8                         flat +6.4
eco                         eab8c97    GDS, both levels, flat  slice +8.7,       0               slice +9.0,      none over the   0               unchanged
                                       timing                  top +33.7,                        top +3.8,        real capacity
                                                               flat +8.8                         flat +3.8
signoff                     eab8c97,   sign-off runs, slice    slice +13.7,      0               slice +8.4,      none            slice 0         unchanged
                            1683937    (OPEN) and top          top +58.1                         top +3.1
survivors                   64e3c7b    bench checks for the    none              none            none             none            none            none
                                       surviving mutants
top-grid                    9070423,   GDS, both levels;       slice +13.7,      0               slice +8.4,      none over the   0               unchanged
                            6eac7f8    sign-off runs, slice    top +26.7,                        top +0.6,        real capacity
                                       (PASS) and top          flat +8.8                         flat +2.4
                                       (unfinished)
top-signoff                 6eac7f8    whole sign-off run of   top +26.7         0               top +0.6         none            0               unchanged
                                       the top (FAIL: levels,
                                       goals)
rebuild                     25cc993    GDS, both levels,       slice +13.7       0               slice +8.4       none            slice 0         unchanged
                                       rebuilt the same;
                                       whole sign-off run of
                                       the slice (FAIL: rtl,
                                       out of memory)
pair-signoff                be28d48    GDS, both levels,       slice +13.7       0               slice +8.4       none            slice 0         unchanged
                                       rebuilt the same;
                                       whole sign-off run of
                                       the slice (PASS), then
                                       of the top (stopped
                                       with the machine)
whole-pair                  6ca63c2,   GDS, both levels,       slice +13.7,      0               slice +8.4,      none            0               unchanged
                            ca2628f    rebuilt the same;       top +26.7                         top +0.6
                                       whole sign-off runs of
                                       the slice (PASS) and
                                       the top (FAIL: ir, a
                                       tool item; then OPEN
                                       with it listed)
closure                     3238aaf,   checks on the layouts   unchanged         0               unchanged        none            none            slice 36,944.7 um2,
                            ed81893    of whole-pair: outline                                                                                        top 212,874.6 um2 (goals
                                       goals, clock arrival                                                                                          pass)
                                       by clock
handoff-views               4a0e322    hand-off views of both  views: top func   none            views: top func  none            none            unchanged
                                       levels and their        SS +32.1                          SS +26.4
                                       checks
request-turns               09c4a02    bench and mutants,      none              none            none             none            none            none
                                       both levels (slice 30
                                       of 30, top 29 of 30)
release-1.0                 89d3822    make signoff from a     slice +13.7,      0               slice +8.4,      none            0               slice 36,944.7 um2,
                                       fresh clone: GDS, both  top +26.7,                        top +0.6,                                        top 212,874.6 um2
                                       levels, rebuilt the     flat +8.8                         flat +2.4
                                       same; slice PASS, top
                                       OPEN (ir, goals); own
                                       checks
clock-edge                  03bc439    bench runs on the RTL   none              none            none             none            none            none
                                       with a watch in every
                                       clock gate: 11 pass,
                                       mutant 10 fails
ci-disk                     03bc439    CI on a clean clone     none              none            none             none            none            none
                                       (build 5.8 GB at its
                                       peak); the top's ir
                                       again (3.47% and
                                       4.16%, tool row)
handoff-sdc-corners         c0e33ed    hand-off SDC per        none              none            none             none            none            none
                                       corner: 24 of 24 items
                                       equal to the source
release-1.1                 a1e3805,   two RTL mends and       slice +26.0,      0               slice +7.7,      none            0               slice 36,944.7 um2,
                            0915f76    tests failing before    top +73.6,                        top +7.9,                                        top 212,874.6 um2
                                       them; GDS, both         flat +19.2                        flat +7.5
                                       levels, new layouts;
                                       slice PASS, top run
                                       stopped unfinished
top-release-1.1             f044699,   whole sign-off run of   top +73.6         0               top +7.9         none            0               unchanged
                            036141c    the top (OPEN: ir,
                                       goals, both listed);
                                       mutant 98 proved
                                       equivalent; slice's
                                       bench checks again
workload-seeds              4714b4a    bench ``workload`` at   none              none            none             none            none            none
                                       seeds 1 to 16: returns
                                       3.948 (3.916 to
                                       3.971), releases 3.948
slice-record                442b320    whole sign-off run of   slice +26.0       0               slice +7.7       none            slice 0         unchanged
                                       the slice with
                                       ``--record`` (PASS);
                                       the top's ir again
                                       (3.47% and 4.16%, tool
                                       row)
==========================  =========  ======================  ================  ==============  ===============  ==============  ==============  ============================

Records:

- ``2026-12-21-first-placement.rst``
- ``2026-12-21-streams-sizing.rst``
- ``2026-12-21-request-rate.rst``
- ``2026-12-21-first-route.rst`` (also covers the top pin plan)
- ``2026-12-21-slice-signoff.rst``
- ``2026-12-21-flat-timing.rst`` (the flat timing before the rebudget)
- ``2026-12-21-rebudget.rst`` (top fixes, rebudget, grid and gating, RTL freeze)
- ``2026-12-21-own-checks.rst``
- ``2026-12-21-coverage.rst``
- ``2026-12-21-signoff.rst`` (the sign-off runs at RTL freeze, and the GDS merge)
- ``2026-12-21-survivors.rst`` (the surviving mutants and the checks that catch them)
- ``2026-12-21-top-grid.rst`` (the top's grid, the chain end, the slice's abstract, and
  the sign-off runs after them)
- ``2026-12-22-top-signoff.rst`` (the top's whole sign-off run to its verdict)
- ``2026-12-22-rebuild.rst`` (both levels rebuilt on a new machine, and the slice's run again)
- ``2026-12-22-pair-signoff.rst`` (the slice's whole run with swap: PASS; the top's, stopped)
- ``2026-12-22-whole-pair.rst`` (both levels rebuilt again, the whole runs of both, and the
  top's IR drop with the slices' power)
- ``2026-12-23-closure.rst`` (the outline goals, clock arrival by clock, and the other closure
  items on the layouts of the whole runs)
- ``2026-12-23-handoff-views.rst`` (the top's hand-off views, the stand-alone SDC and the
  checks of each view)
- ``2026-12-23-request-turns.rst`` (the request pick's bound and the check that catches mutants
  13 and 17)
- ``2026-12-23-release-1.0.rst`` (release 1.0: make signoff from a fresh clone, both whole runs
  and the project's own checks)
- ``2026-12-23-clock-edge.rst`` (the clock-edge watch in every clock gate, and the top's
  mutant 10)
- ``2026-12-23-ci-disk.rst`` (CI stopped by a full disk, the CI run on a clean clone, and the
  top's ir row tried again)
- ``2026-12-23-handoff-sdc-corners.rst`` (the hand-off constraints written and judged at each
  corner)
- ``2026-12-24-release-1.1.rst`` (release 1.1: the two RTL mends and their tests, both levels
  laid out again, both whole runs and the project's own checks)
- ``2026-12-24-top-release-1.1.rst`` (the top's whole run on release 1.1 to its verdict, the
  proof that control mutant 98 is equivalent, and the slice's bench checks with the final bench)
- ``2026-12-24-workload-seeds.rst`` (the sustained workload's rates over seeds 1 to 16)
- ``2026-12-24-slice-record.rst`` (the slice's whole run with the final bench and ``--record``,
  and the top's ir check again)

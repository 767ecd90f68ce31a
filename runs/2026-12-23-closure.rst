Closure items on the layouts of the last whole runs
===================================================

This record covers the items judged after the whole runs of
``runs/2026-12-22-whole-pair.rst`` (slice on ``6ca63c2``, top on
``ca2628f``). No layout changed: the build folder of those runs was still
on the machine, with the same routed databases, DEF, GDS and SPEF (the
hashes of ``runs/2026-12-22-rebuild.rst``). Each new item was therefore
judged on that build, and sign-off runs of single checks went into folders
of their own. The table says which figure comes from which run.

==========================================  =====================================  ==============================
Figure                                      Value                                  Run
==========================================  =====================================  ==============================
slice ``die_area_um2`` (goal, at most       36,944.7 um2, PASS                     ``--only placement,goals``,
36,945)                                                                            commit ``3238aaf``
top ``die_area_um2`` (goal, at most         212,874.6 um2, PASS                    ``--only placement,goals``,
212,875)                                                                           commit ``3238aaf``
``clk`` spread of own flops, SS             slice 38.3 ps, top 35.8 ps             ``make clock-skew``,
                                                                                   ``ed81893``
mutants caught                              slice 30 of 30 (13 now caught), top    ``--only bench,mutants``,
                                            29 of 30 (17 now caught, 10 survives)  ``runs/2026-12-23-request-turns.rst``
bench                                       PASS at both levels, 3.967 returns a   ``--only bench``,
                                            cycle                                  ``runs/2026-12-23-request-turns.rst``
setup, hold, IR, power                      unchanged from the whole runs          ``runs/2026-12-22-whole-pair.rst``
==========================================  =====================================  ==============================

The outline goals
-----------------

The locked limits now hold the outlines fixed at RTL freeze as goals on
``die_area_um2``: at most 36,945 um2 for the slice (184.41 x 200.34 um) and
212,875 um2 for the top, the bounding box of 521.10 x 408.51 um that the
sign-off command measures. The notched area of the top (205,209.4 um2)
stays the project's own figure. The lock check passes at both levels on the
copied limits. ``placement`` measures the areas, so each goal was judged by
``--only placement,goals``::

    PASS  placement    4 of 4 items passed, 98 s
    ERROR goals        1 of 6 items passed, 0 s
    figures: die_area_um2=2.1287e+05 core_area_um2=1.8425e+05 cell_area_um2=9854.8

The top's other five goals need the bench's figures and the ``levels``
check, which that run did not make, so they report no figure there. They
are judged with the outline goals in the whole runs of release 1.0
(``runs/2026-12-23-release-1.0.rst``).

Clock arrival by clock
----------------------

The sign-off figures of 251 ps (slice) and 228 ps (top) of clock skew take
all registers of both functional clocks together. ``scripts/clock_skew.tcl``
(``make clock-skew``) splits them by clock. It loads the routed level with
its extracted SPEF at SS, one mode a session, takes the on-chip variation
derates off (with them, early and late arrivals differ by 10% of the
latency), and reports the arrival at each clock's flops, at the SRAM clock
pins against the flops that drive and take their data, at the clock gates
against the flops that drive their enables, and at the slices' clock pins::

    group                                 pins      min      max     mean   spread
    clk flops                            11792    325.7    364.0    345.5     38.3
    ring_clk flops                         159    106.9    108.7    107.9      1.8
    ...
    clk flops (top)                      13801    530.7    566.5    552.1     35.8
    ring_clk flops (top)                   223    349.4    351.7    350.5      2.2

The full tables are in the clocking section of ``doc/plan.rst``. Within
``clk`` the spread is 38.3 ps in the slice and 35.8 ps at the top, under
the 50 ps at which the clock tree would need a fix, so no level was laid
out again. The gap between the ``clk`` tree (345.5 ps mean in the slice)
and the ``ring_clk`` tree (107.9 ps) makes up most of the sign-off's
figure. The check fails a functional clock whose own flops spread more than
``SPREAD_LIMIT`` (50 ps). With ``SPREAD_LIMIT=30``, the bad input, it fails
on ``clk`` at both levels and exits 2 from make::

    clock_skew: FAIL  src_slice clk flops spread 38.3 ps against 30
    clock_skew: FAIL  jujube_src clk flops spread 35.8 ps against 30

The request pick's bound
------------------------

The four channel picks of a slice share one pointer, the slot of the
slice's last request on any channel, so no bound holds in general: a
request on another channel moves the start of the rotation. While all of a
slice's requests go to one channel, though, the pick is a plain rotation,
and a ready stream waits for at most 22 requests with the slice's 23
slots. ``doc/interface.rst`` now states both, and the reference model
checks the bound in the ``credits`` test, which catches mutants 13 (slice)
and 17 (top). The runs and their figures are in
``runs/2026-12-23-request-turns.rst``. Mutant 10 of the top, which inverts
the clock of one index gate in slice 2 and changes no port
(``runs/2026-12-21-survivors.rst``), survives.

The return-rate miss
--------------------

No RTL change was made. The cause, a loop loaded to its full capacity, is
now written into ``runs/2026-12-21-request-rate.rst``, the pending row and
the README, with the kept design's 3.967 and the best figure reached (3.991
to 3.999 over seeds 1 to 3 with the out-of-order pick, not merged). The
return policy of the bench's scheduler model is stated in
``tb/README.rst``.

Hold at the top
---------------

No item laid the top out again, so its hold repair was left as it is and
the top's sign-off hold stays at +0.6 ps at FF, inside the spine.

Test cases and the IR row
-------------------------

The four reports in ``tests/cases/flat_timing`` named the top's netlist and
SPEF by a development folder outside the repository. They now name
``build/jujube_src/10_finish.v`` and ``.spef``. On them the summary still
fails, with the same five problems as before (the cut report's missing
closing line, its unread port line, its missing clock sections and the
corners' different port sets), and exits 1.

The slice's layout and power did not change, so the top's ir check and
``make ir-spread`` were not run again, and the 'tool:' row stands with the
figures of the whole runs. ``doc/integration.rst`` now states the current
per slice supply pin that the top's grid carries: 89.4 mW at 0.7 V is 128
mA a rail, or 6.7 mA on each of the 19 pins.

Not run
-------

No whole sign-off run was made for these items, since no layout changed.
The ir, drc and lvs checks were not run again.
